// Classifier development test
`timescale 1ns/1ps

module tb_classifier;
  import bridge_pkg::*;
  `include "tb_common.svh"

  localparam logic LINK = 1'b1;

  logic clk = 1'b0;
  logic rst = 1'b1;
  wire  counter_reset = rst;
  always #5 clk = !clk;

  logic [2:0]       lane_valid;
  logic [2:0]       lane_ready;
  logic [2:0][95:0] lane_header;
  logic [2:0]       lane_long;
  logic [1:0]       payload_valid;
  logic [1:0]       payload_ready;
  logic [1:0][63:0] payload_data;
  logic [1:0]       payload_last;
  logic [1:0]       request_valid;
  logic [1:0]       request_ready;
  logic [1:0][1:0]  request_kind;
  logic [1:0][5:0]  request_requester;
  logic [1:0][15:0] request_seq;
  logic [1:0][39:0] request_line;
  logic [1:0][5:0]  request_slot;
  logic [1:0][8:0]  payload_read_address;
  logic [1:0][31:0] payload_read_data;
  logic [1:0]       slot_free_valid;
  logic [1:0][5:0]  slot_free_slot;
  logic [1:0][63:0] slot_filled;
  logic [4:0]       query_requester;
  logic [15:0]      query_seq;
  logic             query_in_window;
  logic             query_set;
  logic             fence_valid;
  logic             fence_ready;
  logic             fence_set;
  logic [4:0]       fence_requester;
  logic [15:0]      fence_seq;
  logic [2:0]       credit_return;
  logic [1:0]       payload_return;
  logic             protocol_error;
  logic [1:0]       write_dropped;
  logic [31:0]      count_reads, count_flushes, count_writes, count_fences, count_frontier_sets;
  logic [31:0]      count_dropped, count_window_errors, count_slot_waits;
  logic [1:0]       epoch = 2'd0;

  classifier #(.LINK(LINK)) dut (.*);

  // Lane and payload queue models
  for (genvar q = 0; q < 3; q++) begin : g_lane
    tb_source #(.W(97)) source (.clk, .valid(lane_valid[q]), .ready(lane_ready[q]),
                                .payload({lane_long[q], lane_header[q]}));
  end

  for (genvar p = 0; p < 2; p++) begin : g_port
    tb_source #(.W(65)) payload (.clk, .valid(payload_valid[p]), .ready(payload_ready[p]),
                                 .payload({payload_last[p], payload_data[p]}));
    tb_sink #(.W(70)) sink (.clk, .valid(request_valid[p]), .ready(request_ready[p]),
                            .payload({request_kind[p], request_requester[p], request_seq[p],
                                      request_line[p], request_slot[p]}));
  end

  tb_sink #(.W(22)) fence_sink (.clk, .valid(fence_valid), .ready(fence_ready),
                                .payload({fence_set, fence_requester, fence_seq}));

  // Frontier model
  logic [15:0] model_frontier [32];
  logic        model_set      [32];

  assign query_in_window = 16'(query_seq - model_frontier[query_requester]) < 16'd1024;
  assign query_set       = model_set[query_requester];

  // Credit pulses and events
  int credits [3];
  int payload_credits [2];
  int interrupts;
  int dropped_credits [2];
  int cycle;

  always @(posedge clk) begin
    cycle++;
    for (int i = 0; i < 3; i++) if (credit_return[i]) credits[i]++;
    for (int p = 0; p < 2; p++) if (payload_return[p]) payload_credits[p]++;
    if (protocol_error) interrupts++;
    for (int p = 0; p < 2; p++) if (write_dropped[p]) dropped_credits[p]++;
  end

  // Record when headers leave each lane and requests are taken, and whether a write's slot
  // was already filled when its header was taken
  int pop_cycles  [2][$];
  int take_cycles [2][$];
  int filled_at_take;
  int filled_rises;

  always @(posedge clk) begin
    for (int p = 0; p < 2; p++) begin
      if (lane_valid[p] && lane_ready[p]) pop_cycles[p].push_back(cycle);
      if (request_valid[p] && request_ready[p]) begin
        take_cycles[p].push_back(cycle);
        if (request_kind[p] == KIND_WRITE && slot_filled[p][request_slot[p]]) filled_at_take++;
      end
    end
  end

  logic [1:0][63:0] filled_before;
  int               query_conflicts;

  always @(posedge clk) if (&dut.query_want_next) query_conflicts++;

  always @(posedge clk) begin
    for (int p = 0; p < 2; p++) filled_rises += $countones(slot_filled[p] & ~filled_before[p]);
    filled_before <= slot_filled;
  end

  // Sample the readies after the sinks have moved, to catch a combinational path from a
  // request, fence or payload handshake
  int ready_changes = 0;

  always @(posedge clk) begin
    logic [4:0] settled;
    logic       settled_in_reset;
    #1 settled = {payload_ready, lane_ready};
    settled_in_reset = rst;
    @(negedge clk);
    #2 if (!settled_in_reset && {payload_ready, lane_ready} != settled) ready_changes++;
  end

  function automatic logic [95:0] header(input logic [3:0] msg_type, input logic [5:0] requester,
                                         input logic [15:0] seq, input logic [39:0] line,
                                         input logic [1:0] mark);
    return {24'd0, line, seq, 2'b00, requester, 2'b00, mark, msg_type};
  endfunction

  task automatic send_short(input int lane, input logic [95:0] h);
    unique case (lane)
      0: g_lane[0].source.items.push_back({1'b0, h});
      1: g_lane[1].source.items.push_back({1'b0, h});
      default: g_lane[2].source.items.push_back({1'b0, h});
    endcase
  endtask

  // Queue the payload ahead of the header, as the endpoint publishes a write
  task automatic send_write(input int port, input logic [95:0] h, input logic [15:0] seed);
    for (int k = 0; k < 8; k++) begin
      logic [64:0] word;
      word = {k == 7, seed, 16'(2 * k + 1), seed, 16'(2 * k)};
      if (port == 0) g_port[0].payload.items.push_back(word);
      else           g_port[1].payload.items.push_back(word);
    end
    if (port == 0) g_lane[0].source.items.push_back({1'b1, h});
    else           g_lane[1].source.items.push_back({1'b1, h});
  endtask

  function automatic logic [69:0] expect_request(input logic [1:0] kind, input logic [5:0] requester,
                                                 input logic [15:0] seq, input logic [39:0] line,
                                                 input logic [5:0] slot);
    return {kind, requester, seq, line, slot};
  endfunction

  // Read back one payload slot through the transmit read port, once it is filled
  task automatic check_payload(input int port, input logic [4:0] slot, input logic [15:0] seed,
                               input string what);
    int errors;
    errors = 0;
    `WAIT_UNTIL(slot_filled[port][{LINK, slot}], 1000)
    for (int w = 0; w < 16; w++) begin
      payload_read_address[port] = {slot, 4'(w)};
      @(negedge clk);
      if (payload_read_data[port] != {seed, 16'(w)}) errors++;
    end
    `CHECK(slot_filled[port][{LINK, slot}] && errors == 0,
           $sformatf("%s: payload of port %0d slot %0d (%0d words wrong)", what, port, slot, errors))
  endtask

  task automatic free_slot(input int port, input logic [5:0] slot);
    slot_free_valid[port] = 1'b1;
    slot_free_slot[port]  = slot;
    @(negedge clk);
    slot_free_valid[port] = 1'b0;
  endtask

  function automatic int lane_items(input int lane);
    unique case (lane)
      0: return g_lane[0].source.items.size();
      1: return g_lane[1].source.items.size();
      default: return g_lane[2].source.items.size();
    endcase
  endfunction

  logic [69:0] got;
  logic [39:0] line0;
  logic [39:0] line1;
  int          expected_credits [3];
  int          expected_payload_credits [2];
  int          base [2];
  logic [31:0] drops_before;
  logic [31:0] errors_before;

  initial begin
    payload_read_address = '0;
    slot_free_valid      = '0;
    slot_free_slot       = '0;
    filled_before        = '0;
    for (int r = 0; r < 32; r++) begin
      model_frontier[r] = '0;
      model_set[r]      = 1'b0;
    end
    line0 = line_on_port(1'b0, 11);
    line1 = line_on_port(1'b1, 12);

    $display("classifier: reset holds the lanes");
    send_short(0, header(MSG_READ, 6'd33, 16'h1234, line0, 2'd0));
    repeat (4) @(negedge clk);
    `CHECK(lane_ready == 3'b000 && payload_ready == 2'b00, "no lane or payload queue ready in reset")
    `CHECK(lane_items(0) == 1, "nothing popped in reset")
    rst = 1'b0;

    $display("classifier: read and flush");
    send_short(1, header(MSG_FLUSH, 6'd40, 16'h0042, line1, 2'd0));
    `WAIT_UNTIL(g_port[0].sink.items.size() == 1 && g_port[1].sink.items.size() == 1, 50)
    `CHECK(g_port[0].sink.items.size() == 1 &&
           g_port[0].sink.items[0] == expect_request(KIND_READ, 6'd33, 16'h1234, line0, '0), "read request")
    `CHECK(g_port[1].sink.items.size() == 1 &&
           g_port[1].sink.items[0] == expect_request(KIND_FLUSH, 6'd40, 16'h0042, line1, '0), "flush request")
    `CHECK(take_cycles[0][0] - pop_cycles[0][0] == 2,
           $sformatf("a header reaches the router input two cycles after its pop (%0d)",
                     take_cycles[0][0] - pop_cycles[0][0]))
    expected_credits[0] += 1;
    expected_credits[1] += 1;

    $display("classifier: write inside the window, header ahead of its payload");
    model_set[3] = 1'b1;
    model_frontier[3] = 16'd65500;
    send_write(0, header(MSG_WRITE, 6'd35, 16'd100, line0, 2'd0), 16'hA5A5);
    `WAIT_UNTIL(g_port[0].sink.items.size() == 2, 80)
    got = g_port[0].sink.items[1];
    `CHECK(got[69:6] == expect_request(KIND_WRITE, 6'd35, 16'd100, line0, '0)[69:6] && got[5] == LINK,
           "write request fields")
    `CHECK(!slot_filled[0][got[5:0]], "the write header is taken before its slot is filled")
    `CHECK(take_cycles[0][1] - pop_cycles[0][1] == 2,
           $sformatf("a write takes the same two cycles with its window check (%0d)", take_cycles[0][1] - pop_cycles[0][1]))
    check_payload(0, got[4:0], 16'hA5A5, "write");
    `CHECK(slot_filled[0] == 64'(1) << got[5:0] && slot_filled[1] == '0, "only the written slot is filled")
    expected_credits[0] += 0;
    expected_payload_credits[0] += 1;

    $display("classifier: writes outside the window or unset, payloads skipped in order");
    send_write(0, header(MSG_WRITE, 6'd35, 16'd65500 + 16'd1024, line0, 2'd0), 16'h0001);
    send_write(0, header(MSG_WRITE, 6'd35, 16'd65499, line0, 2'd0), 16'h0002);
    send_write(1, header(MSG_WRITE, 6'd36, 16'd0, line1, 2'd0), 16'h0003);
    send_write(0, header(MSG_WRITE, 6'd35, 16'd65500 + 16'd1023, line0, 2'd0), 16'h0004);
    `WAIT_UNTIL(g_port[0].sink.items.size() == 3, 200)
    repeat (60) @(negedge clk);
    `CHECK(count_window_errors == 3, "three window errors counted")
    `CHECK(interrupts == 3, "three interrupt pulses")
    `CHECK(dropped_credits[0] == 2 && dropped_credits[1] == 1, "dropped writes return their entry credits")
    `CHECK(g_port[0].sink.items.size() == 3 && g_port[1].sink.items.size() == 1, "only the last write forwarded")
    `CHECK(g_port[0].sink.items[2][61:46] == 16'd987, "last window sequence accepted")
    check_payload(0, g_port[0].sink.items[2][4:0], 16'h0004, "write after two skipped payloads");
    `CHECK(g_port[0].payload.items.size() == 0 && g_port[1].payload.items.size() == 0,
           "skipped payloads are popped")
    expected_payload_credits[0] += 3;
    expected_payload_credits[1] += 1;

    $display("classifier: lane order with a slow payload queue");
    model_set[20] = 1'b1;
    model_frontier[20] = 16'd0;
    g_port[0].payload.gap_percent = 70;
    base[0] = g_port[0].sink.items.size();
    send_write(0, header(MSG_WRITE, 6'd52, 16'd1, line0, 2'd0), 16'h0A0A);
    send_short(0, header(MSG_READ, 6'd52, 16'd2, line0, 2'd0));
    send_write(0, header(MSG_WRITE, 6'd52, 16'd3, line0, 2'd3), 16'h0B0B);
    send_short(0, header(MSG_FLUSH, 6'd52, 16'd4, line0, 2'd0));
    send_write(0, header(MSG_WRITE, 6'd52, 16'd5, line0, 2'd0), 16'h0C0C);
    send_short(0, header(MSG_READ, 6'd52, 16'd6, line0, 2'd0));
    `WAIT_UNTIL(g_port[0].sink.items.size() == base[0] + 2, 100)
    `CHECK(g_port[0].sink.items.size() == base[0] + 2 && !slot_filled[0][g_port[0].sink.items[base[0]][5:0]],
           "a read behind a write passes before the write's payload is copied")
    `WAIT_UNTIL(g_port[0].sink.items.size() == base[0] + 5, 200)
    begin
      logic [15:0] order [5];
      logic        in_order;
      order = '{16'd1, 16'd2, 16'd4, 16'd5, 16'd6};
      in_order = g_port[0].sink.items.size() == base[0] + 5;
      for (int i = 0; i < 5 && in_order; i++)
        if (g_port[0].sink.items[base[0] + i][61:46] != order[i]) in_order = 0;
      `CHECK(in_order == 1, "requests leave in lane order, the write of an old epoch dropped")
    end
    check_payload(0, g_port[0].sink.items[base[0]][4:0], 16'h0A0A, "first write of the lane");
    check_payload(0, g_port[0].sink.items[base[0] + 3][4:0], 16'h0C0C, "write behind a skipped payload");
    `CHECK(g_port[0].payload.items.size() == 0, "payload queue drained")
    g_port[0].payload.gap_percent = 0;
    expected_credits[0] += 3;
    expected_payload_credits[0] += 2;

    $display("classifier: writes of both lanes share the window query");
    model_set[21] = 1'b1;
    model_frontier[21] = 16'd0;
    model_set[22] = 1'b1;
    model_frontier[22] = 16'd5000;
    base[0] = g_port[0].sink.items.size();
    base[1] = g_port[1].sink.items.size();
    errors_before = count_window_errors;
    repeat (2) @(negedge clk);
    for (int i = 0; i < 8; i++) begin
      send_write(0, header(MSG_WRITE, i % 2 == 0 ? 6'd53 : 6'd54, 16'(100 + i), line0, 2'd0), 16'(16'h300 + i));
      send_write(1, header(MSG_WRITE, i % 2 == 0 ? 6'd54 : 6'd53, 16'(100 + i), line1, 2'd0), 16'(16'h400 + i));
    end
    `WAIT_UNTIL(g_port[0].sink.items.size() == base[0] + 4 && g_port[1].sink.items.size() == base[1] + 4, 400)
    repeat (200) @(negedge clk);
    begin
      int right;
      right = 0;
      for (int i = 0; i < 4; i++) begin
        if (g_port[0].sink.items[base[0] + i][67:46] == {6'd53, 16'(100 + 2 * i)}) right++;
        if (g_port[1].sink.items[base[1] + i][67:46] == {6'd53, 16'(101 + 2 * i)}) right++;
      end
      `CHECK(right == 8 && g_port[0].sink.items.size() == base[0] + 4 && g_port[1].sink.items.size() == base[1] + 4,
             $sformatf("each write judged by its own window answer (%0d of 8)", right))
    end
    `CHECK(count_window_errors == errors_before + 8, "the other eight writes are window errors")
    check_payload(0, g_port[0].sink.items[base[0] + 3][4:0], 16'h306, "lane 0 after contention");
    check_payload(1, g_port[1].sink.items[base[1] + 3][4:0], 16'h407, "lane 1 after contention");
    `CHECK(query_conflicts > 0, $sformatf("the lanes met at the query port %0d times", query_conflicts))
    for (int i = 0; i < 4; i++) free_slot(1, g_port[1].sink.items[base[1] + i][5:0]);
    expected_payload_credits[0] += 8;
    expected_payload_credits[1] += 8;

    $display("classifier: requests of an old epoch return no credit");
    epoch = 2'd2;
    repeat (2) @(negedge clk);
    drops_before = count_dropped;
    base[0] = g_port[0].sink.items.size();
    send_short(0, header(MSG_READ, 6'd52, 16'd3000, line0, 2'd0));
    send_write(0, header(MSG_WRITE, 6'd35, 16'd101, line0, 2'd1), 16'h0C0C);
    send_short(2, header(MSG_FENCE, 6'd37, 16'd630, '0, 2'd3));
    send_short(1, header(MSG_FLUSH, 6'd41, 16'd3001, line1, 2'd1));
    send_short(0, header(MSG_READ, 6'd52, 16'd3002, line0, 2'd2));
    send_short(2, header(MSG_FENCE, 6'd37, 16'd640, '0, 2'd2));
    `WAIT_UNTIL(g_port[0].sink.items.size() == base[0] + 1 && fence_sink.items.size() == 1, 300)
    repeat (30) @(negedge clk);
    `CHECK(g_port[0].sink.items.size() == base[0] + 1 && g_port[0].sink.items[base[0]][61:46] == 16'd3002,
           "only the read of the current epoch forwarded")
    `CHECK(fence_sink.items.size() == 1 && fence_sink.items[0] == {1'b0, 5'd5, 16'd640},
           "only the fence of the current epoch forwarded")
    `CHECK(count_dropped == drops_before + 4, "requests of an old epoch counted as dropped")
    `CHECK(g_port[0].payload.items.size() == 0, "the payload of a write of an old epoch is popped")
    `CHECK(dropped_credits[0] == 6 && dropped_credits[1] == 5, "a write of an old epoch returns no entry credit")
    `CHECK(credits[0] == expected_credits[0] + 1 && credits[1] == expected_credits[1] &&
           credits[2] == expected_credits[2] + 1 && payload_credits[0] == expected_payload_credits[0],
           $sformatf("only the current requests return queue credit (%0d %0d %0d, payload %0d)",
                     credits[0], credits[1], credits[2], payload_credits[0]))
    expected_credits[0] += 1;
    expected_credits[2] += 1;

    $display("classifier: fence lane");
    fence_sink.items.delete();
    fence_sink.stall_percent = 50;
    send_short(2, header(MSG_FRONTIER_SET, 6'd37, 16'd500, '0, 2'd2));
    send_short(2, header(MSG_FENCE, 6'd37, 16'd600, '0, 2'd2));
    send_short(2, header(MSG_READ, 6'd37, 16'd700, '0, 2'd2));
    send_short(2, header(MSG_FENCE, 6'd5, 16'd800, '0, 2'd2));
    g_lane[2].source.items.push_back({1'b1, header(MSG_FENCE, 6'd38, 16'd850, '0, 2'd2)});
    send_short(2, header(MSG_FENCE, 6'd63, 16'd900, '0, 2'd2));
    `WAIT_UNTIL(fence_sink.items.size() == 3 && lane_items(2) == 0, 100)
    repeat (10) @(negedge clk);
    `CHECK(fence_sink.items.size() == 3 && fence_sink.items[0] == {1'b1, 5'd5, 16'd500} &&
           fence_sink.items[1] == {1'b0, 5'd5, 16'd600} && fence_sink.items[2] == {1'b0, 5'd31, 16'd900},
           "fence and frontier setting forwarded in order, other frames dropped")
    `CHECK(count_dropped == drops_before + 7, "three bad fence lane frames dropped")
    fence_sink.stall_percent = 0;
    expected_credits[2] += 6;

    $display("classifier: payload slots run out and are freed");
    model_set[10] = 1'b1;
    model_frontier[10] = 16'd0;
    base[1] = g_port[1].sink.items.size();
    for (int i = 0; i < 33; i++)
      send_write(1, header(MSG_WRITE, 6'd42, 16'(i), line1, 2'd2), 16'(16'h100 + i));
    send_short(1, header(MSG_READ, 6'd42, 16'd50, line1, 2'd2));
    `WAIT_UNTIL(g_port[1].sink.items.size() == base[1] + 32, 2000)
    repeat (40) @(negedge clk);
    `CHECK(g_port[1].sink.items.size() == base[1] + 32, "32 writes take every slot")
    `CHECK(count_slot_waits == 1, "the 33rd write waits for a slot, and the read behind it waits too")
    base[0] = g_port[0].sink.items.size();
    send_short(0, header(MSG_READ, 6'd42, 16'd51, line0, 2'd2));
    `WAIT_UNTIL(g_port[0].sink.items.size() == base[0] + 1, 20)
    `CHECK(g_port[0].sink.items.size() == base[0] + 1, "the other lane goes on meanwhile")
    free_slot(1, {LINK, 5'd7});
    `WAIT_UNTIL(g_port[1].sink.items.size() == base[1] + 34, 100)
    `CHECK(g_port[1].sink.items.size() == base[1] + 34 && g_port[1].sink.items[base[1] + 32][5:0] == {LINK, 5'd7}
           && g_port[1].sink.items[base[1] + 33][61:46] == 16'd50,
           "the waiting write takes the freed slot, then the read passes")
    check_payload(1, 5'd7, 16'h120, "write in a freed slot");
    free_slot(1, {!LINK, 5'd8});
    send_write(1, header(MSG_WRITE, 6'd42, 16'd40, line1, 2'd2), 16'h200);
    repeat (40) @(negedge clk);
    `CHECK(g_port[1].sink.items.size() == base[1] + 34, "a free for the other link's slot is ignored")
    `CHECK(count_slot_waits == 2, "the next write waits again")
    for (int s = 0; s < 32; s++) free_slot(1, {LINK, 5'(s)});
    `WAIT_UNTIL(g_port[1].sink.items.size() == base[1] + 35, 100)
    repeat (30) @(negedge clk);
    `CHECK(slot_filled[1] == 64'(1) << g_port[1].sink.items[base[1] + 34][5:0],
           "flags cleared by every free, set again by the last copy")
    expected_credits[1] += 1;
    expected_credits[0] += 1;
    expected_payload_credits[1] += 34;

    $display("classifier: stalls on every stream");
    g_port[0].sink.stall_percent = 60;
    g_port[1].sink.stall_percent = 30;
    g_lane[0].source.gap_percent = 40;
    g_lane[1].source.gap_percent = 20;
    g_port[0].payload.gap_percent = 50;
    g_port[1].payload.gap_percent = 10;
    base[0] = g_port[0].sink.items.size();
    base[1] = g_port[1].sink.items.size();
    for (int i = 0; i < 20; i++) begin
      if (i % 3 == 1) send_write(0, header(MSG_WRITE, 6'd42, 16'(1000 + i), line0, 2'd2), 16'(16'h500 + i));
      else send_short(0, header(i % 2 == 0 ? MSG_READ : MSG_FLUSH, 6'd50, 16'(1000 + i), line0, 2'd2));
      if (i % 4 == 2) send_write(1, header(MSG_WRITE, 6'd42, 16'(1000 + i), line1, 2'd2), 16'(16'h600 + i));
      else send_short(1, header(MSG_READ, 6'd51, 16'(1000 + i), line1, 2'd2));
    end
    `WAIT_UNTIL(g_port[0].sink.items.size() == base[0] + 20 && g_port[1].sink.items.size() == base[1] + 20, 3000)
    begin
      logic in_order;
      in_order = g_port[0].sink.items.size() == base[0] + 20 && g_port[1].sink.items.size() == base[1] + 20;
      for (int i = 0; i < 20 && in_order; i++)
        if (g_port[0].sink.items[base[0] + i][61:46] != 16'(1000 + i) ||
            g_port[1].sink.items[base[1] + i][61:46] != 16'(1000 + i)) in_order = 0;
      `CHECK(in_order == 1, "requests in lane order under stalls")
    end
    begin
      int errors;
      errors = 0;
      for (int i = 1; i < 20; i += 3) begin
        logic [4:0] slot;
        slot = g_port[0].sink.items[base[0] + i][4:0];
        `WAIT_UNTIL(slot_filled[0][{LINK, slot}], 300)
        for (int w = 0; w < 16; w++) begin
          payload_read_address[0] = {slot, 4'(w)};
          @(negedge clk);
          if (payload_read_data[0] != {16'(16'h500 + i), 16'(w)}) errors++;
        end
      end
      `CHECK(errors == 0, $sformatf("payloads under stalls (%0d words wrong)", errors))
    end
    expected_credits[0] += 13;
    expected_credits[1] += 15;
    expected_payload_credits[0] += 7;
    expected_payload_credits[1] += 5;

    $display("classifier: back-to-back reads at one header a cycle");
    g_port[0].sink.stall_percent = 0;
    g_lane[0].source.gap_percent = 0;
    repeat (60) @(negedge clk);
    base[0] = g_port[0].sink.items.size();
    begin
      int first_pop;
      first_pop = pop_cycles[0].size();
      for (int i = 0; i < 12; i++) send_short(0, header(MSG_READ, 6'd51, 16'(2000 + i), line0, 2'd2));
      `WAIT_UNTIL(g_port[0].sink.items.size() == base[0] + 12, 100)
      `CHECK(g_port[0].sink.items.size() == base[0] + 12 &&
             take_cycles[0][take_cycles[0].size() - 1] - pop_cycles[0][first_pop] == 13,
             $sformatf("12 reads leave in %0d cycles after the first pop",
                       take_cycles[0][take_cycles[0].size() - 1] - pop_cycles[0][first_pop]))
    end
    expected_credits[0] += 12;

    `CHECK(ready_changes == 0,
           $sformatf("lane and payload readies never follow a handshake inside a cycle (%0d changes)",
                     ready_changes))
    `CHECK(filled_at_take == 0, "no write header waits for its payload")

    repeat (5) @(negedge clk);
    `CHECK(credits[0] == expected_credits[0] && credits[1] == expected_credits[1] &&
           credits[2] == expected_credits[2],
           $sformatf("header credits returned %0d %0d %0d, expected %0d %0d %0d", credits[0], credits[1],
                     credits[2], expected_credits[0], expected_credits[1], expected_credits[2]))
    `CHECK(payload_credits[0] == expected_payload_credits[0] && payload_credits[1] == expected_payload_credits[1],
           $sformatf("payload credits returned %0d %0d, expected %0d %0d", payload_credits[0], payload_credits[1],
                     expected_payload_credits[0], expected_payload_credits[1]))
    `CHECK(count_reads == 40 && count_flushes == 8 && count_writes == 58 && count_fences == 3 &&
           count_frontier_sets == 1,
           $sformatf("accept counters %0d %0d %0d %0d %0d", count_reads, count_flushes, count_writes,
                     count_fences, count_frontier_sets))
    `CHECK(count_dropped == 8, $sformatf("drop counter %0d", count_dropped))

    report_result("classifier");
  end

  initial begin
    #2ms;
    $fatal(1, "classifier: time-out");
  end

endmodule
