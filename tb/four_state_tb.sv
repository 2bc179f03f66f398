// Four-state run of the synthesized netlist
module four_state_tb;
  timeunit 1ps;
  timeprecision 1ps;

  // Inputs, replayed from the pin record of a top-level testbench run
  logic       ref_clk = 1'b0;
  logic       reset_n = 1'b0;
  logic [4:0] rx_link [4];
  logic       mgmt_ale = 1'b0;
  logic       mgmt_rd_n = 1'b1;
  logic       mgmt_wr_n = 1'b1;
  logic       mgmt_drive = 1'b0;
  logic [7:0] mgmt_value = 8'h00;
  logic [73:0] sram_part = '0;

  initial for (int link = 0; link < 4; link++) rx_link[link] = 5'b00000;

  wire        req0_tx_clk, req1_tx_clk, fab0_tx_clk, fab1_tx_clk;
  wire [3:0]  req0_tx_data, req1_tx_data, fab0_tx_data, fab1_tx_data;
  wire [1:0]  sram_clk_out;
  wire [19:0] sram_addr;
  wire [71:0] sram_dq;
  wire [7:0]  sram_bw_n;
  wire        sram_ce_n, sram_we_n, sram_adv_ld_n, sram_oe_n, sram_cke_n, sram_zz;
  wire [7:0]  mgmt_ad;
  wire        mgmt_int_n;
  wire [3:0]  led_link;
  wire        led_ready;

  assign mgmt_ad        = mgmt_drive ? mgmt_value : 8'bz;
  assign sram_dq[35:0]  = sram_part[72] ? sram_part[35:0] : 36'bz;
  assign sram_dq[71:36] = sram_part[73] ? sram_part[71:36] : 36'bz;

  bridge_top dut (
    .ref_clk        (ref_clk),
    .reset_n        (reset_n),
    .req0_rx_clk_p  (rx_link[0][4]),
    .req0_rx_data_p (rx_link[0][3:0]),
    .req0_tx_clk_p  (req0_tx_clk),
    .req0_tx_data_p (req0_tx_data),
    .req1_rx_clk_p  (rx_link[1][4]),
    .req1_rx_data_p (rx_link[1][3:0]),
    .req1_tx_clk_p  (req1_tx_clk),
    .req1_tx_data_p (req1_tx_data),
    .fab0_rx_clk_p  (rx_link[2][4]),
    .fab0_rx_data_p (rx_link[2][3:0]),
    .fab0_tx_clk_p  (fab0_tx_clk),
    .fab0_tx_data_p (fab0_tx_data),
    .fab1_rx_clk_p  (rx_link[3][4]),
    .fab1_rx_data_p (rx_link[3][3:0]),
    .fab1_tx_clk_p  (fab1_tx_clk),
    .fab1_tx_data_p (fab1_tx_data),
    .sram_clk_out   (sram_clk_out),
    .sram_addr      (sram_addr),
    .sram_dq        (sram_dq),
    .sram_bw_n      (sram_bw_n),
    .sram_ce_n      (sram_ce_n),
    .sram_we_n      (sram_we_n),
    .sram_adv_ld_n  (sram_adv_ld_n),
    .sram_oe_n      (sram_oe_n),
    .sram_cke_n     (sram_cke_n),
    .sram_zz        (sram_zz),
    .mgmt_ad        (mgmt_ad),
    .mgmt_ale       (mgmt_ale),
    .mgmt_rd_n      (mgmt_rd_n),
    .mgmt_wr_n      (mgmt_wr_n),
    .mgmt_int_n     (mgmt_int_n),
    .led_link       (led_link),
    .led_ready      (led_ready)
  );

  // Control outputs: every output pin. The transmit lanes carry the links' control words and
  // framing as well as data, and an unknown bit on them breaks the far end's decoder, so they are
  // checked with the clocks and the SRAM address and strobes.
  localparam int CONTROLS = 62;
  wire [CONTROLS-1:0] control_outputs = {req0_tx_clk, req1_tx_clk, fab0_tx_clk, fab1_tx_clk,
                                         req0_tx_data, req1_tx_data, fab0_tx_data, fab1_tx_data,
                                         sram_clk_out, sram_addr, sram_bw_n, sram_ce_n, sram_we_n,
                                         sram_adv_ld_n, sram_oe_n, sram_cke_n, sram_zz,
                                         mgmt_int_n, led_link, led_ready};

  // Bidirectional pins: an unknown value means that the bridge drives an unknown or drives
  // against the far side. A high-impedance value is not counted, because nothing drives the pin
  // then (sram_dq between bursts, mgmt_ad outside a read).
  localparam int BIDIRECTIONALS = 80;
  wire [BIDIRECTIONALS-1:0] bidirectional = {mgmt_ad, sram_dq};

  // Name every bit, in the order of the two vectors from the top bit down
  string control_names [CONTROLS];
  string bidirectional_names [BIDIRECTIONALS];

  initial begin
    string names [$];
    names = '{"req0_tx_clk_p", "req1_tx_clk_p", "fab0_tx_clk_p", "fab1_tx_clk_p"};
    foreach (names[i]) control_names[CONTROLS - 1 - i] = names[i];
    for (int i = 0; i < 4; i++) begin
      control_names[57 - i] = $sformatf("req0_tx_data_p[%0d]", 3 - i);
      control_names[53 - i] = $sformatf("req1_tx_data_p[%0d]", 3 - i);
      control_names[49 - i] = $sformatf("fab0_tx_data_p[%0d]", 3 - i);
      control_names[45 - i] = $sformatf("fab1_tx_data_p[%0d]", 3 - i);
    end
    for (int i = 0; i < 2; i++) control_names[40 + i] = $sformatf("sram_clk_out[%0d]", i);
    for (int i = 0; i < 20; i++) control_names[20 + i] = $sformatf("sram_addr[%0d]", i);
    for (int i = 0; i < 8; i++) control_names[12 + i] = $sformatf("sram_bw_n[%0d]", i);
    names = '{"sram_ce_n", "sram_we_n", "sram_adv_ld_n", "sram_oe_n", "sram_cke_n", "sram_zz", "mgmt_int_n"};
    foreach (names[i]) control_names[11 - i] = names[i];
    for (int i = 0; i < 4; i++) control_names[1 + i] = $sformatf("led_link[%0d]", i);
    control_names[0] = "led_ready";
    for (int i = 0; i < 72; i++) bidirectional_names[i] = $sformatf("sram_dq[%0d]", i);
    for (int i = 0; i < 8; i++) bidirectional_names[72 + i] = $sformatf("mgmt_ad[%0d]", i);
  end

  // Outputs of the recorded run, to show that the netlist carries the same traffic
  logic [4:0]  expected_link [4];
  logic [35:0] expected_sram = 'x;
  logic [73:0] expected_drive = 'x;
  logic [5:0]  expected_status = 'x;

  initial for (int link = 0; link < 4; link++) expected_link[link] = 'x;

  // Replay the record up to its end or to end_ns
  string  record = "pins.txt";
  longint end_ns = 0;
  bit     replay_done = 0;
  longint records = 0;

  initial begin
    int     file;
    longint stamp;
    int     group;
    logic [79:0] value;
    void'($value$plusargs("record=%s", record));
    void'($value$plusargs("end_ns=%d", end_ns));
    file = $fopen(record, "r");
    if (file == 0) begin
      $display("four-state: FAILED, no pin record %s", record);
      $fatal(1);
    end
    $display("four-state: replaying %s%s", record, end_ns > 0 ? $sformatf(" up to %0d ns", end_ns) : "");
    while ($fscanf(file, "%d %d %h\n", stamp, group, value) == 3) begin
      if (end_ns > 0 && stamp > end_ns * 1000) break;
      if (stamp > $time) #(stamp - $time);
      records++;
      case (group)
        0:          {reset_n, ref_clk} = value[1:0];
        1, 2, 3, 4: rx_link[group - 1] = value[4:0];
        5:          {mgmt_ale, mgmt_rd_n, mgmt_wr_n, mgmt_drive, mgmt_value} = value[11:0];
        6:          sram_part = value[73:0];
        8, 9, 10, 11: expected_link[group - 8] = value[4:0];
        12:         expected_sram = value[35:0];
        13:         expected_drive = value[73:0];
        14:         expected_status = value[5:0];
        default: begin
          $display("four-state: FAILED, unknown group %0d in the pin record at %0d ps", group, stamp);
          $fatal(1);
        end
      endcase
    end
    $fclose(file);
    replay_done = 1;
    #1000;
    report();
  end

  // Dump of the netlist's nets up to 100 ns after the first unknown pin after reset. It starts at
  // that pin, or at dump_from_ns when given, so that the nets can be traced back to the register
  // that went unknown first.
  string  dump_file = "";
  longint dump_from_ns = -1;
  bit     dumping = 0;
  bit     dumped = 0;

  initial begin
    void'($value$plusargs("dump=%s", dump_file));
    void'($value$plusargs("dump_from_ns=%d", dump_from_ns));
    if (dump_file != "" && dump_from_ns >= 0) begin
      #(dump_from_ns * 1000);
      start_dump();
    end
  end

  task automatic start_dump();
    if (dumping) return;
    dumping = 1;
    $dumpfile(dump_file);
    $dumpvars(1, dut);
    $display("four-state: dumping every net of the netlist to %s from %0d ns", dump_file, $time / 1000);
    $fflush();
  endtask

  // Phases of the run, from the ready LED: 0 start-up, 1 traffic, 2 the reset that follows
  // traffic, 3 traffic after it
  int     phase = 0;
  longint phase_start [4] = '{0, 0, 0, 0};

  always @(led_ready) begin
    if (phase == 0 && led_ready === 1'b1 || phase == 1 && led_ready === 1'b0 || phase == 2 && led_ready === 1'b1) begin
      phase++;
      phase_start[phase] = $time;
      $display("four-state: phase %0d from %0d ns", phase, $time / 1000);
      $fflush();
    end
  end

  // Sample every nanosecond, on a grid that no record falls on
  int unknown_samples [4][CONTROLS];
  int float_samples   [4][BIDIRECTIONALS];
  int samples         [4] = '{0, 0, 0, 0};
  int sram_writes     [4] = '{0, 0, 0, 0};
  int link_mismatches [4] = '{0, 0, 0, 0};
  int sram_mismatches [4] = '{0, 0, 0, 0};
  int data_mismatches [4] = '{0, 0, 0, 0};
  int status_mismatches [4] = '{0, 0, 0, 0};
  int first_unknown   [4] = '{-1, -1, -1, -1};
  bit mismatch_noted [4][4];    // phase, then link, SRAM, data, status

  function automatic void note_mismatch(int group, string what);
    if (mismatch_noted[phase][group]) return;
    mismatch_noted[phase][group] = 1;
    $display("four-state: first %s mismatch of phase %0d at %0d ns", what, phase, $time / 1000);
  endfunction

  // With +trace_status, every change of the status pins and of their recorded values is printed
  bit trace_status = 0;
  initial trace_status = $test$plusargs("trace_status");
  always @({mgmt_int_n, led_link, led_ready})
    if (trace_status) $display("four-state: %0d ns status %b", $time / 1000, {mgmt_int_n, led_link, led_ready});
  always @(expected_status)
    if (trace_status) $display("four-state: %0d ns recorded status %b", $time / 1000, expected_status);

  initial begin
    foreach (unknown_samples[p, i]) unknown_samples[p][i] = 0;
    foreach (float_samples[p, i]) float_samples[p][i] = 0;
  end

  initial begin
    #500;
    forever begin
      #1000;
      sample();
    end
  end

  task automatic sample();
    logic [4:0] links [4];
    logic [35:0] sram_pins;
    bit unknown;
    links = '{{req0_tx_clk, req0_tx_data}, {req1_tx_clk, req1_tx_data}, {fab0_tx_clk, fab0_tx_data},
              {fab1_tx_clk, fab1_tx_data}};
    samples[phase]++;
    unknown = 0;
    for (int i = 0; i < CONTROLS; i++)
      if (control_outputs[i] !== 1'b0 && control_outputs[i] !== 1'b1) begin
        unknown_samples[phase][i]++;
        unknown = 1;
      end
    for (int i = 0; i < BIDIRECTIONALS; i++)
      if (bidirectional[i] === 1'bx) begin
        float_samples[phase][i]++;
        unknown = 1;
      end
    if (unknown && first_unknown[phase] < 0) begin
      first_unknown[phase] = $time / 1000;
      $display("four-state: first unknown pin of phase %0d at %0d ns", phase, first_unknown[phase]);
      if (phase > 0 && dump_file != "") fork dump_unknowns(); join_none
    end
    if (sram_ce_n === 1'b0 && sram_we_n === 1'b0) sram_writes[phase]++;

    // compare with the recorded run
    for (int link = 0; link < 4; link++)
      if (links[link] !== expected_link[link]) begin
        link_mismatches[phase]++;
        note_mismatch(0, $sformatf("link %0d (%b, recorded %b)", link, links[link], expected_link[link]));
      end
    sram_pins = {sram_clk_out, sram_addr, sram_bw_n, sram_ce_n, sram_we_n, sram_adv_ld_n, sram_oe_n, sram_cke_n,
                 sram_zz};
    if (sram_pins !== expected_sram) begin
      sram_mismatches[phase]++;
      note_mismatch(1, $sformatf("SRAM pin (%h, recorded %h)", sram_pins, expected_sram));
    end
    if (expected_drive[72] === 1'b1 && sram_part[72] !== 1'b1 && sram_dq[35:0] !== expected_drive[35:0] ||
        expected_drive[73] === 1'b1 && sram_part[73] !== 1'b1 && sram_dq[71:36] !== expected_drive[71:36]) begin
      data_mismatches[phase]++;
      note_mismatch(2, "SRAM data");
    end
    if ({mgmt_int_n, led_link, led_ready} !== expected_status) begin
      status_mismatches[phase]++;
      note_mismatch(3, $sformatf("status (%b, recorded %b)", {mgmt_int_n, led_link, led_ready}, expected_status));
    end
  endtask

  task automatic dump_unknowns();
    if (dumped) return;
    dumped = 1;
    start_dump();
    #100000;
    $dumpflush;
    $dumpoff;
    $display("four-state: dump in %s ends at %0d ns", dump_file, $time / 1000);
    $fflush();
  endtask

  // Print the progress every 5 us
  initial forever begin
    #5000000;
    $display("four-state: %0d ns, phase %0d, %0d records", $time / 1000, phase, records);
    $fflush();
  end

  task automatic report();
    string phase_names [4] = '{"start-up", "traffic", "reset after traffic", "traffic after the reset"};
    int bad;
    int failures;
    bad = 0;
    failures = 0;
    $display("four-state: %0d records replayed, %0d ns", records, $time / 1000);
    $display("four-state: phase samples sram_write_ns first_unknown_ns link_mismatch sram_mismatch data_mismatch status_mismatch");
    for (int p = 0; p < 4; p++)
      $display("four-state: %0d %0d %0d %0d %0d %0d %0d %0d (%s)", p, samples[p], sram_writes[p], first_unknown[p],
               link_mismatches[p], sram_mismatches[p], data_mismatches[p], status_mismatches[p], phase_names[p]);

    // every pin from the end of the first reset on
    for (int p = 1; p < 4; p++) begin
      for (int i = 0; i < CONTROLS; i++)
        if (unknown_samples[p][i] != 0) begin
          $display("four-state: %s unknown in %0d of %0d samples of phase %0d", control_names[i], unknown_samples[p][i],
                   samples[p], p);
          bad++;
        end
      for (int i = 0; i < BIDIRECTIONALS; i++)
        if (float_samples[p][i] != 0) begin
          $display("four-state: %s driven unknown in %0d of %0d samples of phase %0d", bidirectional_names[i],
                   float_samples[p][i], samples[p], p);
          bad++;
        end
    end
    for (int i = 0; i < CONTROLS; i++)
      if (unknown_samples[0][i] != 0)
        $display("four-state: %s unknown in %0d of %0d start-up samples (not checked)", control_names[i],
                 unknown_samples[0][i], samples[0]);

    // the run must have made its situation, and every failed condition is listed before the run stops
    if (!replay_done || phase != 3 || samples[1] == 0 || samples[3] == 0) begin
      $display("four-state: FAILED, the run did not reach traffic after a reset that follows traffic (phase %0d)", phase);
      failures++;
    end
    if (sram_writes[1] == 0 || sram_writes[3] == 0) begin
      $display("four-state: FAILED, no SRAM write before or after the reset (%0d and %0d ns)", sram_writes[1],
               sram_writes[3]);
      failures++;
    end
    if (bad != 0) begin
      $display("four-state: FAILED, %0d pins unknown after reset", bad);
      failures++;
    end
    if (failures != 0) $fatal(1);
    $display("four-state: passed, %0d pins known in all %0d samples after reset, %0d of them in traffic after a reset",
             CONTROLS + BIDIRECTIONALS, samples[1] + samples[2] + samples[3], samples[3]);
    $finish;
  endtask
endmodule
