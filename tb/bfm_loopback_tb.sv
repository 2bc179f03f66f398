// Link partner loopback test
module bfm_loopback_tb;
  import partner_pkg::*;
  timeunit 1ps;
  timeprecision 1ps;

  wire       host_clock_p, host_clock_n, fabric_clock_p, fabric_clock_n;
  wire [3:0] host_lane_p, host_lane_n, fabric_lane_p, fabric_lane_n;

  link_partner #(.NAME("host"), .PEER(PEER_FABRIC_PARTNER), .FABRIC_GRANTS(0)) host (
    .tx_clock_p(host_clock_p), .tx_clock_n(host_clock_n),
    .tx_lane_p(host_lane_p), .tx_lane_n(host_lane_n),
    .rx_clock_p(fabric_clock_p), .rx_lane_p(fabric_lane_p));

  link_partner #(.NAME("fabric"), .PEER(PEER_HOST_PARTNER), .FABRIC_GRANTS(1)) fabric (
    .tx_clock_p(fabric_clock_p), .tx_clock_n(fabric_clock_n),
    .tx_lane_p(fabric_lane_p), .tx_lane_n(fabric_lane_n),
    .rx_clock_p(host_clock_p), .rx_lane_p(host_lane_p));

  int passed = 0;
  int failed = 0;
  int unsigned seed = 1;
  int unsigned random_state;

  function automatic void check(input bit condition, input string text);
    if (condition) passed++;
    else begin
      failed++;
      $display("[%0t] FAIL: %s", $time, text);
    end
  endfunction

  function automatic int unsigned random32();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  // Check the code tables against published symbols and the code's properties.
  task automatic check_coding();
    logic rd;
    logic [9:0] code;
    logic [7:0] value;
    logic control;
    logic error;
    int bad;
    int run;
    int longest;
    int sum;
    int lowest;
    int highest;
    logic previous;
    byte_queue_t text;

    $display("checking 8b/10b tables and CRCs");
    rd = 0; check(encode_symbol(8'h00, 0, rd) == 10'b100111_0100 && rd == 0, "D0.0 RD-");
    rd = 1; check(encode_symbol(8'h00, 0, rd) == 10'b011000_1011 && rd == 1, "D0.0 RD+");
    rd = 0; check(encode_symbol(8'hBC, 1, rd) == 10'b001111_1010 && rd == 1, "K28.5 RD-");
    rd = 1; check(encode_symbol(8'hBC, 1, rd) == 10'b110000_0101 && rd == 0, "K28.5 RD+");
    rd = 0; check(encode_symbol(8'h3C, 1, rd) == 10'b001111_1001, "K28.1 RD-");
    rd = 0; check(encode_symbol(8'hFB, 1, rd) == 10'b110110_1000, "K27.7 RD-");
    rd = 1; check(encode_symbol(8'hFB, 1, rd) == 10'b001001_0111, "K27.7 RD+");
    rd = 0; check(encode_symbol(8'hB5, 0, rd) == 10'b101010_1010, "D21.5");
    rd = 0; check(encode_symbol(8'hF1, 0, rd) == 10'b100011_0111, "D17.7 RD- alternate");
    rd = 1; check(encode_symbol(8'hEB, 0, rd) == 10'b110100_1000, "D11.7 RD+ alternate");
    rd = 0; check(encode_symbol(8'h07, 0, rd) == 10'b111000_1011 && rd == 1, "D7.0 RD-");
    rd = 0; check(encode_symbol(8'h7C, 1, rd) == 10'b001111_0011, "K28.3 RD-");

    // round trip of every symbol from both disparities
    bad = 0;
    for (int control_in = 0; control_in < 2; control_in++)
      for (int v = 0; v < 256; v++) begin
        if (control_in == 1 && !is_valid_control(8'(v))) continue;
        for (int start = 0; start < 2; start++) begin
          logic rd_encode;
          logic rd_decode;
          rd_encode = start[0];
          rd_decode = start[0];
          code = encode_symbol(8'(v), control_in[0], rd_encode);
          decode_symbol(code, rd_decode, value, control, error);
          if (error || value != 8'(v) || control != control_in[0] || rd_encode != rd_decode ||
              $countones(code) < 4 || $countones(code) > 6 ||
              (is_comma(code) && !(control_in == 1 && v[4:0] == 28 && (v[7:5] == 1 || v[7:5] == 5 || v[7:5] == 7))))
            bad++;
        end
      end
    check(bad == 0, $sformatf("round trip of all 268 symbols (%0d bad)", bad));

    // a long random stream keeps run length and running sum bounded
    rd = 0;
    run = 0;
    longest = 0;
    sum = 0;
    lowest = 0;
    highest = 0;
    previous = 1'bx;
    for (int n = 0; n < 20000; n++) begin
      logic [31:0] r;
      r = random32();
      if (r[15:12] == 0) code = encode_symbol(8'hBC, 1, rd);
      else code = encode_symbol(r[7:0], 0, rd);
      for (int b = 9; b >= 0; b--) begin
        run = (code[b] === previous) ? run + 1 : 1;
        previous = code[b];
        if (run > longest) longest = run;
        sum += code[b] ? 1 : -1;
        if (sum < lowest) lowest = sum;
        if (sum > highest) highest = sum;
      end
    end
    check(longest <= 5, $sformatf("run length %0d", longest));
    check(highest - lowest <= 6, $sformatf("running digital sum spread %0d", highest - lowest));

    // a code not in the table and a disparity error are reported
    rd = 0;
    decode_symbol(10'b1111111111, rd, value, control, error);
    check(error, "invalid code reported");
    rd = 0;
    decode_symbol(10'b011000_1011, rd, value, control, error);
    check(error, "disparity error reported");

    // CRC check values
    begin
      logic [15:0] crc16;
      logic [7:0] crc8;
      string digits;
      digits = "123456789";
      crc16 = 16'hFFFF;
      crc8 = 8'h00;
      for (int i = 0; i < digits.len(); i++) begin
        crc16 = crc16_next(crc16, digits[i]);
        crc8 = crc8_next(crc8, digits[i]);
      end
      check(crc16 == 16'h29B1, $sformatf("CRC-16 check value %04h", crc16));
      check(crc8 == 8'hF4, $sformatf("CRC-8 check value %02h", crc8));
    end

    // frame layout
    begin
      header_t header;
      header = '0;
      header[3:0] = 4'(TYPE_WRITE);
      text = build_frame(8'h05, header, '0);
      check(text.size() == 80 && text[0] == SYM_K27_7 && text[1] == 8'h05, "long frame layout");
      header[3:0] = 4'(TYPE_READ);
      text = build_frame(8'h06, header, '0);
      check(text.size() == 16, "short frame layout");
    end
  endtask

  // traffic and scoreboards
  header_t  to_fabric_headers[$];
  payload_t to_fabric_payloads[$];
  header_t  to_host_headers[$];
  payload_t to_host_payloads[$];
  int compared = 0;

  function automatic void random_message(input bit from_host, output header_t header,
                                         output payload_t payload);
    int kind;
    int pick;
    pick = int'(random32() % 3);
    if (from_host) kind = pick == 0 ? TYPE_READ : pick == 1 ? TYPE_FLUSH : TYPE_WRITE;
    else kind = pick == 0 ? TYPE_READ_RESP : pick == 1 ? TYPE_FLUSH_DONE : TYPE_WRITE_ACK;
    header = {random32(), random32(), random32()};
    header[3:0] = 4'(kind);
    header[7:4] = 0;
    payload = '0;
    if (is_long_type(kind))
      for (int w = 0; w < 16; w++) payload[32*w +: 32] = random32();
  endfunction

  task automatic run_traffic(input int count, input string phase);
    int sent_to_fabric;
    int sent_to_host;
    header_t header;
    payload_t payload;
    realtime start;

    $display("[%0t] %s: %0d messages each way", $time, phase, count);
    sent_to_fabric = 0;
    sent_to_host = 0;
    start = $realtime;
    while (sent_to_fabric < count || sent_to_host < count || to_fabric_headers.size() != 0 ||
           to_host_headers.size() != 0 || !host.idle() || !fabric.idle()) begin
      #(20000);
      if (sent_to_fabric < count && host.can_queue()) begin
        random_message(1, header, payload);
        host.send_message(header, payload);
        to_fabric_headers.push_back(header);
        to_fabric_payloads.push_back(payload);
        sent_to_fabric++;
      end
      if (sent_to_host < count && fabric.can_queue()) begin
        random_message(0, header, payload);
        fabric.send_message(header, payload);
        to_host_headers.push_back(header);
        to_host_payloads.push_back(payload);
        sent_to_host++;
      end
      while (fabric.pop_message(header, payload)) begin
        check(to_fabric_headers.size() != 0 && header == to_fabric_headers[0] &&
              payload == to_fabric_payloads[0],
              $sformatf("%s: message %0d at the fabric partner", phase, compared));
        if (to_fabric_headers.size() != 0) begin
          void'(to_fabric_headers.pop_front());
          void'(to_fabric_payloads.pop_front());
        end
        compared++;
      end
      while (host.pop_message(header, payload)) begin
        check(to_host_headers.size() != 0 && header == to_host_headers[0] &&
              payload == to_host_payloads[0],
              $sformatf("%s: message %0d at the host partner", phase, compared));
        if (to_host_headers.size() != 0) begin
          void'(to_host_headers.pop_front());
          void'(to_host_payloads.pop_front());
        end
        compared++;
      end
      if ($realtime - start > 2.0e9) begin
        check(0, $sformatf("%s: traffic did not complete in 2 ms (%0d and %0d left)", phase,
                           to_fabric_headers.size(), to_host_headers.size()));
        return;
      end
    end
    $display("[%0t] %s: done, %0d messages compared so far", $time, phase, compared);
  endtask

  function automatic void check_partner(input string name, input int protocol_errors,
                                        input int overruns, input string first_error);
    check(protocol_errors == 0, $sformatf("%s: %0d protocol errors (%s)", name, protocol_errors, first_error));
    check(overruns == 0, $sformatf("%s: %0d credit overruns", name, overruns));
  endfunction

  // pause each forwarded clock once during the error phase
  bit error_phase = 0;
  initial begin
    wait (error_phase);
    #(30_000_000);
    fabric.pause_clock(1500);
    #(20_000_000);
    host.pause_clock(700);
  end

  initial begin
    int h_frame_errors;
    int f_frame_errors;
    int h_bad;
    int f_bad;

    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    random_state = seed * 32'h9E37_79B9 + 1;
    $display("BFM loopback test, seed %0d", seed);
    if ($test$plusargs("verbose")) begin
      host.verbose = 1;
      fabric.verbose = 1;
    end
    check_coding();

    // independent drifting clocks and lane skew
    host.seed = seed * 3 + 1;
    host.ppm_offset = 180.0;
    host.wander_ppm = 90.0;
    host.wander_period_ns = 17000.0;
    host.jitter_ps = 25;
    host.lane_skew_bits = '{0, 7, 20, 3};
    host.lane_offset_ps = '{-60, 40, 0, 110};
    host.credit_hold_ns = 300;
    fabric.seed = seed * 5 + 2;
    fabric.ppm_offset = -240.0;
    fabric.wander_ppm = 70.0;
    fabric.wander_period_ns = 23000.0;
    fabric.jitter_ps = 15;
    fabric.lane_skew_bits = '{12, 0, 19, 5};
    fabric.lane_offset_ps = '{30, -80, 75, 0};
    fabric.clock_offset_ps = 20;
    fabric.grant_size = '{6, 4};
    fabric.credit_hold_ns = 800;

    // EPOCH drops the host's unsent requests of the old epoch, before the link runs
    begin
      header_t  epoch_header;
      header_t  withdrawn;
      payload_t payload;
      int       kept_mark_ok;
      payload = '0;
      for (int i = 0; i < 4; i++) begin
        epoch_header = {random32(), random32(), random32()};
        epoch_header[3:0] = 4'(TYPE_READ);
        epoch_header[5:4] = (i == 2) ? 2'd1 : 2'd0;
        host.send_message(epoch_header, payload);
      end
      host.drop_old_epoch(2'd1);
      kept_mark_ok = host.queued_messages() == 1 && host.send_headers[0][5:4] == 2'd1;
      check(kept_mark_ok != 0, $sformatf("EPOCH 1 keeps only the unsent request marked 1 (%0d kept)",
                                         host.queued_messages()));
      check(host.count_epoch_drops == 3 && host.pop_withdrawn(withdrawn) && withdrawn[5:4] == 2'd0,
            "EPOCH 1 withdraws the three requests marked 0");
      host.send_headers.delete();
      host.send_payloads.delete();
      while (host.pop_withdrawn(withdrawn)) ;
    end

    host.enable = 1;
    fabric.enable = 1;

    for (int waited = 0; waited < 2000 && !(host.link_up && fabric.link_up); waited++) #(100_000);
    check(host.link_up && fabric.link_up, "link up within 200 us");
    if (!(host.link_up && fabric.link_up)) begin
      $display("%0d passed, %0d failed", passed, failed);
      $fatal(1, "links did not come up");
    end

    run_traffic(400, "clean");
    check(host.count_frame_errors == 0 && fabric.count_frame_errors == 0, "no frame errors without injection");
    check(host.count_naks_sent == 0 && fabric.count_naks_sent == 0, "no NAKs without injection");
    check(host.count_bad_controls == 0 && fabric.count_bad_controls == 0, "no bad control words without injection");

    // errors in frames, control words and received bits, and a paused clock
    h_frame_errors = host.count_frame_errors;
    f_frame_errors = fabric.count_frame_errors;
    h_bad = host.count_bad_controls;
    f_bad = fabric.count_bad_controls;
    host.frame_error_every = 23;
    host.control_error_every = 17;
    fabric.frame_error_every = 19;
    fabric.control_error_every = 13;
    host.rx_error_interval_ns = 15000;
    error_phase = 1;
    run_traffic(400, "errors");
    check(fabric.count_frame_errors > f_frame_errors, "fabric partner saw injected frame errors");
    check(host.count_frame_errors > h_frame_errors, "host partner saw injected frame errors");
    check(fabric.count_bad_controls > f_bad && host.count_bad_controls > h_bad,
          "both partners dropped corrupted control words");
    check(host.count_frames_replayed > 0 && fabric.count_frames_replayed > 0, "both partners replayed frames");
    check(host.count_pauses == 1 && fabric.count_pauses == 1, "both clocks paused once");

    // clean again after the errors
    host.frame_error_every = 0;
    host.control_error_every = 0;
    fabric.frame_error_every = 0;
    fabric.control_error_every = 0;
    host.rx_error_interval_ns = 0;
    run_traffic(100, "recovery");

    check_partner("host", host.count_protocol_errors, host.count_credit_overruns, host.first_protocol_error);
    check_partner("fabric", fabric.count_protocol_errors, fabric.count_credit_overruns, fabric.first_protocol_error);
    check(host.longest_align_gap <= 256 && fabric.longest_align_gap <= 256, "alignment column at least every 256 columns");
    check(to_fabric_headers.size() == 0 && to_host_headers.size() == 0, "every message delivered");
    host.summary();
    fabric.summary();
    $display("%0d messages compared", compared);
    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0) $fatal(1, "link partner loopback test failed");
    $finish;
  end

endmodule
