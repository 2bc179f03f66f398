// Bridge top-level testbench
module tb_top;
  import partner_pkg::*;
  timeunit 1ps;
  timeprecision 1ps;

  // Name the management port's own reset. The netlist is flattened and has no such net, and the
  // reset cases that use it are not run on the netlist.
`ifdef NETLIST
  `define PORT_MGMT_RESET dut.mgmt_reset
`else
  `define PORT_MGMT_RESET dut.u_mgmt.mgmt_reset
`endif

  // Transaction model
  import "DPI-C" function int bm_configure(input string scenario, input int seed);
  import "DPI-C" function void bm_tick(input longint time_ps);
  import "DPI-C" function int bm_host_pull(input int link, output bit [95:0] header, output bit [511:0] data);
  import "DPI-C" function int bm_host_push(input int link, input bit [95:0] header, input bit [511:0] data);
  import "DPI-C" function void bm_host_credit(input int link, input int pool, input int total);
  import "DPI-C" function void bm_host_charge(input int link, input int pool);
  import "DPI-C" function void bm_host_restart(input int link);
  import "DPI-C" function int bm_host_replies(input int link);
  import "DPI-C" function int bm_fabric_push(input int port, input bit [95:0] header, input bit [511:0] data);
  import "DPI-C" function int bm_fabric_pull(input int port, output bit [95:0] header, output bit [511:0] data);
  import "DPI-C" function void bm_fabric_credit(input int port, input int pool, input int total);
  import "DPI-C" function void bm_core_reset();
  import "DPI-C" function int bm_done();
  import "DPI-C" function int bm_errors();
  import "DPI-C" function void bm_summary();
  import "DPI-C" function string bm_last_error();
  import "DPI-C" function void bm_fabric_tap(input int port, input bit [95:0] header, input bit [511:0] data,
                                             input int msg_class);
  import "DPI-C" function int bm_host_grant(input int link);
  import "DPI-C" function int bm_fabric_grant(input int port, input int pool);
  import "DPI-C" function int bm_reset_request();
  import "DPI-C" function int bm_finish();
  import "DPI-C" function int bm_counter_bounds(input string name, input int index, output longint low,
                                                output longint high);
  import "DPI-C" function int bm_measurements();
  import "DPI-C" function longint bm_resend_timeout_ps();
  import "DPI-C" function void bm_resend_started(input int port, input int entry);
  import "DPI-C" function int bm_resends(input int port);
  import "DPI-C" function int bm_fabric_count(input int port, input int msg_type);
  import "DPI-C" function int bm_overflow_writes();
  import "DPI-C" function longint bm_response_wait(input int link);
  import "DPI-C" function void bm_response_wait_restart();

  // ---------------------------------------------------------------------------------------------
  // Board
  // ---------------------------------------------------------------------------------------------

  logic ref_clk = 1'b0;
  logic reset_n = 1'b0;

  // links: 0, 1 requester links, 2, 3 fabric links
  wire       rx_clock[4];
  wire [3:0] rx_lanes[4];
  wire       rx_clock_n[4];
  wire [3:0] rx_lanes_n[4];
  wire       tx_clock[4];
  wire [3:0] tx_lanes[4];

  wire [1:0]  sram_clk_out;
  wire [19:0] sram_addr;
  wire [71:0] sram_dq;
  wire [7:0]  sram_bw_n;
  wire        sram_ce_n, sram_we_n, sram_adv_ld_n, sram_oe_n, sram_cke_n, sram_zz;
  wire [7:0]  mgmt_ad;
  wire        mgmt_int_n;
  logic       mgmt_ale = 1'b0;
  logic       mgmt_rd_n = 1'b1;
  logic       mgmt_wr_n = 1'b1;
  logic       mgmt_drive = 1'b0;
  logic [7:0] mgmt_value = 8'h00;

  assign mgmt_ad = mgmt_drive ? mgmt_value : 8'bz;
  wire [3:0]  led_link;
  wire        led_ready;

  bridge_top dut (
    .ref_clk        (ref_clk),
    .reset_n        (reset_n),
    .req0_rx_clk_p  (rx_clock[0]),
    .req0_rx_data_p (rx_lanes[0]),
    .req0_tx_clk_p  (tx_clock[0]),
    .req0_tx_data_p (tx_lanes[0]),
    .req1_rx_clk_p  (rx_clock[1]),
    .req1_rx_data_p (rx_lanes[1]),
    .req1_tx_clk_p  (tx_clock[1]),
    .req1_tx_data_p (tx_lanes[1]),
    .fab0_rx_clk_p  (rx_clock[2]),
    .fab0_rx_data_p (rx_lanes[2]),
    .fab0_tx_clk_p  (tx_clock[2]),
    .fab0_tx_data_p (tx_lanes[2]),
    .fab1_rx_clk_p  (rx_clock[3]),
    .fab1_rx_data_p (rx_lanes[3]),
    .fab1_tx_clk_p  (tx_clock[3]),
    .fab1_tx_data_p (tx_lanes[3]),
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

  // far ends
  link_partner #(.NAME("host0"), .PEER(PEER_BRIDGE_REQUESTER), .FABRIC_GRANTS(0)) host0 (
    .tx_clock_p(rx_clock[0]), .tx_clock_n(rx_clock_n[0]), .tx_lane_p(rx_lanes[0]), .tx_lane_n(rx_lanes_n[0]),
    .rx_clock_p(tx_clock[0]), .rx_lane_p(tx_lanes[0]));
  link_partner #(.NAME("host1"), .PEER(PEER_BRIDGE_REQUESTER), .FABRIC_GRANTS(0)) host1 (
    .tx_clock_p(rx_clock[1]), .tx_clock_n(rx_clock_n[1]), .tx_lane_p(rx_lanes[1]), .tx_lane_n(rx_lanes_n[1]),
    .rx_clock_p(tx_clock[1]), .rx_lane_p(tx_lanes[1]));
  link_partner #(.NAME("fabric0"), .PEER(PEER_BRIDGE_FABRIC), .FABRIC_GRANTS(1)) fabric0 (
    .tx_clock_p(rx_clock[2]), .tx_clock_n(rx_clock_n[2]), .tx_lane_p(rx_lanes[2]), .tx_lane_n(rx_lanes_n[2]),
    .rx_clock_p(tx_clock[2]), .rx_lane_p(tx_lanes[2]));
  link_partner #(.NAME("fabric1"), .PEER(PEER_BRIDGE_FABRIC), .FABRIC_GRANTS(1)) fabric1 (
    .tx_clock_p(rx_clock[3]), .tx_clock_n(rx_clock_n[3]), .tx_lane_p(rx_lanes[3]), .tx_lane_n(rx_lanes_n[3]),
    .rx_clock_p(tx_clock[3]), .rx_lane_p(tx_lanes[3]));

  // Run the reference oscillator 20 ppm fast. The half period is below the time precision, so
  // the edges are placed on an accumulated time.
  initial begin
    real edge_time;
    edge_time = 0.0;
    forever begin
      edge_time += 20000.0 * (1.0 - 20.0e-6);
      #(longint'(edge_time) - longint'($time));
      ref_clk = ~ref_clk;
    end
  end

  // ---------------------------------------------------------------------------------------------
  // Checks
  // ---------------------------------------------------------------------------------------------

  int passed = 0;
  int failed = 0;
  bit pins_checked = 0;

  localparam int FAILURE_LIMIT = 20;
  localparam int STALL_LIMIT_US = 200;

  function automatic void check(input bit condition, input string text);
    if (condition) passed++;
    else begin
      failed++;
      $display("[%0t] FAIL: %s", $time, text);
    end
  endfunction

  // stop early once a run has clearly failed
  initial forever begin
    wait (failed >= FAILURE_LIMIT);
    $display("[%0t] stopping after %0d failed checks", $time, failed);
    void'(bm_finish());
    $display("%0d passed, %0d failed", passed, failed);
    $fatal(1, "bridge testbench failed");
  end

  for (genvar link = 0; link < 4; link++) begin : pins
    link_pin_monitor #(.NAME($sformatf("link %0d pins", link))) monitor (
      .enable(pins_checked), .clock_pin(tx_clock[link]), .lane_pin(tx_lanes[link]));
  end

  // SRAM board: traces with the typical delays of the SRAM timing budget, and two parts. The
  // FPGA's I/O-cell models switch at the clock edge, so each trace from the FPGA adds its clock
  // to pin time.
  localparam int SRAM_OUTPUT_PS = 3000;
  localparam int SRAM_FLIGHT_PS = 750;

  logic [1:0]  sram_part_clk;
  logic [33:0] sram_part_control;
  logic [19:0] sram_part_addr;
  logic [7:0]  sram_part_bw_n;
  logic        sram_part_ce_n, sram_part_we_n, sram_part_adv_ld_n, sram_part_oe_n, sram_part_cke_n, sram_part_zz;
  logic [73:0] sram_fpga_at_part;
  logic [1:0]  sram_fpga_drive_part;
  logic [71:0] sram_fpga_value_part;
  logic [1:0]  sram_part_drive;
  logic [71:0] sram_part_value;
  logic [73:0] sram_part_at_fpga;
  logic [71:0] sram_bus_part;

  transport_delay #(.WIDTH(2)) sram_clock_trace (
    .a(sram_clk_out), .delay_ps(SRAM_OUTPUT_PS + SRAM_FLIGHT_PS), .z(sram_part_clk));
  transport_delay #(.WIDTH(34)) sram_control_trace (
    .a({sram_addr, sram_bw_n, sram_ce_n, sram_we_n, sram_adv_ld_n, sram_oe_n, sram_cke_n, sram_zz}),
    .delay_ps(SRAM_OUTPUT_PS + SRAM_FLIGHT_PS), .z(sram_part_control));
  transport_delay #(.WIDTH(74)) sram_data_trace (
    .a({|(~dut.sram_dq_off[71:36]), |(~dut.sram_dq_off[35:0]), dut.sram_dq_drive}),
    .delay_ps(SRAM_OUTPUT_PS + SRAM_FLIGHT_PS), .z(sram_fpga_at_part));
  transport_delay #(.WIDTH(74)) sram_return_trace (
    .a({sram_part_drive, sram_part_value}), .delay_ps(SRAM_FLIGHT_PS), .z(sram_part_at_fpga));

  assign {sram_part_addr, sram_part_bw_n, sram_part_ce_n, sram_part_we_n, sram_part_adv_ld_n, sram_part_oe_n,
          sram_part_cke_n, sram_part_zz} = sram_part_control;
  assign {sram_fpga_drive_part, sram_fpga_value_part} = sram_fpga_at_part;
  assign sram_bus_part[35:0]  = sram_fpga_drive_part[0] ? sram_fpga_value_part[35:0] : sram_part_value[35:0];
  assign sram_bus_part[71:36] = sram_fpga_drive_part[1] ? sram_fpga_value_part[71:36] : sram_part_value[71:36];
  assign sram_dq[35:0]  = sram_part_at_fpga[72] ? sram_part_at_fpga[35:0] : 36'bz;
  assign sram_dq[71:36] = sram_part_at_fpga[73] ? sram_part_at_fpga[71:36] : 36'bz;

  sram_part #(.NAME("A")) sram_part_a (
    .clk(sram_part_clk[0]), .addr(sram_part_addr), .ce_n(sram_part_ce_n), .we_n(sram_part_we_n),
    .adv_ld_n(sram_part_adv_ld_n), .oe_n(sram_part_oe_n), .cke_n(sram_part_cke_n), .zz(sram_part_zz),
    .bw_n(sram_part_bw_n[3:0]), .dq_in(sram_bus_part[35:0]), .fpga_drive(sram_fpga_drive_part[0]),
    .dq_out(sram_part_value[35:0]), .dq_drive(sram_part_drive[0]));
  sram_part #(.NAME("B")) sram_part_b (
    .clk(sram_part_clk[1]), .addr(sram_part_addr), .ce_n(sram_part_ce_n), .we_n(sram_part_we_n),
    .adv_ld_n(sram_part_adv_ld_n), .oe_n(sram_part_oe_n), .cke_n(sram_part_cke_n), .zz(sram_part_zz),
    .bw_n(sram_part_bw_n[7:4]), .dq_in(sram_bus_part[71:36]), .fpga_drive(sram_fpga_drive_part[1]),
    .dq_out(sram_part_value[71:36]), .dq_drive(sram_part_drive[1]));

  // SRAM write strobes only with chip enable
  int sram_violations = 0;
  assert property (@(posedge dut.sram_clk) disable iff (!led_ready) !sram_we_n |-> !sram_ce_n)
  else sram_violations++;

  // Record the pins for the four-state run of the netlist, which replays the inputs and compares
  // the outputs. A line gives the time in ps, a group and the group's value in hex.
  int pin_record = 0;

  initial begin
    string name;
    if ($value$plusargs("record_pins=%s", name)) begin
      pin_record = $fopen(name, "w");
      if (pin_record == 0) $fatal(1, "cannot open the pin record %s", name);
      $display("recording the pins in %s", name);
    end
  end

  // inputs: reset and reference clock, the four receive links, the management strobes and the
  // testbench's drive of mgmt_ad, and the drive of the SRAM parts at the FPGA's pins
  always @(ref_clk or reset_n) if (pin_record != 0) $fwrite(pin_record, "%0d 0 %h\n", $time, {reset_n, ref_clk});
  for (genvar link = 0; link < 4; link++) begin : record_links
    always @(rx_clock[link] or rx_lanes[link])
      if (pin_record != 0) $fwrite(pin_record, "%0d %0d %h\n", $time, 1 + link, {rx_clock[link], rx_lanes[link]});
    always @(tx_clock[link] or tx_lanes[link])
      if (pin_record != 0) $fwrite(pin_record, "%0d %0d %h\n", $time, 8 + link, {tx_clock[link], tx_lanes[link]});
  end
  always @(mgmt_ale or mgmt_rd_n or mgmt_wr_n or mgmt_drive or mgmt_value)
    if (pin_record != 0)
      $fwrite(pin_record, "%0d 5 %h\n", $time, {mgmt_ale, mgmt_rd_n, mgmt_wr_n, mgmt_drive, mgmt_value});
  always @(sram_part_at_fpga) if (pin_record != 0) $fwrite(pin_record, "%0d 6 %h\n", $time, sram_part_at_fpga);

  // outputs: SRAM address and control, the FPGA's drive of sram_dq, and the status pins
  always @(sram_clk_out or sram_addr or sram_bw_n or sram_ce_n or sram_we_n or sram_adv_ld_n or sram_oe_n or
           sram_cke_n or sram_zz)
    if (pin_record != 0)
      $fwrite(pin_record, "%0d 12 %h\n", $time, {sram_clk_out, sram_addr, sram_bw_n, sram_ce_n, sram_we_n,
                                                  sram_adv_ld_n, sram_oe_n, sram_cke_n, sram_zz});
  always @(dut.sram_dq_off or dut.sram_dq_drive)
    if (pin_record != 0)
      $fwrite(pin_record, "%0d 13 %h\n", $time, {|(~dut.sram_dq_off[71:36]), |(~dut.sram_dq_off[35:0]),
                                                  dut.sram_dq_drive});
  always @(mgmt_int_n or led_link or led_ready)
    if (pin_record != 0) $fwrite(pin_record, "%0d 14 %h\n", $time, {mgmt_int_n, led_link, led_ready});

  // ready LED follows the reset pin
  int ready_violations = 0;
  assert property (@(posedge ref_clk) !reset_n |=> !led_ready)
  else ready_violations++;

  // No queue between the link endpoints and the core moves a frame while the core is in reset.
  int reset_transfer_violations = 0;
  int first_cycle_pops = 0;
  logic core_reset_previous = 1'b1;

`ifndef NETLIST
  for (genvar link = 0; link < 4; link++) begin : queue_checks
    for (genvar queue = 0; queue < 3; queue++) begin : queues
      assert property (@(posedge dut.core_clk)
                       dut.core_reset |-> !(dut.u_core.rxq_valid[link][queue] && dut.u_core.rxq_ready[link][queue]))
      else reset_transfer_violations++;
    end
    assert property (@(posedge dut.core_clk)
                     dut.core_reset |-> !(dut.u_core.txq_valid[link] && dut.u_core.txq_ready[link]))
    else reset_transfer_violations++;
  end

  // Requester links hand the core header lanes and payload queues instead
  for (genvar link = 0; link < 2; link++) begin : lane_checks
    assert property (@(posedge dut.core_clk)
                     dut.core_reset |-> !(|(dut.u_core.lane_valid[link] & dut.u_core.lane_ready[link])))
    else reset_transfer_violations++;
    assert property (@(posedge dut.core_clk)
                     dut.core_reset |-> !(|(dut.u_core.payload_queue_valid[link] &
                                            dut.u_core.payload_queue_ready[link])))
    else reset_transfer_violations++;
  end
`endif

  // count frames waiting at a transmit crossing in the first cycle after a transmit reset
  int first_cycle_transmit = 0;
  logic tx_reset_previous = 1'b1;
`ifndef NETLIST
  always @(posedge dut.tx_clk) begin
    if (tx_reset_previous && !dut.tx_reset)
      for (int link = 0; link < 4; link++)
        case (link)
          0: if (dut.u_core.g_link[0].u_link.cross_frames != 0) first_cycle_transmit++;
          1: if (dut.u_core.g_link[1].u_link.cross_frames != 0) first_cycle_transmit++;
          2: if (dut.u_core.g_link[2].u_link.cross_frames != 0) first_cycle_transmit++;
          default: if (dut.u_core.g_link[3].u_link.cross_frames != 0) first_cycle_transmit++;
        endcase
    tx_reset_previous <= dut.tx_reset;
  end
`endif

  // count receive retrains of each link
  int retrains[4] = '{0, 0, 0, 0};
`ifndef NETLIST
  for (genvar link = 0; link < 4; link++) begin : retrain_counts
    always @(posedge dut.u_core.g_link[link].u_link.retrain) retrains[link]++;
  end
`endif

  // count transfers offered and taken in the first core cycle after a core reset
  int first_cycle_taken = 0;

`ifndef NETLIST
  always @(posedge dut.core_clk) begin
    if (core_reset_previous && !dut.core_reset) begin
      if (|dut.u_core.rxq_valid || |dut.u_core.txq_valid) first_cycle_pops++;
      if (|(dut.u_core.rxq_valid & dut.u_core.rxq_ready)) first_cycle_taken++;
    end
    core_reset_previous <= dut.core_reset;
  end

  // A requester link endpoint holds its lanes and payload queues for two cycles more, on its own
  // copy of the core reset, so their first cycle is the one after that copy ends.
  for (genvar link = 0; link < 2; link++) begin : lane_first_cycle
    logic hold_previous = 1'b1;
    always @(posedge dut.core_clk) begin
      if (hold_previous && !dut.u_core.g_link[link].u_link.core_hold) begin
        if (|dut.u_core.lane_valid[link] || |dut.u_core.payload_queue_valid[link]) first_cycle_pops++;
        if (|(dut.u_core.lane_valid[link] & dut.u_core.lane_ready[link]) ||
            |(dut.u_core.payload_queue_valid[link] & dut.u_core.payload_queue_ready[link]))
          first_cycle_taken++;
      end
      hold_previous <= dut.u_core.g_link[link].u_link.core_hold;
    end
  end
`endif

  // Compare the tracker counters with the range the model expects.
  function automatic void check_counter(input string name, input int index, input longint value);
    longint low;
    longint high;
    if (bm_counter_bounds(name, index, low, high) != 0) begin
      $display("counter %s %0d: %0d, no expectation from the model", name, index, value);
      return;
    end
    check(value >= low && value <= high, $sformatf("counter %s %0d is %0d, expected %0d to %0d", name, index,
                                                   value, low, high));
  endfunction

  // Pin measurements, which only the scenarios that ask for them check
  latency_monitor measure ();

`ifndef NETLIST
  // Order of each port's frames at the fabric transmit pins against the slice's forward order
  for (genvar port = 0; port < 2; port++) begin : order
    logic        rd_decide;
    logic        rd_valid;
    logic        rd_ready;
    logic [1:0]  rd_kind;
    logic [5:0]  rd_requester;
    logic [15:0] rd_seq;
    logic [39:0] rd_line;
    assign rd_decide    = dut.u_core.g_port[port].u_slice.rd_decide;
    assign rd_valid     = dut.u_core.g_port[port].u_slice.rd_valid;
    assign rd_ready     = dut.u_core.g_port[port].u_slice.rd_ready;
    assign rd_kind      = dut.u_core.g_port[port].u_slice.rd_kind;
    assign rd_requester = dut.u_core.g_port[port].u_slice.rd_requester;
    assign rd_seq       = dut.u_core.g_port[port].u_slice.rd_seq;
    assign rd_line      = dut.u_core.g_port[port].u_slice.rd_line;
    order_monitor #(.PORT(port)) monitor (
      .clk           (dut.core_clk),
      .reset         (dut.core_reset),
      .enable        (1'b1),
      .fwd_valid     (dut.u_core.g_port[port].u_slice.fwd_valid),
      .fwd_ready     (dut.u_core.g_port[port].u_slice.fwd_ready),
      .fwd_kind      (dut.u_core.g_port[port].u_slice.fwd_kind),
      .fwd_requester (dut.u_core.g_port[port].u_slice.fwd_requester),
      .fwd_seq       (dut.u_core.g_port[port].u_slice.fwd_seq),
      .fwd_line      (dut.u_core.g_port[port].u_slice.fwd_line),
      .fwd_released  (dut.u_core.g_port[port].u_slice.fwd_released),
      .rd_decide     (rd_decide),
      .rd_valid      (rd_valid),
      .rd_ready      (rd_ready),
      .rd_kind       (rd_kind),
      .rd_requester  (rd_requester),
      .rd_seq        (rd_seq),
      .rd_line       (rd_line)
    );
  end
`endif

  int measurements = 0;

  function automatic void collect_stamps();
    header_t header;
    real time_ps;
    int word;
    while (host0.pop_sent_stamp(header, time_ps)) measure.request_sent(0, header, time_ps);
    while (host1.pop_sent_stamp(header, time_ps)) measure.request_sent(1, header, time_ps);
    while (fabric0.pop_received_stamp(header, time_ps)) begin
      if (measurements != 0) measure.request_departed(0, header, time_ps);
`ifndef NETLIST
      order[0].monitor.departed(header);
`endif
    end
    while (fabric1.pop_received_stamp(header, time_ps)) begin
      if (measurements != 0) measure.request_departed(1, header, time_ps);
`ifndef NETLIST
      order[1].monitor.departed(header);
`endif
    end
    while (host0.pop_received_stamp(header, time_ps)) measure.response_received(0, header, time_ps);
    while (host1.pop_received_stamp(header, time_ps)) measure.response_received(1, header, time_ps);
    while (fabric0.pop_sent_stamp(header, time_ps)) measure.ack_sent(0, header, time_ps);
    while (fabric1.pop_sent_stamp(header, time_ps)) measure.ack_sent(1, header, time_ps);
    while (host0.pop_credit_stamp(word, time_ps)) measure.credit_seen(0, word, time_ps);
    while (host1.pop_credit_stamp(word, time_ps)) measure.credit_seen(1, word, time_ps);
  endfunction

`ifndef NETLIST
  // Time each acknowledgment tag into its tracker slice.
  for (genvar port = 0; port < 2; port++) begin : ack_times
    always @(posedge dut.core_clk) begin
      if (measurements != 0 && dut.u_core.g_port[port].ack_valid && dut.u_core.g_port[port].ack_ready) begin
        collect_stamps();
        measure.ack_taken(port, dut.u_core.g_port[port].ack_tag, $realtime);
      end
    end
  end

  // Report each acknowledgment that its slice has finished: dropped as stale by the entry check,
  // or detached at C5 together with the release examination that it starts.
  for (genvar port = 0; port < 2; port++) begin : ack_settles
    logic        examining = 1'b0;
    logic [11:0] examined_entry;
    always @(posedge dut.core_clk) begin
      if (dut.core_reset) begin
        examining <= 1'b0;
        measure.slices_reset();
      end else if (measurements != 0) begin
        if (dut.u_core.g_port[port].u_slice.ack_stale)
          measure.ack_settled(port, dut.u_core.g_port[port].u_slice.ack_tag_held[11:0], $realtime);
        if (dut.u_core.g_port[port].u_slice.op_ack) begin
          if (dut.u_core.g_port[port].u_slice.engine_start) begin
            examining <= 1'b1;
            examined_entry <= dut.u_core.g_port[port].u_slice.commit[5].operation.entry;
          end else begin
            measure.ack_settled(port, dut.u_core.g_port[port].u_slice.commit[5].operation.entry, $realtime);
          end
        end
        if (examining && !dut.u_core.g_port[port].u_slice.engine_active) begin
          examining <= 1'b0;
          measure.ack_settled(port, examined_entry, $realtime);
        end
      end
    end
  end

  // Time each read and flush through the core: its header read out of the receive queue, taken by
  // the slice, forwarded, and whole in the transmit crossing.
  for (genvar link = 0; link < 2; link++) begin : read_steps
    for (genvar queue = 0; queue < 2; queue++) begin : queues
      logic [31:0] first_word;
      bit          in_message = 0;
      always @(posedge dut.core_clk) begin
        if (measurements != 0 && dut.u_core.rxq_valid[link][queue] && dut.u_core.rxq_ready[link][queue]) begin
          if (!in_message) first_word = dut.u_core.rxq_data[link][queue];
          in_message = !dut.u_core.rxq_last[link][queue];
          if (!in_message && first_word[3:0] inside {4'(TYPE_READ), 4'(TYPE_FLUSH)}) begin
            collect_stamps();
            measure.request_step(1, first_word[13:8], first_word[31:16], $realtime);
          end
        end
      end
    end
  end

  for (genvar port = 0; port < 2; port++) begin : slice_steps
    logic [31:0] first_word;
    bit          in_message = 0;
    always @(posedge dut.core_clk) begin
      if (measurements != 0) begin
        if (dut.u_core.g_port[port].req_valid && dut.u_core.g_port[port].req_ready &&
            dut.u_core.g_port[port].req_kind != 2'd2)
          measure.request_step(2, dut.u_core.g_port[port].req_requester, dut.u_core.g_port[port].req_seq, $realtime);
        if (dut.u_core.g_port[port].fwd_valid && dut.u_core.g_port[port].fwd_ready &&
            dut.u_core.g_port[port].fwd_kind != 2'd2)
          measure.request_step(3, dut.u_core.g_port[port].fwd_requester, dut.u_core.g_port[port].fwd_seq, $realtime);
        if (order[port].rd_valid && order[port].rd_ready)
          measure.request_step(3, order[port].rd_requester, order[port].rd_seq, $realtime);
        if (dut.u_core.txq_valid[2 + port] && dut.u_core.txq_ready[2 + port]) begin
          if (!in_message) first_word = dut.u_core.txq_data[2 + port];
          in_message = !dut.u_core.txq_last[2 + port];
          if (!in_message && first_word[3:0] inside {4'(TYPE_READ), 4'(TYPE_FLUSH)})
            measure.request_step(4, first_word[13:8], first_word[31:16], $realtime);
        end
      end
    end
  end

  // Keep the time of the last cycle in which a slice was still clearing its tables.
  always @(posedge dut.core_clk)
    if (dut.u_core.g_port[0].u_slice.init_active || dut.u_core.g_port[1].u_slice.init_active)
      measure.tables_ready = $realtime;
`endif

  // ---------------------------------------------------------------------------------------------
  // Management bus
  // ---------------------------------------------------------------------------------------------

  // Each access keeps about twice the minimum times of the bus table, since the strobes are
  // asynchronous to mgmt_clk.
  task automatic mgmt_address(input bit [7:0] address);
    mgmt_value = address;
    mgmt_drive = 1'b1;
    #(10_000);
    mgmt_ale = 1'b1;
    #(80_000);
    mgmt_ale = 1'b0;
    #(10_000);
    mgmt_drive = 1'b0;
    #(190_000);
  endtask

  task automatic mgmt_write(input bit [7:0] address, input bit [7:0] value);
    mgmt_address(address);
    mgmt_value = value;
    mgmt_drive = 1'b1;
    #(10_000);
    mgmt_wr_n = 1'b0;
    #(80_000);
    mgmt_wr_n = 1'b1;
    #(10_000);
    mgmt_drive = 1'b0;
    #(200_000);
  endtask

  // Sample the data 90 ns after the read strobe falls, later than the 75 ns of the bus table
  task automatic mgmt_read(input bit [7:0] address, output bit [7:0] value);
    mgmt_address(address);
    mgmt_rd_n = 1'b0;
    #(90_000);
    value = mgmt_ad;
    #(110_000);
    mgmt_rd_n = 1'b1;
    #(200_000);
  endtask

  task automatic mgmt_check(input bit [7:0] address, input bit [7:0] expected, input string name);
    bit [7:0] value;
    mgmt_read(address, value);
    check(value == expected, $sformatf("management register %s reads 0x%02h, expected 0x%02h", name, value,
                                       expected));
  endtask

  // Identification and scratch registers, and the epoch after the whole-bridge reset
  task automatic mgmt_register_test();
    $display("[%0t] management bus: identification, scratch and epoch", $time);
    mgmt_check(8'h00, 8'h46, "ID0");
    mgmt_check(8'h01, 8'h42, "ID1");
    mgmt_write(8'h04, 8'h5A);
    mgmt_check(8'h04, 8'h5A, "SCRATCH");
    mgmt_write(8'h04, 8'hA3);
    mgmt_check(8'h04, 8'hA3, "SCRATCH");
    mgmt_check(8'h05, 8'h00, "EPOCH");
    mgmt_check(8'h06, 8'h01, "RESET_CAUSE after the reset pin");
  endtask

  // Program the resend timeout the scenario asks for, when it is not the reset value
  localparam int RESEND_TIMEOUT_RESET_US = 1000;

  task automatic mgmt_resend_timeout();
    int timeout;
    timeout = int'(bm_resend_timeout_ps() / 64'd1_000_000);
    if (timeout == RESEND_TIMEOUT_RESET_US) return;
    $display("[%0t] management bus: resend timeout %0d us", $time, timeout);
    mgmt_write(8'h10, timeout[7:0]);
    mgmt_write(8'h11, timeout[15:8]);
    mgmt_check(8'h10, timeout[7:0], "RESEND_TIMEOUT_LO");
    mgmt_check(8'h11, timeout[15:8], "RESEND_TIMEOUT_HI");
  endtask

  // Read one counter of the last snapshot
  task automatic mgmt_counter(input bit [7:0] index, output longint count, input int bytes = 4);
    bit [7:0]  value;
    bit [31:0] word;
    word = '0;
    mgmt_write(8'h19, index);
    for (int b = 0; b < bytes; b++) begin
      mgmt_read(8'h1A + 8'(b), value);
      word[8*b +: 8] = value;
    end
    count = longint'(word);
  endtask

  // Compare a core counter of the last snapshot with the slice's own count
  task automatic mgmt_counter_check(input bit [7:0] index, input longint expected, input string name);
    longint count;
    mgmt_counter(index, count);
    check(count == expected, $sformatf("snapshot of counter 0x%02h (%s) is %0d, expected %0d", index, name, count,
                                       expected));
  endtask

`ifndef NETLIST
  // Record what each domain's counters held in the cycle of its snapshot copy, taken from the
  // units themselves, and the stall queue's transfers counted here
  longint captured [int];
  int     extra_snapshots = 0;
  longint stall_transfers [2][3];

  for (genvar port = 0; port < 2; port++) begin : stall_count
    always @(posedge dut.core_clk) begin
      if (dut.core_bridge_reset) begin
        for (int i = 0; i < 3; i++) stall_transfers[port][i] = 0;
      end else begin
        if (dut.u_core.g_port[port].stall_valid && dut.u_core.g_port[port].stall_ready) stall_transfers[port][0]++;
        if (dut.u_core.g_port[port].head_pop) stall_transfers[port][1]++;
        if (dut.u_core.g_port[port].req_valid && !dut.u_core.g_port[port].req_ready &&
            (dut.u_core.g_port[port].stall_free_count < 8'd3 || dut.u_core.overflow_full[port]))
          stall_transfers[port][2]++;
      end
    end
  end

  always @(posedge dut.core_clk) begin
    if (dut.u_core.u_monitor.u_snapshot.copy) begin
      for (int n = 0; n < 2; n++) begin
        for (int i = 0; i < 8; i++) captured[8'h80 + 16 * n + i] = dut.u_core.classifier_counters[n][i];
        for (int i = 0; i < 4; i++) captured[8'hA0 + 16 * n + i] = dut.u_core.frontier_counters[n][i];
        for (int i = 0; i < 8; i++) captured[8'hC0 + 16 * n + i] = dut.u_core.slice_counters[n][i];
        for (int i = 0; i < 4; i++) captured[8'hE8 + 4 * n + i] = dut.u_core.retention_counters[n][i];
        captured[8'hE4 + n] = dut.u_core.retention_bad_payload[n];
        captured[8'hE6 + n] = dut.u_core.slice_long_probes[n];
        captured[8'hC8 + 16 * n] = stall_transfers[n][0];
        captured[8'hC9 + 16 * n] = stall_transfers[n][1];
        captured[8'hCB + 16 * n] = stall_transfers[n][2];
        for (int i = 0; i < 4; i++) captured[8'hCC + 16 * n + i] = dut.u_core.transmit_counters[n][i];
        captured[8'hCA + 16 * n] = dut.u_core.transmit_counters[n][4];
      end
      for (int k = 0; k < 4; k++) for (int i = 0; i < 2; i++) captured[8'h1C + 32 * k + i] = dut.u_core.link_core_counters[k][i];
    end
  end

  for (genvar link = 0; link < 4; link++) begin : receive_capture
    always @(posedge dut.rx_clk[link]) begin
      if (dut.link_io[link].u_receive_monitor.u_snapshot.copy)
        for (int i = 0; i < 15; i++) captured[32 * link + i] = dut.link_rx_counters[link][i];
    end
  end

  always @(posedge dut.tx_clk) begin
    if (dut.u_transmit_monitor.u_snapshot.copy)
      for (int k = 0; k < 4; k++) for (int i = 0; i < 10; i++) captured[32 * k + 16 + i] = dut.link_tx_counters[k][i];
  end

  always @(posedge dut.sram_clk) begin
    if (dut.u_sram_snapshot.copy) for (int i = 0; i < 4; i++) captured[8'hE0 + i] = dut.sram_counters[i];
  end

  // Compare every listed counter of the snapshot with its source. Indices that are not listed
  // must read 0.
  task automatic mgmt_check_every_counter();
    bit [7:0]  value;
    bit [31:0] count;
    int        wrong;
    int        listed;
    int        frames_to_bridge [4];
    int        frames_from_bridge [4];
    wrong  = 0;
    listed = 0;
    captured[8'hF0] = 1 + extra_snapshots;
    for (int index = 0; index < 256; index++) begin
      mgmt_write(8'h19, 8'(index));
      for (int b = 0; b < 4; b++) begin
        mgmt_read(8'h1A + 8'(b), value);
        count[8*b +: 8] = value;
      end
      if (captured.exists(index)) listed++;
      if (longint'(count) != (captured.exists(index) ? captured[index] & 64'hFFFF_FFFF : 0)) begin
        wrong++;
        $display("[%0t] counter 0x%02h reads %0d, its source held %0d", $time, index, count,
                 captured.exists(index) ? captured[index] : 0);
      end
    end
    $display("[%0t] snapshot: %0d frames committed on link 0, classifier 0 %0d reads and %0d writes, %0d and %0d WRITEs retained",
             $time, captured[8'h00], captured[8'h80], captured[8'h82], captured[8'hE8], captured[8'hEC]);
    check(listed == 4 * 15 + 4 * 10 + 4 * 2 + 76 - 8 + 4 + 1 && wrong == 0,
          $sformatf("every counter index reads its source (%0d listed, %0d wrong)", listed, wrong));
    // Expect counts on each link that carried frames both ways in this run
    frames_to_bridge   = '{host0.count_frames_sent, host1.count_frames_sent, fabric0.count_frames_sent, fabric1.count_frames_sent};
    frames_from_bridge = '{host0.count_frames_committed, host1.count_frames_committed, fabric0.count_frames_committed,
                           fabric1.count_frames_committed};
    for (int k = 0; k < 4; k++) begin
      check((captured[32 * k] > 0) == (frames_to_bridge[k] > 0) && (captured[32 * k + 16] > 0) == (frames_from_bridge[k] > 0),
            $sformatf("link %0d counts frames committed (%0d) and sent (%0d), %0d and %0d at its partner", k,
                      captured[32 * k], captured[32 * k + 16], frames_to_bridge[k], frames_from_bridge[k]));
    end
  endtask

  // A core reset clears the retention counters and the bad payload counts, and no other counter
  longint before_core_reset [256];
  bit     core_reset_last = 1'b0;

  always @(posedge dut.core_clk) begin
    if (!dut.core_bridge_reset && dut.core_reset && !core_reset_last) begin
      $display("[%0t] core reset started: %0d and %0d WRITEs retained, %0d and %0d WRITEs classified", $time,
               dut.u_core.retention_counters[0][0], dut.u_core.retention_counters[1][0],
               dut.u_core.classifier_counters[0][2], dut.u_core.classifier_counters[1][2]);
      for (int n = 0; n < 2; n++) for (int i = 0; i < 8; i++) before_core_reset[8'h80 + 16 * n + i] = dut.u_core.classifier_counters[n][i];
      for (int n = 0; n < 2; n++) for (int i = 0; i < 7; i++) before_core_reset[8'hC0 + 16 * n + i] = dut.u_core.slice_counters[n][i];
    end
    if (!dut.core_bridge_reset && !dut.core_reset && core_reset_last) begin
      int kept;
      kept = 0;
      for (int n = 0; n < 2; n++) for (int i = 0; i < 8; i++) kept += dut.u_core.classifier_counters[n][i] >= before_core_reset[8'h80 + 16 * n + i];
      for (int n = 0; n < 2; n++) for (int i = 0; i < 7; i++) kept += dut.u_core.slice_counters[n][i] >= before_core_reset[8'hC0 + 16 * n + i];
      $display("[%0t] core reset ended: retention counters of port 0 at %0d, %0d, %0d and %0d, %0d of 30 unit counters kept",
               $time, dut.u_core.retention_counters[0][0], dut.u_core.retention_counters[0][1],
               dut.u_core.retention_counters[0][2], dut.u_core.retention_counters[0][3], kept);
      check(dut.u_core.retention_counters == '0 && dut.u_core.retention_bad_payload == '0 &&
            dut.u_core.transmit_counters == '0,
            "retention, bad payload and port transmit counters cleared by the core reset");
      check(kept == 30, $sformatf("classifier and slice counters kept through the core reset (%0d of 30)", kept));
    end
    core_reset_last = dut.core_reset;
  end
`endif

  task automatic mgmt_snapshot_test();
    bit [7:0] busy;
    $display("[%0t] management bus: counter snapshot", $time);
    mgmt_write(8'h18, 8'h01);
    busy = 8'h01;
    for (int poll = 0; poll < 100 && busy[0]; poll++) mgmt_read(8'h18, busy);
    check(!busy[0], "counter snapshot done");
    mgmt_check(8'h1E, 8'h00, "SNAPSHOT_MISSING");
    mgmt_check(8'h09, 8'h80, "RESET_STATUS: core ready, no domain in reset");
    mgmt_check(8'h0B, 8'h01, "CORE_STATUS: core ready, nothing full");
    for (int link = 0; link < 4; link++)
      mgmt_check(8'h30 + 8'(link), 8'h03, $sformatf("LINK_STATUS%0d: clock present, aligned, no replay or wait", link));
`ifndef NETLIST
    mgmt_check_every_counter();
    mgmt_counter_check(8'hC0, longint'(dut.u_core.g_port[0].u_slice.count_lookups), "slice 0 lookups");
    mgmt_counter_check(8'hD1, longint'(dut.u_core.g_port[1].u_slice.count_inserts), "slice 1 inserts");
    mgmt_counter_check(8'h82, longint'(dut.u_core.g_requester[0].u_classifier.count_writes), "classifier 0 writes");
    mgmt_receive_reset_test();
`endif
  endtask

`ifndef NETLIST
  // Hold the receive domain of link 0 in reset through RESET_CTRL once the traffic is over. The
  // link retrains for as long as the bit is set, comes up again and keeps its counters.
  task automatic mgmt_receive_reset_test();
    bit [7:0] busy;
    bit [7:0] value;
    bit [31:0] count;
    longint   deadline;
    longint   retrains_before;
    retrains_before = captured[8'h0A];
    $display("[%0t] management bus: receive reset of link 0", $time);
    mgmt_write(8'h08, 8'h08);
    mgmt_check(8'h09, 8'h88, "RESET_STATUS: receive domain of link 0 in reset");
    check(dut.u_core.g_link[0].u_link.rx_retrain, "link 0 retrains while RESET_CTRL bit 3 is set");
    #(2_000_000);
    check(dut.u_core.g_link[0].u_link.rx_retrain && !dut.link_up[0], "link 0 still retraining 2 us later");
    mgmt_write(8'h08, 8'h00);
    deadline = $realtime + 100.0e6;
    while (!dut.link_up[0] && $realtime < deadline) #(100_000);
    check(dut.link_up[0], "link 0 up again after its receive reset");
    mgmt_check(8'h09, 8'h80, "RESET_STATUS: no domain in reset after the receive reset");
    mgmt_write(8'h18, 8'h01);
    busy = 8'h01;
    for (int poll = 0; poll < 100 && busy[0]; poll++) mgmt_read(8'h18, busy);
    mgmt_write(8'h19, 8'h0A);
    for (int b = 0; b < 4; b++) begin
      mgmt_read(8'h1A + 8'(b), value);
      count[8*b +: 8] = value;
    end
    check(longint'(count) == retrains_before + 1 && longint'(count) == captured[8'h0A],
          $sformatf("the receive reset counted as one retrain of link 0 (%0d, %0d before)", count, retrains_before));

    // The link sends a NAK after its retrain and waits for a frame, and host 0 has none to send
    mgmt_check(8'h30, 8'h23, "LINK_STATUS0: waiting after the NAK of the retrain");
    send_header(0, dropped_request_header(0, TYPE_FLUSH_DONE, 1, 0));
    #(5_000_000);
    mgmt_check(8'h30, 8'h03, "LINK_STATUS0: no wait once a frame of host 0 arrives");
  endtask
`endif

  // ---------------------------------------------------------------------------------------------
  // Domain resets
  // ---------------------------------------------------------------------------------------------

  // Report whether a header lane of a requester link holds an entry for the core
  function automatic bit lane_loaded();
`ifndef NETLIST
    return dut.u_core.g_link[0].u_link.requester_lanes.lanes[0].lane.loaded ||
           dut.u_core.g_link[0].u_link.requester_lanes.lanes[1].lane.loaded ||
           dut.u_core.g_link[0].u_link.requester_lanes.lanes[2].lane.loaded ||
           dut.u_core.g_link[1].u_link.requester_lanes.lanes[0].lane.loaded ||
           dut.u_core.g_link[1].u_link.requester_lanes.lanes[1].lane.loaded ||
           dut.u_core.g_link[1].u_link.requester_lanes.lanes[2].lane.loaded;
`else
    return 1'b0;
`endif
  endfunction

  // Each reset is forced on the synchronized reset net of its domain, asserted between clock
  // edges and released just after a rising edge, as its synchronizer would.
  // The core reset lasts until a frame waits at a receive queue, or 2,000 cycles more, so that
  // its first cycle after the reset has a transfer to take. It is forced on the synchronized
  // request instead, because the core's reset registers are copies that follow the request a
  // cycle later, and the model hears of it once the copies have asserted.
  task automatic reset_core(input int cycles);
    int extra;
    $display("[%0t] core reset for %0d cycles or more", $time, cycles);
    @(negedge dut.core_clk);
    force dut.core_reset_request = 1'b1;
    @(posedge dut.core_clk);
    #1;
    bm_core_reset();
    repeat (cycles - 1) @(posedge dut.core_clk);
    extra = 0;
`ifndef NETLIST
    while (!(|dut.u_core.rxq_valid) && !lane_loaded() && extra < 2000) begin
      @(posedge dut.core_clk);
      extra++;
    end
`endif
    #1;
    release dut.core_reset_request;
    $display("[%0t] core reset released after %0d more cycles", $time, extra);
  endtask

  task automatic reset_transmit(input int cycles);
    $display("[%0t] transmit reset for %0d cycles", $time, cycles);
    @(negedge dut.tx_clk);
    force dut.tx_reset = 1'b1;
    repeat (cycles) @(posedge dut.tx_clk);
    #1;
    release dut.tx_reset;
    $display("[%0t] transmit reset released", $time);
  endtask

  // ---------------------------------------------------------------------------------------------
  // Message exchange with the model
  // ---------------------------------------------------------------------------------------------

  int messages_to_bridge = 0;
  int messages_from_bridge = 0;
  int messages_tapped = 0;
  bit traffic = 0;
  bit exchange_paused = 0;
  bit model_reset_request = 0;
  bit write_credit_held = 0;
  bit host_credit_held = 0;
  real pull_spacing_ns[2] = '{0.0, 0.0};
  real next_pull[2] = '{0.0, 0.0};

  // Count core resets after the start, each of which restarts the pools that the bridge grants
  int core_resets_seen = 0;

  always @(posedge dut.core_reset) if (traffic) core_resets_seen++;

  // The far ends grant what the model's host and fabric nodes can take.
  function automatic void set_grants();
    if (!host_credit_held) host0.set_grant(0, bm_host_grant(0));
    host1.set_grant(0, bm_host_grant(1));
    fabric0.set_grant(0, bm_fabric_grant(0, 0));
    if (!write_credit_held) fabric0.set_grant(1, bm_fabric_grant(0, 1));
    fabric1.set_grant(0, bm_fabric_grant(1, 0));
    fabric1.set_grant(1, bm_fabric_grant(1, 1));
  endfunction

  function automatic void exchange();
    bit [95:0] header;
    bit [511:0] data;
    header_t received_header;
    payload_t received_payload;
    int pool;
    int total;

    bm_tick(longint'($time));
    set_grants();
    follow_host_restart();
    if (bm_reset_request() != 0) model_reset_request = 1;
    collect_stamps();

    // requester links, each at most one request a pull spacing
    while (host0.can_queue() && $realtime >= next_pull[0] && bm_host_pull(0, header, data) != 0) begin
      host0.send_message(header, data);
      messages_to_bridge++;
      next_pull[0] = $realtime + pull_spacing_ns[0] * 1000.0;
    end
    while (host1.can_queue() && $realtime >= next_pull[1] && bm_host_pull(1, header, data) != 0) begin
      host1.send_message(header, data);
      messages_to_bridge++;
      next_pull[1] = $realtime + pull_spacing_ns[1] * 1000.0;
    end
    while (host0.pop_message(received_header, received_payload)) deliver(0, 0, received_header, received_payload);
    while (host1.pop_message(received_header, received_payload)) deliver(0, 1, received_header, received_payload);
    while (host0.pop_credit(pool, total)) bm_host_credit(0, pool, total);
    while (host1.pop_credit(pool, total)) bm_host_credit(1, pool, total);
    send_own_requests();

    // fabric links
    while (fabric0.can_queue() && bm_fabric_pull(0, header, data) != 0) begin
      fabric0.send_message(header, data);
      messages_to_bridge++;
    end
    while (fabric1.can_queue() && bm_fabric_pull(1, header, data) != 0) begin
      fabric1.send_message(header, data);
      messages_to_bridge++;
    end
    while (fabric0.pop_message(received_header, received_payload)) deliver(1, 0, received_header, received_payload);
    while (fabric1.pop_message(received_header, received_payload)) deliver(1, 1, received_header, received_payload);
    while (fabric0.pop_credit(pool, total)) bm_fabric_credit(0, pool, total);
    while (fabric1.pop_credit(pool, total)) bm_fabric_credit(1, pool, total);
  endfunction

  function automatic void deliver(input bit fabric, input int index, input header_t header, input payload_t payload);
    int mismatch;
    messages_from_bridge++;
    if (fabric) mismatch = bm_fabric_push(index, header, payload);
    else mismatch = bm_host_push(index, header, payload);
    check(mismatch == 0, $sformatf("%s %0d: %s from the bridge: %s", fabric ? "fabric" : "host", index,
                                   type_name(message_type(header)), mismatch == 0 ? "" : bm_last_error()));
  endfunction

  initial begin
    wait (traffic);
    forever begin
      #(10000);
      if (!exchange_paused) exchange();
    end
  end

  // apply the core resets the model asks for
  initial forever begin
    wait (model_reset_request);
    model_reset_request = 0;
    reset_core(50);
  end

`ifndef NETLIST
  // Tap each message entering a fabric link's transmit stream in the core, with its class.
  for (genvar port = 0; port < 2; port++) begin : taps
    logic [31:0] words[$];
    int          word_class;

    always @(posedge dut.core_clk) begin
      if (dut.core_reset) begin
        words.delete();
      end else if (traffic && dut.u_core.txq_valid[2 + port] && dut.u_core.txq_ready[2 + port]) begin
        bit [95:0] header;
        bit [511:0] data;
        if (words.size() == 0) word_class = int'(dut.u_core.txq_class[2 + port]);
        words.push_back(dut.u_core.txq_data[2 + port]);
        if (dut.u_core.txq_last[2 + port]) begin
          header = '0;
          data = '0;
          for (int w = 0; w < words.size() && w < 19; w++) begin
            if (w < 3) header[32*w +: 32] = words[w];
            else data[32*(w - 3) +: 32] = words[w];
          end
          bm_tick(longint'($time));
          bm_fabric_tap(port, header, data, word_class);
          messages_tapped++;
          words.delete();
        end
      end
    end

    // New reads and flushes enter the fabric link's read crossing instead, and every entry taken
    // there leaves, a core reset or not
    always @(posedge dut.core_clk) begin
      if (traffic && dut.u_core.read_valid[2 + port] && dut.u_core.read_ready[2 + port]) begin
        bm_tick(longint'($time));
        bm_fabric_tap(port, dut.u_core.read_header[2 + port], '0, int'(bridge_pkg::CLASS_NEW));
        messages_tapped++;
      end
    end
  end
`endif

  // Report each resend read-back to the fabric model. Only a resend reads the SRAM, and its burst
  // starts at word 0 of the entry's slot, address {port, entry, word}.
  int resend_reads = 0;
  always @(posedge sram_clk_out[0]) begin
    if (traffic && led_ready && !sram_ce_n && sram_we_n && !sram_adv_ld_n && sram_addr[3:0] == 4'd0) begin
      bm_tick(longint'($time));
      bm_resend_started(int'(sram_addr[16]), int'(sram_addr[15:4]));
      resend_reads++;
    end
  end

  // ---------------------------------------------------------------------------------------------
  // Requests that a requester link drops, and the link status while errors are corrected
  // ---------------------------------------------------------------------------------------------

  // Header of a request that the bridge drops at its commit: a requester of the other link, or a
  // type that the link does not carry, which takes no credit. The mark is the current epoch.
  function automatic header_t dropped_request_header(input int link, input int kind, input int port, input int number);
    header_t header;
    header        = '0;
    header[3:0]   = 4'(kind);
`ifndef NETLIST
    header[5:4]   = dut.u_core.epoch;
`endif
    header[13:8]  = {link == 0 ? 1'b1 : 1'b0, 5'(number)};
    header[31:16] = 16'hD000 + 16'(number);
    header[71:32] = {32'hD0D0_0000 + 32'(number), 8'h00};
    if (port_of_line(header[71:32]) != port) header[32] = ~header[32];
    return header;
  endfunction

  function automatic void send_header(input int link, input header_t header);
    payload_t payload;
    for (int b = 0; b < 64; b++) payload[8*b +: 8] = 8'(b + int'(header[31:16]));
    if (link == 0) host0.send_message(header, payload);
    else host1.send_message(header, payload);
  endfunction

  int dropped_requests_sent = 0;

  // Requests of the testbench's own, by link: kind, port and number
  int own_kinds [2][$];
  int own_ports [2][$];

  // A host sends requests only once it has EPOCH, and so do these, after its first requests
  task automatic send_dropped_requests();
    wait (messages_to_bridge >= 20);
    $display("[%0t] both hosts send requests of the other link's requesters, and a type that they do not carry",
             $time);
    for (int link = 0; link < 2; link++) begin
      own_kinds[link] = '{TYPE_READ, TYPE_FLUSH, TYPE_WRITE, TYPE_WRITE, TYPE_FENCE, TYPE_FRONTIER_SET, TYPE_FLUSH_DONE};
      own_ports[link] = '{0, 1, 0, 1, 0, 1, 0};
    end
  endtask

  // Credit of a pool that a host has left beyond what its queued messages will take
  function automatic int spare_credit(input int link, input int pool);
    int spare;
    if (link == 0) begin
      spare = credit_available(host0.bridge_total[pool], host0.consumed[pool]);
      foreach (host0.send_headers[i]) spare -= (pools_of(PEER_BRIDGE_REQUESTER, host0.send_headers[i]) >> pool) & 1;
    end else begin
      spare = credit_available(host1.bridge_total[pool], host1.consumed[pool]);
      foreach (host1.send_headers[i]) spare -= (pools_of(PEER_BRIDGE_REQUESTER, host1.send_headers[i]) >> pool) & 1;
    end
    return spare;
  endfunction

  // Queue the next request of each link once its host has the credit for it, and charge the
  // model's host with it, because the model does not know it. The model has just taken the same
  // totals, so its view of the pools agrees with the host's.
  function automatic void send_own_requests();
    for (int link = 0; link < 2; link++) begin
      header_t     header;
      int unsigned pools;
      bit          room;
      if (own_kinds[link].size() == 0) continue;
      header = dropped_request_header(link, own_kinds[link][0], own_ports[link][0], 7 - own_kinds[link].size() + 1);
      pools  = pools_of(PEER_BRIDGE_REQUESTER, header);
      room   = 1;
      for (int pool = 0; pool < 9; pool++) if (pools[pool] && spare_credit(link, pool) < 1) room = 0;
      if (!room) continue;
      send_header(link, header);
      for (int pool = 0; pool < 9; pool++) if (pools[pool]) bm_host_charge(link, pool);
      void'(own_kinds[link].pop_front());
      void'(own_ports[link].pop_front());
      dropped_requests_sent++;
    end
  endfunction

  // Poll LINK_STATUS while errors are injected and traffic runs. Host 0 first withholds pool 0 for
  // 30 us, so that frames wait for its credit. Host 0 and fabric 1 then hold each replay for 5 us
  // after a NAK of the bridge, while links 0 and 3 are polled alone, so that the bridge's wait after
  // its NAK spans several polls. Host 1 and fabric 0 then withhold their ACKs and NAKs for 70 us,
  // longer than the bridge's replay timeout, so that the bridge replays every frame it has
  // outstanding on requester link 1 and fabric link 0, and only those two links are polled then.
  localparam int  REPLAY_DELAY_NS      = 5000;
  localparam real DELAY_PHASE_LIMIT_US = 40.0;

  bit [7:0] link_status_seen [4] = '{8'h00, 8'h00, 8'h00, 8'h00};
  bit [7:0] link_status_phase [4];
  bit [7:0] link_status_delayed [4] = '{8'h00, 8'h00, 8'h00, 8'h00};
  int       link_status_polls = 0;
  int       phase_wait_polls [4];

  // Link counters over a phase: receive +2 NAKs requested, transmit +6 NAKs sent and receive +1 CRC
  // errors of links 0 and 3 while replays are held, transmit +1 frames replayed, +2 NAKs received
  // and +3 replay timeouts of links 1 and 2 while ACKs are held. A count of -1 was never measured.
  localparam bit [7:0] DELAY_COUNTERS [3] = '{8'h02, 8'h16, 8'h01};
  localparam bit [7:0] HOLD_COUNTERS [3]  = '{8'h11, 8'h12, 8'h13};
  int delay_counts [2][3] = '{'{-1, -1, -1}, '{-1, -1, -1}};
  int hold_counts [2][3]  = '{'{-1, -1, -1}, '{-1, -1, -1}};
  int delayed_replays [2] = '{-1, -1};
  int delayed_wait_polls [2] = '{0, 0};

  task automatic poll_link_status(input int link);
    bit [7:0] value;
    mgmt_read(8'h30 + 8'(link), value);
    link_status_seen[link] |= value;
    link_status_phase[link] |= value;
    phase_wait_polls[link] += int'(value[5]);
    link_status_polls++;
  endtask

  // Read three 16-bit counters of two links from the last snapshot
  task automatic read_phase_counts(input int links [2], input bit [7:0] offsets [3], output int counts [2][3]);
    for (int i = 0; i < 2; i++)
      for (int c = 0; c < 3; c++) begin
        longint count;
        mgmt_counter(8'(32 * links[i]) + offsets[c], count, 2);
        counts[i][c] = int'(count);
      end
  endtask

  function automatic void phase_increase(input int start_counts [2][3], input int end_counts [2][3], output int counts [2][3]);
    for (int i = 0; i < 2; i++)
      for (int c = 0; c < 3; c++) counts[i][c] = (end_counts[i][c] - start_counts[i][c]) & 32'hFFFF;
  endfunction

  task automatic watch_link_status();
    realtime phase_end;
    int      start_counts [2][3];
    int      end_counts [2][3];
    int      replays_before [2];
    wait (messages_to_bridge >= 50);
    $display("[%0t] host 0 withholds pool 0 for 30 us", $time);
    host_credit_held = 1;
    phase_end = $realtime + 30.0e6;
    while ($realtime < phase_end) for (int link = 0; link < 4; link++) poll_link_status(link);
    host_credit_held = 0;

    // Hold replays after a NAK on links 0 and 3
    $display("[%0t] host 0 grants pool 0 again, host 0 and fabric 1 hold each replay for %0d ns after a NAK",
             $time, REPLAY_DELAY_NS);
    mgmt_snapshot();
    read_phase_counts('{0, 3}, DELAY_COUNTERS, start_counts);
    host0.replay_delay_ns   = REPLAY_DELAY_NS;
    fabric1.replay_delay_ns = REPLAY_DELAY_NS;
    replays_before = '{host0.count_delayed_replays, fabric1.count_delayed_replays};
    link_status_phase = '{default: 8'h00};
    phase_wait_polls  = '{default: 0};
    phase_end = $realtime + DELAY_PHASE_LIMIT_US * 1.0e6;
    while ($realtime < phase_end &&
           !(host0.count_delayed_replays > replays_before[0] && fabric1.count_delayed_replays > replays_before[1] &&
             $realtime > host0.replay_held_until && $realtime > fabric1.replay_held_until)) begin
      poll_link_status(0);
      poll_link_status(3);
    end

    // Stop holding replays, and poll on until the last held one has arrived
    host0.replay_delay_ns   = 0;
    fabric1.replay_delay_ns = 0;
    delayed_replays = '{host0.count_delayed_replays - replays_before[0], fabric1.count_delayed_replays - replays_before[1]};
    phase_end = (host0.replay_held_until > fabric1.replay_held_until ? host0.replay_held_until :
                 fabric1.replay_held_until) + 1.0e6;
    while ($realtime < phase_end) begin
      poll_link_status(0);
      poll_link_status(3);
    end
    link_status_delayed = link_status_phase;
    delayed_wait_polls  = '{phase_wait_polls[0], phase_wait_polls[3]};
    mgmt_snapshot();
    read_phase_counts('{0, 3}, DELAY_COUNTERS, end_counts);
    phase_increase(start_counts, end_counts, delay_counts);
    $display("[%0t] replays held %0d and %0d times, LINK_STATUS 0x%02h and 0x%02h seen, [5] in %0d and %0d polls",
             $time, delayed_replays[0], delayed_replays[1], link_status_delayed[0], link_status_delayed[3],
             delayed_wait_polls[0], delayed_wait_polls[1]);
    $display("[%0t] links 0 and 3: NAKs requested +%0d +%0d, NAKs sent +%0d +%0d, CRC errors +%0d +%0d", $time,
             delay_counts[0][0], delay_counts[1][0], delay_counts[0][1], delay_counts[1][1], delay_counts[0][2],
             delay_counts[1][2]);

    // Hold every acknowledgment on links 1 and 2
    $display("[%0t] host 1 and fabric 0 withhold their ACKs and NAKs for 70 us", $time);
    host1.hold_acks   = 1;
    fabric0.hold_acks = 1;
    phase_end = $realtime + 70.0e6;
    #(1_000_000);
    mgmt_snapshot();
    read_phase_counts('{1, 2}, HOLD_COUNTERS, start_counts);
    while ($realtime < phase_end) begin
      poll_link_status(1);
      poll_link_status(2);
    end
    mgmt_snapshot();
    host1.hold_acks   = 0;
    fabric0.hold_acks = 0;
    $display("[%0t] host 1 and fabric 0 acknowledge again", $time);
    read_phase_counts('{1, 2}, HOLD_COUNTERS, end_counts);
    phase_increase(start_counts, end_counts, hold_counts);
    $display("[%0t] links 1 and 2: frames replayed +%0d +%0d, NAKs received +%0d +%0d, replay timeouts +%0d +%0d",
             $time, hold_counts[0][0], hold_counts[1][0], hold_counts[0][1], hold_counts[1][1], hold_counts[0][2],
             hold_counts[1][2]);
    while (host0.frame_error_every != 0) for (int link = 0; link < 4; link++) poll_link_status(link);
  endtask

  // ---------------------------------------------------------------------------------------------
  // Scenario
  // ---------------------------------------------------------------------------------------------

  string scenario = "short";
  string inject = "none";
  int seed = 1;
  int timeout_us = 3000;
  int reset_after_messages = 60;    // messages from the bridge before a domain reset
  int unsigned random_state;

  function automatic int random_range(input int low, input int high);
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return low + int'(random_state % (high - low + 1));
  endfunction

  // Give each far end its own clock error, wander, jitter and lane skew of up to two symbols.
  task automatic set_up_partners();
    host0.seed = seed * 7 + 1;
    host1.seed = seed * 7 + 2;
    fabric0.seed = seed * 7 + 3;
    fabric1.seed = seed * 7 + 4;

    host0.ppm_offset = 250.0;   host0.wander_ppm = 90.0;   host0.wander_period_ns = 31000.0;
    host1.ppm_offset = -180.0;  host1.wander_ppm = 120.0;  host1.wander_period_ns = 47000.0;
    fabric0.ppm_offset = 320.0; fabric0.wander_ppm = 60.0; fabric0.wander_period_ns = 23000.0;
    fabric1.ppm_offset = -290.0; fabric1.wander_ppm = 100.0; fabric1.wander_period_ns = 37000.0;
    host0.jitter_ps = 20;
    host1.jitter_ps = 20;
    fabric0.jitter_ps = 20;
    fabric1.jitter_ps = 20;

    host0.lane_skew_bits = '{0, 20, 7, 13};
    host1.lane_skew_bits = '{11, 0, 20, 4};
    fabric0.lane_skew_bits = '{20, 3, 0, 16};
    fabric1.lane_skew_bits = '{5, 12, 19, 0};
    host0.lane_offset_ps = '{-80, 40, 100, 0};
    host1.lane_offset_ps = '{60, -100, 0, 30};
    fabric0.lane_offset_ps = '{0, 90, -60, -20};
    fabric1.lane_offset_ps = '{-40, 0, 70, -90};

    host0.credit_hold_ns = 200;
    host1.credit_hold_ns = 200;
    fabric0.credit_hold_ns = 400;
    fabric1.credit_hold_ns = 400;
    host0.max_queued_messages = 2;
    host1.max_queued_messages = 2;
    fabric0.max_queued_messages = 2;
    fabric1.max_queued_messages = 2;

    if ($test$plusargs("verbose")) begin
      host0.verbose = 1;
      host1.verbose = 1;
      fabric0.verbose = 1;
      fabric1.verbose = 1;
    end
  endtask

  // Cases of make tb-latency: what each must show at the pins, and the fabric's write credit hold or
  // the pacing of requester link 1 that makes its situation
  localparam real RESPONSE_RATE = 2.7;   // READ_RESP a second a requester link, M
  localparam real FLUSH_RATE    = 5.52;  // FLUSH_DONE a second a requester link, M, from pools 3 and 4

  real hold_first_us = 0.0;
  real hold_length_us = 0.0;
  real hold_period_us = 0.0;

  function automatic void set_up_case();
    case (scenario)
      "read_behind_write", "bucket_neighbour": measure.min_just_behind = 100;
      "write_credit_held": begin
        hold_first_us = 10.0;
        hold_length_us = 5.0;
        hold_period_us = 40.0;
        measure.min_in_hold = 100;
      end
      "payload_slots_held": begin
        hold_first_us = 20.0;
        hold_length_us = 100.0;
        measure.blocked_exempt = 1;
        measure.min_blocked = 1;
        measure.min_after_hold_link0 = 10;
      end
      "read_rate": begin
        // Two links reading one port share its fabric link's responses.
        measure.response_pair_floor = RESPONSE_RATE;
        measure.response_floor = '{RESPONSE_RATE / 2.0, RESPONSE_RATE / 2.0};
      end
      "reads_both_ports", "reads_both_ports_even", "reads_own_port":
        measure.response_floor = '{RESPONSE_RATE, RESPONSE_RATE};
      "response_converge": begin
        pull_spacing_ns[1] = 1000.0;
        measure.response_floor[0] = RESPONSE_RATE;
        measure.min_link1_converging = 300;
      end
      "polling_burst": begin
        measure.min_hits = 100;
        measure.min_parked = 8;
      end
      // Two credits of pool 3 or 4 a loop of 725 ns on each port bind the flushes of a link
      // (specification, Read credits and read throughput).
      "flush_rate": measure.flush_floor = '{FLUSH_RATE, FLUSH_RATE};
      default: ;
    endcase
  endfunction

  // Withhold the write credit of fabric link 0 as the case asks, and mark each hold for the monitor.
  initial begin
    wait (traffic);
    if (hold_length_us > 0.0) begin
      #(hold_first_us * 1.0e6);
      forever begin
        write_credit_held = 1;
        measure.hold_begin(0, $realtime);
        $display("[%0t] fabric link 0 withholds write credit for %0.0f us", $time, hold_length_us);
        #(hold_length_us * 1.0e6);
        write_credit_held = 0;
        measure.hold_end(0, $realtime);
        $display("[%0t] fabric link 0 returns write credit", $time);
        if (hold_period_us == 0.0 || bm_done() != 0) break;
        #((hold_period_us - hold_length_us) * 1.0e6);
        if (bm_done() != 0) break;
      end
    end
  end

  task automatic inject_errors();
    $display("[%0t] error injection on", $time);
    fork
      watch_link_status();
    join_none
    host0.frame_error_every = 17;
    fabric1.frame_error_every = 13;
    host1.control_error_every = 11;
    fabric0.control_error_every = 9;
    fabric0.rx_error_interval_ns = 20000;
    host1.rx_error_interval_ns = 25000;
    #(40_000_000);
    host1.pause_clock(2000);
    #(30_000_000);
    fabric0.pause_clock(1000);
  endtask

  task automatic stop_errors();
    host0.frame_error_every = 0;
    fabric1.frame_error_every = 0;
    host1.control_error_every = 0;
    fabric0.control_error_every = 0;
    fabric0.rx_error_interval_ns = 0;
    host1.rx_error_interval_ns = 0;
    $display("[%0t] error injection off", $time);
  endtask

  // Wait until the bridge has sent a number of messages, or for a time limit.
  task automatic wait_for_messages(input int count);
    realtime limit;
    limit = $realtime + 200.0e6;
    while (messages_from_bridge < count && $realtime < limit) #(100_000);
  endtask

  // Reset one domain while traffic runs: a receive domain is retrained by stopping its forwarded
  // clock until the bridge reports it lost. Frames keep arriving during each reset, so the first
  // cycle after it ends finds a transfer waiting at the crossing.
  task automatic apply_resets(input string which);
    wait_for_messages(messages_from_bridge + 60);
    if (which == "retrain") begin
      $display("[%0t] retrain requester link 1", $time);
      host1.pause_clock(1500);
      wait_for_messages(messages_from_bridge + 60);
      $display("[%0t] retrain fabric link 0", $time);
      fabric0.pause_clock(1500);
    end else if (which == "transmit") begin
      reset_transmit(30);
      wait_for_messages(messages_from_bridge + 60);
      reset_transmit(5);
    end else if (which == "partner") begin
      // The far end of fabric link 0 alone, while the bridge has writes outstanding on it
`ifndef NETLIST
      wait (dut.u_core.slice_entries[0] != 0);
      $display("[%0t] link reset of the fabric 0 partner alone, %0d entries in use", $time,
               dut.u_core.slice_entries[0]);
`endif
      fabric0.reset_link();
    end else begin
      reset_core(50);
    end
  endtask

  // Stop the forwarded clock of each link in turn until the bridge reports it lost, then retrain
  // each link by moving one lane's bit stream by a symbol, which the deskew sees as a misaligned
  // alignment column. Writes stay outstanding across every event.
  int resends_before_links = 0;

  task automatic apply_link_losses();
    for (int link = 0; link < 4; link++) begin
      wait_for_messages(messages_from_bridge + 40);
      $display("[%0t] lost forwarded clock of link %0d", $time, link);
      case (link)
        0: host0.pause_clock(1500);
        1: host1.pause_clock(1500);
        2: fabric0.pause_clock(1500);
        default: fabric1.pause_clock(1500);
      endcase
    end
    for (int link = 0; link < 4; link++) begin
      wait_for_messages(messages_from_bridge + 40);
      $display("[%0t] retrain of link %0d: one lane moved by a symbol", $time, link);
      case (link)
        0: host0.lane_skew_bits[2] += 10;
        1: host1.lane_skew_bits[3] += 10;
        2: fabric0.lane_skew_bits[1] += 10;
        default: fabric1.lane_skew_bits[0] += 10;
      endcase
    end
    resends_before_links = bm_resends(0) + bm_resends(1);
    $display("[%0t] link events done, %0d resends so far", $time, resends_before_links);
  endtask

  // ---------------------------------------------------------------------------------------------
  // Ports of a domain in reset
  // ---------------------------------------------------------------------------------------------

  // No port takes a transfer, and no crossing starts or answers a handshake, while the logic
  // behind it is in reset. Each assertion samples the domain's own reset on its own clock.
  int core_port_violations = 0;
  int transmit_port_violations = 0;
  int receive_port_violations = 0;
  int mgmt_port_violations = 0;
  int sram_port_violations = 0;

  function automatic void port_in_reset(inout int count, input string what);
    count++;
    if (count <= 5) $display("[%0t] port in reset: %s", $time, what);
  endfunction

`ifndef NETLIST
  for (genvar link = 0; link < 4; link++) begin : reset_ports
    assert property (@(posedge dut.core_clk)
                     dut.core_reset |-> !(|(dut.u_core.lane_valid[link] & dut.u_core.lane_ready[link])))
    else port_in_reset(core_port_violations, $sformatf("core: header lane popped, link %0d", link));
    assert property (@(posedge dut.core_clk)
                     dut.core_reset |-> !(|(dut.u_core.payload_queue_valid[link] &
                                           dut.u_core.payload_queue_ready[link])))
    else port_in_reset(core_port_violations, $sformatf("core: payload word popped, link %0d", link));
    assert property (@(posedge dut.core_clk)
                     dut.core_reset |-> !(dut.u_core.read_valid[link] && dut.u_core.read_ready[link]))
    else port_in_reset(core_port_violations, $sformatf("core: read crossing written, link %0d", link));

    assert property (@(posedge dut.tx_clk)
                     dut.tx_reset |=> $stable(dut.u_core.g_link[link].u_link.grant_crossing.acknowledge))
    else port_in_reset(transmit_port_violations, $sformatf("transmit: credit totals answered, link %0d", link));
    assert property (@(posedge dut.tx_clk)
                     dut.tx_reset |=> $stable(dut.u_core.g_link[link].u_link.receive_state_crossing.acknowledge))
    else port_in_reset(transmit_port_violations, $sformatf("transmit: receive state answered, link %0d", link));

    assert property (@(posedge dut.rx_clk[link])
                     dut.u_core.g_link[link].u_link.retrain |->
                     !(|dut.u_core.g_link[link].u_link.lane_publish) &&
                     !(|dut.u_core.g_link[link].u_link.payload_publish))
    else port_in_reset(receive_port_violations, $sformatf("receive: lane entry published, link %0d", link));
    assert property (@(posedge dut.rx_clk[link])
                     dut.u_core.g_link[link].u_link.retrain |=>
                     $stable(dut.u_core.g_link[link].u_link.receive_state_crossing.request))
    else port_in_reset(receive_port_violations, $sformatf("receive: receive state request started, link %0d", link));
  end

  assert property (@(posedge dut.core_clk) dut.core_reset |-> !(dut.sram_command_valid && dut.sram_command_ready))
  else port_in_reset(core_port_violations, "core: SRAM command taken");
  assert property (@(posedge dut.core_clk) dut.core_reset |=> $stable(dut.u_core.u_timeout_receiver.acknowledge))
  else port_in_reset(core_port_violations, "core: resend timeout answered");
  assert property (@(posedge dut.core_clk) dut.core_reset |=> $stable(dut.u_core.u_epoch_sender.request))
  else port_in_reset(core_port_violations, "core: epoch request started");

  assert property (@(posedge dut.mgmt_clk) dut.u_mgmt.mgmt_reset |-> !dut.u_mgmt.bus_ad_drive)
  else port_in_reset(mgmt_port_violations, "management: AD pins driven");
  assert property (@(posedge dut.mgmt_clk) dut.u_mgmt.mgmt_reset |=> $stable(dut.u_mgmt.epoch_receiver.acknowledge))
  else port_in_reset(mgmt_port_violations, "management: epoch answered");
  assert property (@(posedge dut.mgmt_clk) dut.u_mgmt.mgmt_reset |=> $stable(dut.u_mgmt.timeout_sender.request))
  else port_in_reset(mgmt_port_violations, "management: resend timeout request started");

  assert property (@(posedge dut.sram_clk) dut.sram_reset |-> dut.u_sram.command_free_count == '0 && dut.sram_ce_n)
  else port_in_reset(sram_port_violations, "SRAM: command completed or chip enabled");
`endif

  // ---------------------------------------------------------------------------------------------
  // Whole-bridge, SRAM, management and receive resets
  // ---------------------------------------------------------------------------------------------

  localparam bit [7:0] ADDR_RESET_CAUSE = 8'h06;
  localparam bit [7:0] ADDR_BRIDGE_RESET = 8'h07;
  localparam bit [7:0] ADDR_RESET_CTRL = 8'h08;

  // Accesses offered and taken in the first cycle after each reset ends
  int bridge_first_strobes = 0;
  int mgmt_first_strobes = 0;
  int sram_first_offered = 0;
  int sram_first_taken = 0;
  int sram_first_fetches = 0;
  int receive_first_frames = 0;
  int receive_resets = 0;
  int receive_naks[4] = '{0, 0, 0, 0};
  int bridge_resets = 0;
  int mgmt_resets = 0;
  int sram_resets = 0;

  // Note whether the management bus strobe is sampled in the first cycle after a reset. The
  // I/O-cell samples leave the whole-bridge reset first, the port's own registers a cycle later.
  logic mgmt_reset_last = 1'b1;
  logic port_reset_last = 1'b1;

  always @(posedge dut.mgmt_clk) begin
    if (bridge_resets != 0 && mgmt_reset_last && !dut.mgmt_reset && mgmt_ale) bridge_first_strobes++;
    if (mgmt_resets != 0 && port_reset_last && !`PORT_MGMT_RESET && dut.bus_ale_sample) mgmt_first_strobes++;
    mgmt_reset_last <= dut.mgmt_reset;
    port_reset_last <= `PORT_MGMT_RESET;
  end

`ifndef NETLIST
  // Count SRAM commands offered and taken by the core in the first cycle after the SRAM domain's
  // flag clears, and commands fetched by the sequencer in its first cycle after its reset
  logic sram_flag_last = 1'b1;
  logic sram_reset_last = 1'b1;

  always @(posedge dut.core_clk) begin
    if (sram_resets != 0 && sram_flag_last && !dut.sram_in_reset) begin
      if (dut.sram_command_valid) sram_first_offered++;
      if (dut.sram_command_valid && dut.sram_command_ready) sram_first_taken++;
    end
    sram_flag_last <= dut.sram_in_reset;
  end

  always @(posedge dut.sram_clk) begin
    if (sram_resets != 0 && sram_reset_last && !dut.u_sram.sram_reset_sequencer && dut.u_sram.u_sequencer.fetch)
      sram_first_fetches++;
    sram_reset_last <= dut.u_sram.sram_reset_sequencer;
  end
`endif

`ifndef NETLIST
  // Note in which cycle after each core reset a header lane first offers an entry, 1 being the
  // first cycle
  int lane_offer_cycle = -1;

  always @(posedge dut.core_clk) begin
    if (dut.core_reset) begin
      lane_offer_cycle = 0;
    end else if (lane_offer_cycle >= 0) begin
      lane_offer_cycle++;
      if (|dut.u_core.lane_valid) begin
        $display("[%0t] first header lane entry after the core reset offered in cycle %0d", $time,
                 lane_offer_cycle);
        lane_offer_cycle = -1;
      end
    end
  end
`endif

  // Let the far end start a frame as a receive reset ends
  bit receive_watch[4] = '{0, 0, 0, 0};

  function automatic int partner_frames_started(input int link);
    case (link)
      0: return host0.count_frames_sent + host0.count_frames_replayed;
      1: return host1.count_frames_sent + host1.count_frames_replayed;
      2: return fabric0.count_frames_sent + fabric0.count_frames_replayed;
      default: return fabric1.count_frames_sent + fabric1.count_frames_replayed;
    endcase
  endfunction

  function automatic int partner_naks_received(input int link);
    case (link)
      0: return host0.count_naks_received;
      1: return host1.count_naks_received;
      2: return fabric0.count_naks_received;
      default: return fabric1.count_naks_received;
    endcase
  endfunction

  // A release also asks for a frame in the next column, ahead of any waiting ACK or credit word
  function automatic void hold_partner_frames(input int link, input bit hold);
    case (link)
      0: begin host0.hold_frames = hold; host0.frame_next = !hold; end
      1: begin host1.hold_frames = hold; host1.frame_next = !hold; end
      2: begin fabric0.hold_frames = hold; fabric0.frame_next = !hold; end
      default: begin fabric1.hold_frames = hold; fabric1.frame_next = !hold; end
    endcase
  endfunction

  // Look for the frame within one column of 10-bit symbols, 16.7 ns at the far end's clock
  task automatic release_partner_frames(input int link);
    int started;
    started = partner_frames_started(link);
    hold_partner_frames(link, 0);
    #(17_000);
    if (partner_frames_started(link) != started) receive_first_frames++;
    $display("[%0t] receive reset of link %0d ended, far end %s", $time, link,
             partner_frames_started(link) != started ? "started a frame in its first column" : "started no frame");
  endtask

`ifndef NETLIST
  for (genvar link = 0; link < 4; link++) begin : receive_release
    always @(negedge dut.u_core.g_link[link].u_link.retrain) begin
      if (receive_watch[link]) begin
        receive_watch[link] = 0;
        fork
          release_partner_frames(link);
        join_none
      end
    end
  end
`endif

  function automatic bit retraining(input int link);
`ifndef NETLIST
    case (link)
      0: return dut.u_core.g_link[0].u_link.retrain;
      1: return dut.u_core.g_link[1].u_link.retrain;
      2: return dut.u_core.g_link[2].u_link.retrain;
      default: return dut.u_core.g_link[3].u_link.retrain;
    endcase
`else
    return 1'b1;
`endif
  endfunction

  // Hold each receive domain in reset through RESET_CTRL in turn. Its far end starts no frame
  // during the reset, which would only spend its credit, and starts one as the reset ends.
  task automatic reset_receive_domains();
    for (int link = 0; link < 4; link++) begin
      realtime limit;
      wait_for_messages(messages_from_bridge + 40);
      $display("[%0t] receive reset of link %0d through RESET_CTRL", $time, link);
      receive_naks[link] = partner_naks_received(link);
      mgmt_write(ADDR_RESET_CTRL, 8'(1 << (3 + link)));
      limit = $realtime + 10.0e6;
      while (!retraining(link) && $realtime < limit) #(10_000);
      check(retraining(link), $sformatf("RESET_CTRL bit %0d holds link %0d in retrain", 3 + link, link));
      hold_partner_frames(link, 1);
      #(3_000_000);
      receive_watch[link] = 1;
      mgmt_write(ADDR_RESET_CTRL, 8'h00);
      receive_resets++;
      limit = $realtime + 50.0e6;
      while (receive_watch[link] && $realtime < limit) #(10_000);
      check(!receive_watch[link], $sformatf("receive reset of link %0d ended", link));
      if (receive_watch[link]) begin
        receive_watch[link] = 0;
        hold_partner_frames(link, 0);
      end
      #(20_000);
    end
  endtask

  // Hold the SRAM domain in reset through RESET_CTRL for at least the time given, and until the
  // core offers a command, so that one waits for the first cycle after the reset. A long reset
  // outlasts the resend timeout of the resend scenarios.
  task automatic reset_sram(input int minimum_us);
    realtime limit;
    $display("[%0t] SRAM reset through RESET_CTRL for %0d us or more", $time, minimum_us);
    mgmt_write(ADDR_RESET_CTRL, 8'h02);
    wait (dut.sram_reset);
    sram_resets++;
    #(longint'(minimum_us) * 1_000_000);
    limit = $realtime + 200.0e6;
`ifndef NETLIST
    while (!dut.sram_command_valid && $realtime < limit) #(10_000);
`endif
    mgmt_write(ADDR_RESET_CTRL, 8'h00);
    wait (!dut.sram_reset);
    $display("[%0t] SRAM reset released", $time);
  endtask

  // Start a read of SCRATCH while the management domain is in reset, with the latch pulse held
  // across its end, so the strobe is sampled in its first cycle
  task automatic read_across_reset(input bit [7:0] address, input bit whole_bridge, output bit [7:0] value);
    mgmt_value = address;
    mgmt_drive = 1'b1;
    #(10_000);
    mgmt_ale = 1'b1;
    if (whole_bridge) wait (!dut.mgmt_reset);
    else wait (!`PORT_MGMT_RESET);
    #(80_000);
    mgmt_ale = 1'b0;
    #(10_000);
    mgmt_drive = 1'b0;
    #(190_000);
    mgmt_rd_n = 1'b0;
    #(90_000);
    value = mgmt_ad;
    #(110_000);
    mgmt_rd_n = 1'b1;
    #(200_000);
  endtask

  // Reset the management domain with RESET_CTRL bit 7 while traffic runs. Its control registers
  // keep their values.
  task automatic reset_management();
    bit [7:0] value;
    $display("[%0t] management reset through RESET_CTRL bit 7", $time);
    mgmt_write(8'h04, 8'h3C);
    mgmt_address(ADDR_RESET_CTRL);
    mgmt_value = 8'h80;
    mgmt_drive = 1'b1;
    #(10_000);
    mgmt_wr_n = 1'b0;
    #(80_000);
    mgmt_wr_n = 1'b1;
    #(10_000);
    mgmt_drive = 1'b0;
    wait (`PORT_MGMT_RESET);
    mgmt_resets++;
    read_across_reset(8'h04, 0, value);
    check(value == 8'h3C, $sformatf("SCRATCH read in the first cycle after a management reset is 0x%02h, kept",
                                    value));
    mgmt_check(ADDR_RESET_CTRL, 8'h00, "RESET_CTRL after a management reset");
    mgmt_check(8'h05, 8'h00, "EPOCH after a management reset");
  endtask

  // Reset the whole bridge with BRIDGE_RESET while traffic runs. Nothing survives it, so the far
  // ends restart their links with it and the model starts again with new traffic, in which a
  // message from before the reset would be a mismatch.
  task automatic reset_whole_bridge();
    bit [7:0] value;
    realtime  deadline;
    $display("[%0t] whole-bridge reset through BRIDGE_RESET", $time);
    mgmt_write(8'h04, 8'h5C);
    exchange_paused = 1;
    fork
      mgmt_write(ADDR_BRIDGE_RESET, 8'hA5);
      wait (dut.bridge_reset);
    join_any
    wait (dut.bridge_reset);
    bridge_resets++;
    pins_checked = 0;
    host0.reset_link(1);
    host1.reset_link(1);
    fabric0.reset_link(1);
    fabric1.reset_link(1);

    // Start the partners' grant counts again with the new model's, as at power-up
    host0.popped = '{0, 0};
    host1.popped = '{0, 0};
    fabric0.popped = '{0, 0};
    fabric1.popped = '{0, 0};
    host0.granted_committed = '{0, 0};
    host1.granted_committed = '{0, 0};
    fabric0.granted_committed = '{0, 0};
    fabric1.granted_committed = '{0, 0};
    host0.grant_offset = '{0, 0};
    host1.grant_offset = '{0, 0};
    fabric0.grant_offset = '{0, 0};
    fabric1.grant_offset = '{0, 0};

    // Check the model before it starts again, because the new one keeps none of its mismatches
    if (bm_errors() != 0) bm_summary();
    check(bm_errors() == 0, $sformatf("model reports %0d mismatches before the whole-bridge reset (%s)", bm_errors(),
                                      bm_last_error()));
    void'(bm_configure(scenario, seed + 1000));
    set_grants();
    wait fork;
    wait (dut.mgmt_reset);
    read_across_reset(8'h00, 1, value);
    check(value == 8'h46, $sformatf("ID0 read in the first cycle after a whole-bridge reset is 0x%02h", value));
    mgmt_check(ADDR_RESET_CAUSE, 8'h10, "RESET_CAUSE after BRIDGE_RESET");
    mgmt_check(8'h04, 8'h00, "SCRATCH cleared by the whole-bridge reset");
    wait (led_ready);
    #(100_000);
    pins_checked = 1;
    deadline = $realtime + 200.0e6;
    while (!(host0.link_up && host1.link_up && fabric0.link_up && fabric1.link_up) && $realtime < deadline)
      #(100_000);
    check(host0.link_up && host1.link_up && fabric0.link_up && fabric1.link_up,
          "every link up again after the whole-bridge reset");
    $display("[%0t] links up after the whole-bridge reset, traffic starts again", $time);
    mgmt_check(8'h05, 8'h00, "EPOCH after the whole-bridge reset");
    mgmt_resend_timeout();

    // Drop the credit words that each partner took before its ANSWER. They predate the restart,
    // and some were sent by the bridge before the reset reached it, with totals of the old model.
    host0.drop_answer_stale_credits();
    host1.drop_answer_stale_credits();
    fabric0.drop_answer_stale_credits();
    fabric1.drop_answer_stale_credits();
    exchange_paused = 0;
  endtask

  task automatic apply_domain_reset(input string which);
    wait_for_messages(messages_from_bridge + reset_after_messages);
    case (which)
      "bridge": reset_whole_bridge();
      "sram": reset_sram(2);
      "sram_long": reset_sram(100);
      "mgmt": reset_management();
      default: reset_receive_domains();
    endcase
  endtask

  // Outcomes of the domain resets, checked at the end of a run
  task automatic check_domain_resets();
    check(core_port_violations + transmit_port_violations + receive_port_violations + mgmt_port_violations +
          sram_port_violations == 0,
          $sformatf("no port takes a transfer or answers while its domain is in reset (core %0d, transmit %0d, %s",
                    core_port_violations, transmit_port_violations,
                    $sformatf("receive %0d, management %0d, SRAM %0d)", receive_port_violations,
                              mgmt_port_violations, sram_port_violations)));
    if (inject == "bridge") begin
      check(bridge_resets == 1, "one whole-bridge reset");
      check(bridge_first_strobes > 0, "management strobe sampled in the first cycle after the whole-bridge reset");
    end
    if (inject == "mgmt") begin
      check(mgmt_resets == 1 && mgmt_first_strobes > 0,
            $sformatf("management strobe taken in the first cycle after a management reset (%0d)",
                      mgmt_first_strobes));
    end
    if (inject inside {"sram", "sram_long"}) begin
      check(sram_resets == 1 && sram_first_taken > 0,
            $sformatf("SRAM command offered and taken in the first core cycle after the SRAM reset (%0d, %0d)",
                      sram_first_offered, sram_first_taken));
      $display("SRAM commands fetched in the first SRAM cycle after its reset: %0d", sram_first_fetches);
    end
    if (inject == "receive") begin
      check(receive_resets == 4, $sformatf("every receive domain reset once (%0d)", receive_resets));
      check(receive_first_frames == 4,
            $sformatf("a far end started a frame in its first column after each receive reset (%0d of 4)",
                      receive_first_frames));
      check(retrains[0] > 0 && retrains[1] > 0 && retrains[2] > 0 && retrains[3] > 0,
            "every receive domain retrained");
      check(host0.count_naks_received > receive_naks[0] && host1.count_naks_received > receive_naks[1] &&
            fabric0.count_naks_received > receive_naks[2] && fabric1.count_naks_received > receive_naks[3],
            "every far end got a NAK after its link's receive reset");
    end
  endtask

  // ---------------------------------------------------------------------------------------------
  // Overflow release, core counters and the pool 7 excess after core resets
  // ---------------------------------------------------------------------------------------------

  // The specification (Resets) lets pool 7 exceed its 12 by at most 12 a link after a core reset, and
  // its Responses section bounds a response's wait behind the other link's at about 5 us.
  localparam int  POOL7_SIZE = 12;
  localparam int  POOL7_EXCESS_LIMIT = 12;
  localparam real RESPONSE_WAIT_LIMIT_US = 5.0;
  localparam real SLOW_HOST_US = 150.0;

  int      pool7_peak[2] = '{0, 0};
  int      epochs_at_core_reset[2] = '{0, 0};
  longint  slow_host_wait_ps = -1;

  always @(posedge dut.core_reset) epochs_at_core_reset = '{host0.count_epochs, host1.count_epochs};

  // Keep the largest pool 7 grant of each host between its EPOCH and the next core reset
  task automatic watch_pool7();
    forever begin
      #(10_000);
      if (host0.count_epochs > epochs_at_core_reset[0])
        pool7_peak[0] = max_int(pool7_peak[0], credit_available(host0.bridge_total[7], host0.consumed[7]));
      if (host1.count_epochs > epochs_at_core_reset[1])
        pool7_peak[1] = max_int(pool7_peak[1], credit_available(host1.bridge_total[7], host1.consumed[7]));
    end
  endtask

  function automatic int max_int(input int a, input int b);
    return a > b ? a : b;
  endfunction

  // After the fourth core reset host 0 takes no frame for 150 us, while host 1 keeps reading. The
  // frames it granted before the hold still arrive and return pool 7 credit, so the reads it sends
  // meanwhile are only reported.
  task automatic hold_slow_host();
    int epochs;
    int sent;
    wait (core_resets_seen == 4);
    wait (!dut.core_reset);
    epochs = host0.count_epochs;
    wait (host0.count_epochs > epochs);
    #(10_000_000);
    $display("[%0t] host 0 takes no frame for %0.0f us, pool 7 grants %0d and %0d", $time, SLOW_HOST_US,
             credit_available(host0.bridge_total[7], host0.consumed[7]),
             credit_available(host1.bridge_total[7], host1.consumed[7]));
    host_credit_held = 1;
    sent = host0.count_frames_sent;
    bm_response_wait_restart();
    #(SLOW_HOST_US * 1.0e6);
    slow_host_wait_ps = bm_response_wait(1);
    host_credit_held = 0;
    $display("[%0t] host 0 takes frames again after sending %0d reads, longest host 1 response wait %0.2f us",
             $time, host0.count_frames_sent - sent, real'(slow_host_wait_ps) / 1.0e6);
  endtask

  task automatic start_core_cases();
    if (scenario == "response_excess")
      fork
        watch_pool7();
        hold_slow_host();
      join_none
  endtask

  // Link restarts, transmit reset lanes and link counters
  // ---------------------------------------------------------------------------------------------

  function automatic bit is_link_case(input string name);
    return name inside {"link_restart", "link_restart_cleared", "core_then_restart", "restart_repeat",
                        "transmit_lanes", "link_counters", "acknowledge_run_0", "acknowledge_run_1",
                        "acknowledge_run_2", "acknowledge_run_3", "acknowledge_unsent_0", "acknowledge_unsent_1",
                        "acknowledge_unsent_2", "acknowledge_unsent_3", "acknowledge_after_nak_0",
                        "acknowledge_after_nak_1", "acknowledge_after_nak_2", "acknowledge_after_nak_3"};
  endfunction

  function automatic int host_pool_size(input int pool);
    case (pool)
      3, 4:    return 2;
      5, 6:    return 2047;
      7:       return 12;
      8:       return 16;
      default: return 8;
    endcase
  endfunction

  // Pools 3, 4 and 7 can stay above their sizes after a core reset by the reads that left before it.
  function automatic bit host_total_fits(input int pool, input int available);
    if (pool inside {3, 4, 7}) return available >= host_pool_size(pool) && available <= host_pool_size(pool) + 12;
    return available == host_pool_size(pool);
  endfunction

  // Follow a restart of host 1's link end in the model. Credit words before its ANSWER are dropped,
  // and at the ANSWER the model host restarts its counts and is charged with the frames and
  // messages that its link end sends again.
  bit restart_followed = 0;
  int answers_followed = 0;

  function automatic void follow_host_restart();
    if (!restart_followed) return;
    if (host1.restarting) host1.credit_updates.delete();
    if (host1.count_answers == answers_followed) return;
    answers_followed = host1.count_answers;
    host1.drop_answer_stale_credits();
    bm_tick(longint'($time));
    bm_host_restart(1);
    for (int p = 0; p < 9; p++) repeat (host1.answer_charges[p]) bm_host_charge(1, p);
  endfunction

  // Stop host 1's requests until it expects no reply and its link is idle, so that a power-up of
  // its link end loses nothing
  task automatic quiet_host1();
    realtime limit;
    next_pull[1] = 1.0e30;
    limit = $realtime + 200.0e6;
    while (!(host1.idle() && bm_host_replies(1) == 0 && own_kinds[1].size() == 0) && $realtime < limit) #(100_000);
    check(host1.idle() && bm_host_replies(1) == 0, "host 1 quiet before its link end powers up");
    #(5_000_000);
  endtask

  // Check every credit word that a host receives against its pool size until the next core reset,
  // with the margin of pools 3, 4 and 7 after an earlier core reset
  function automatic void limit_host_credit(input bit enable);
    for (int pool = 0; pool < 9; pool++) begin
      int limit;
      limit = !enable ? 0 : host_pool_size(pool) + (core_resets_seen != 0 && pool inside {3, 4, 7} ? 12 : 0);
      host0.credit_limit[pool] = limit;
      host1.credit_limit[pool] = limit;
    end
  endfunction

  // Reset host 1's link end, and again after a delay when one is given, then wait for the ANSWER
  task automatic restart_host1(input bit cleared, input int again_ns);
    realtime limit;
    if (cleared) quiet_host1();
    limit_host_credit(1);
    restart_followed = 1;
    answers_followed = host1.count_answers;
    if (cleared) $display("[%0t] host 1 powers up its link end after %0d frames", $time, host1.count_frames_sent);
    else         $display("[%0t] host 1 resets its link end after %0d frames", $time, host1.count_frames_sent);
    host1.reset_link(cleared);
    if (again_ns > 0) begin
      #(again_ns * 1000);
      check(host1.restarting, $sformatf("host 1 still waits for the ANSWER %0d ns after its RESTART", again_ns));
      $display("[%0t] host 1 resets its link end again before the ANSWER", $time);
      host1.reset_link(0);
    end
    limit = $realtime + 50.0e6;
    while (host1.restarting && $realtime < limit) #(10_000);
    check(!host1.restarting, "host 1's RESTART answered");
    next_pull[1] = 0.0;
  endtask

  task automatic wait_host1_requests(input int count);
    int target;
    realtime limit;
    target = host1.count_frames_sent + count;
    limit = $realtime + 200.0e6;
    $display("[%0t] host 1 sends %0d more requests", $time, count);
    while (host1.count_frames_sent < target && $realtime < limit) #(100_000);
    check(host1.count_frames_sent >= target, $sformatf("host 1 sent %0d more requests", count));
  endtask

  // Hold the core in reset through RESET_CTRL bit 0. The two writes put about 0.6 us between the
  // reset's start and end, and a random wait adds up to 1.4 us.
  bit ctrl_core_reset = 0;

  always @(posedge dut.core_reset) begin
    if (ctrl_core_reset) begin
      bm_tick(longint'($time));
      bm_core_reset();
    end
  end

  task automatic reset_core_through_ctrl();
    int wait_ns;
    realtime limit;
    wait_ns = random_range(0, 1400);
    $display("[%0t] core reset through RESET_CTRL bit 0, %0d ns between the two writes", $time, wait_ns);
    limit_host_credit(0);
    ctrl_core_reset = 1;
    mgmt_write(ADDR_RESET_CTRL, 8'h01);
    #(wait_ns * 1000);
    mgmt_write(ADDR_RESET_CTRL, 8'h00);
    limit = $realtime + 10.0e6;
    while (dut.core_reset && $realtime < limit) #(10_000);
    ctrl_core_reset = 0;
    $display("[%0t] core reset through RESET_CTRL ended", $time);
  endtask

  // Check the last total of every pool that each host received before EPOCH, after a core reset
  task automatic check_epoch_totals();
    int      epochs [2];
    realtime limit;
    epochs = '{host0.count_epochs, host1.count_epochs};
    limit = $realtime + 200.0e6;
    while ((host0.count_epochs == epochs[0] || host1.count_epochs == epochs[1]) && $realtime < limit) #(100_000);
    check(host0.count_epochs > epochs[0] && host1.count_epochs > epochs[1], "EPOCH on both requester links");
    for (int link = 0; link < 2; link++) begin
      string text;
      bit    good;
      good = 1;
      text = "";
      for (int pool = 0; pool < 9; pool++) begin
        int  total;
        bit  seen;
        total = link == 0 ? host0.epoch_totals[pool] : host1.epoch_totals[pool];
        seen  = link == 0 ? host0.epoch_totals_seen[pool] : host1.epoch_totals_seen[pool];
        if (!seen || !host_total_fits(pool, total)) good = 0;
        text = {text, $sformatf(" %0d", total)};
      end
      $display("[%0t] host %0d: last totals before EPOCH, pools 0 to 8:%s", $time, link, text);
      check(good, $sformatf("host %0d: last totals before EPOCH at the pool sizes (pools 0 to 8:%s)", link, text));
    end
  endtask

  // Take a counter snapshot
  task automatic mgmt_snapshot();
    bit [7:0] busy;
    mgmt_write(8'h18, 8'h01);
    busy = 8'h01;
    for (int poll = 0; poll < 100 && busy[0]; poll++) mgmt_read(8'h18, busy);
    check(!busy[0], "counter snapshot done");
`ifndef NETLIST
    extra_snapshots++;
`endif
  endtask

  // Every stalled request of port 0 left its stall queue, and the slice takes requests again.
  task automatic check_overflow_release();
    longint stalled;
    longint released;
    $display("[%0t] management bus: stalled and released requests of slice 0", $time);
    mgmt_snapshot();
    mgmt_counter(8'hC8, stalled);
    mgmt_counter(8'hC9, released);
    check(stalled > 0 && released == stalled,
          $sformatf("slice 0 released %0d of %0d stalled requests", released, stalled));
    mgmt_check(8'h0B, 8'h01, "CORE_STATUS: core ready, overflow lists and stall queues not full");
  endtask

  // FEATURES, and the slice counters of forwarded, released and overflow requests against the
  // requests seen at the fabric pins
  task automatic check_core_counters();
    longint count [16];
    int     at_pins;
    $display("[%0t] management bus: FEATURES and the slice counters", $time);
    mgmt_check(8'h03, 8'h07, "FEATURES: stall queue, retention and resend, SRAM controller");
    mgmt_snapshot();
    for (int port = 0; port < 2; port++) begin
      for (int i = 0; i < 16; i++) mgmt_counter(8'hC0 + 8'(16 * port + i), count[i]);
      check(count[9] >= 2 && count[15] == count[9],
            $sformatf("slice %0d +15 released requests forwarded is %0d, +9 released %0d", port, count[15],
                      count[9]));
      at_pins = bm_fabric_count(port, TYPE_READ);
      check(count[12] == longint'(at_pins),
            $sformatf("slice %0d +12 reads forwarded is %0d, %0d READs at the fabric pins", port, count[12], at_pins));
      at_pins = bm_fabric_count(port, TYPE_FLUSH);
      check(count[13] == longint'(at_pins),
            $sformatf("slice %0d +13 flushes forwarded is %0d, %0d FLUSHes at the fabric pins", port, count[13],
                      at_pins));
      at_pins = bm_fabric_count(port, TYPE_WRITE);
      check(count[14] == longint'(at_pins),
            $sformatf("slice %0d +14 writes forwarded is %0d, %0d WRITEs at the fabric pins", port, count[14], at_pins));
      if (port == 0)
        check(count[4] == longint'(bm_overflow_writes()),
              $sformatf("slice 0 +4 writes put on the overflow list is %0d, expected %0d", count[4],
                        bm_overflow_writes()));
    end
  endtask

  task automatic check_pool7_excess();
    int available [2];
    for (int link = 0; link < 2; link++)
      $display("host %0d: largest pool 7 grant after an EPOCH %0d", link, pool7_peak[link]);
    available[0] = credit_available(host0.bridge_total[7], host0.consumed[7]);
    available[1] = credit_available(host1.bridge_total[7], host1.consumed[7]);
    check(core_resets_seen == 4, $sformatf("four core resets (%0d)", core_resets_seen));
    check(pool7_peak[0] <= POOL7_SIZE + POOL7_EXCESS_LIMIT && pool7_peak[1] <= POOL7_SIZE + POOL7_EXCESS_LIMIT,
          $sformatf("pool 7 grants at most %0d after a core reset (%0d and %0d)", POOL7_SIZE + POOL7_EXCESS_LIMIT,
                    pool7_peak[0], pool7_peak[1]));
    check(available[0] <= POOL7_SIZE + POOL7_EXCESS_LIMIT && available[1] <= POOL7_SIZE + POOL7_EXCESS_LIMIT,
          $sformatf("idle pool 7 grants at most %0d at the end (%0d and %0d)", POOL7_SIZE + POOL7_EXCESS_LIMIT,
                    available[0], available[1]));
    check(slow_host_wait_ps >= 0 && real'(slow_host_wait_ps) <= RESPONSE_WAIT_LIMIT_US * 1.0e6,
          $sformatf("host 1 responses held at most %0.2f us while host 0 took no frame, %0.1f us allowed",
                    real'(slow_host_wait_ps) / 1.0e6, RESPONSE_WAIT_LIMIT_US));
  endtask

  task automatic check_core_cases();
    case (scenario)
      "overflow_release": check_overflow_release();
      "core_counters": check_core_counters();
      "response_excess": check_pool7_excess();
      default: ;
    endcase
  endtask


  task automatic mgmt_read_counter(input bit [7:0] index, output longint count);
    bit [7:0] value;
    mgmt_write(8'h19, index);
    count = 0;
    for (int b = 0; b < 4; b++) begin
      mgmt_read(8'h1A + 8'(b), value);
      count[8*b +: 8] = value;
    end
  endtask

  // Stale ACK counts (transmit +4) of the four links and the receive +6 and core-side +0 counts of
  // the requester links
  task automatic read_link_counts(output longint counts [8]);
    mgmt_snapshot();
    for (int link = 0; link < 4; link++) mgmt_read_counter(8'(32 * link + 16 + 4), counts[link]);
    for (int link = 0; link < 2; link++) begin
      mgmt_read_counter(8'(32 * link + 6), counts[4 + 2 * link]);
      mgmt_read_counter(8'(32 * link + 28), counts[5 + 2 * link]);
    end
  endtask

  // Send ACKs of the sequence 40 frames before each partner's next expected one, which the bridge
  // has long had acknowledged
  function automatic void send_stale_acks(input int count);
    host0.send_acks(host0.expected_sequence + 216, count);
    host1.send_acks(host1.expected_sequence + 216, count);
    fabric0.send_acks(fabric0.expected_sequence + 216, count);
    fabric1.send_acks(fabric1.expected_sequence + 216, count);
  endfunction

  function automatic void check_stale_counts(input longint earlier [8], input longint later [8], input string how);
    for (int link = 0; link < 4; link++)
      check(((later[link] - earlier[link]) & 64'hFFFF) == 4,
            $sformatf("link %0d counts 4 stale ACKs %s in transmit +4 (%0d)", link, how,
                      (later[link] - earlier[link]) & 64'hFFFF));
  endfunction

  // On idle links, four stale ACKs in consecutive control columns and four 2 us apart on every link,
  // and one FLUSH_DONE from each host
  task automatic link_counter_test();
    longint first [8];
    longint second [8];
    longint third [8];
    $display("[%0t] link counters: stale ACKs and a FLUSH_DONE from each host", $time);
    read_link_counts(first);
    send_stale_acks(4);
    #(2_000_000);
    send_header(0, dropped_request_header(0, TYPE_FLUSH_DONE, 0, 30));
    send_header(1, dropped_request_header(1, TYPE_FLUSH_DONE, 1, 31));
    #(5_000_000);
    read_link_counts(second);
    check_stale_counts(first, second, "in consecutive control columns");
    for (int link = 0; link < 2; link++) begin
      longint received;
      longint malformed;
      received  = (second[4 + 2 * link] - first[4 + 2 * link]) & 64'hFFFF;
      malformed = (second[5 + 2 * link] - first[5 + 2 * link]) & 32'hFFFF_FFFF;
      check(received == 1 && malformed == 0,
            $sformatf("host %0d's FLUSH_DONE counted once in receive +6 (%0d) and not in core-side +0 (%0d)", link,
                      received, malformed));
    end
    for (int n = 0; n < 4; n++) begin
      send_stale_acks(1);
      #(2_000_000);
    end
    read_link_counts(third);
    check_stale_counts(second, third, "2 us apart");
  endtask

  // Hold the transmit domain in reset through RESET_CTRL for 3 us. Every lane of every link must
  // carry alignment columns, and every far end keep its symbol and lane alignment.
  task automatic transmit_reset_lanes();
    int align [2][4][4];
    int faults [2][4];
    int clock_edges [2][4];
    wait_for_messages(messages_from_bridge + 60);
    $display("[%0t] transmit reset through RESET_CTRL for 3 us", $time);
    mgmt_write(ADDR_RESET_CTRL, 8'h04);
    for (int phase = 0; phase < 2; phase++) begin
      align[phase] = '{host0.count_align_symbols, host1.count_align_symbols, fabric0.count_align_symbols,
                       fabric1.count_align_symbols};
      faults[phase] = '{host0.count_code_errors + host0.count_misalignments + host0.count_comma_realigns,
                        host1.count_code_errors + host1.count_misalignments + host1.count_comma_realigns,
                        fabric0.count_code_errors + fabric0.count_misalignments + fabric0.count_comma_realigns,
                        fabric1.count_code_errors + fabric1.count_misalignments + fabric1.count_comma_realigns};
      clock_edges[phase] = '{pins[0].monitor.edges, pins[1].monitor.edges, pins[2].monitor.edges,
                             pins[3].monitor.edges};
      if (phase == 0) begin
        mgmt_check(8'h09, 8'h84, "RESET_STATUS: transmit domain in reset");
        #(2_400_000);
      end
    end
    mgmt_write(ADDR_RESET_CTRL, 8'h00);
    $display("[%0t] transmit reset through RESET_CTRL ended", $time);
    for (int link = 0; link < 4; link++) begin
      int fewest;
      fewest = 1 << 30;
      for (int lane = 0; lane < 4; lane++)
        if (align[1][link][lane] - align[0][link][lane] < fewest) fewest = align[1][link][lane] - align[0][link][lane];
      check(fewest >= 160, $sformatf("link %0d: every lane sent K28.5 through the transmit reset (%0d in 3 us on the fewest)",
                                     link, fewest));
      check(faults[1][link] == faults[0][link],
            $sformatf("link %0d: far end saw no code error and kept its alignment in the transmit reset (%0d faults)",
                      link, faults[1][link] - faults[0][link]));
      check(clock_edges[1][link] - clock_edges[0][link] >= 1700,
            $sformatf("link %0d: forwarded clock ran through the transmit reset (%0d edges in 3 us)", link,
                      clock_edges[1][link] - clock_edges[0][link]));
    end
  endtask

  // Transmit +1 frames replayed, +2 NAKs received, +3 replay timeouts and +4 stale ACKs of a link
  task automatic read_run_counts(input int link, output longint counts [4]);
    mgmt_snapshot();
    for (int c = 0; c < 4; c++) mgmt_counter(8'(32 * link + 16 + 1 + c), counts[c], 2);
  endtask

  // During traffic the far end of one link holds its ACKs while the bridge sends a run of 22 to 24
  // frames, and then acknowledges each of them, oldest first, in consecutive control columns. Every
  // ACK is in the unacknowledged range, so none is stale. No credit follows for longer than the
  // replay timeout, so a run that the ACKs left unacknowledged would be replayed. One link runs in
  // a case, because a link that withholds its credit soon starves the others of traffic.
  localparam int ACK_RUN_LIMIT_NS = 30000;
  localparam int ACK_RUN_IDLE_NS  = 70000;

  task automatic acknowledge_run(input int link);
    longint earlier [4];
    longint later [4];
    longint step [4];
    int     run;
    int     frames;
    int     idle_commits;
    real    held_ns;
    int     duplicates;
    string  name;
    name = link_name(link);
    run = random_range(22, 24);
    wait_for_messages(messages_from_bridge + 100);
    read_run_counts(link, earlier);
    $display("[%0t] %s: far end holds its ACKs for a run of %0d frames, then sends one a frame", $time, name, run);

    // hold, run and acknowledge at the far end
    case (link)
      0: host0.acknowledge_run(run, ACK_RUN_LIMIT_NS, ACK_RUN_IDLE_NS, frames, held_ns, idle_commits, duplicates);
      1: host1.acknowledge_run(run, ACK_RUN_LIMIT_NS, ACK_RUN_IDLE_NS, frames, held_ns, idle_commits, duplicates);
      2: fabric0.acknowledge_run(run, ACK_RUN_LIMIT_NS, ACK_RUN_IDLE_NS, frames, held_ns, idle_commits, duplicates);
      default: fabric1.acknowledge_run(run, ACK_RUN_LIMIT_NS, ACK_RUN_IDLE_NS, frames, held_ns, idle_commits,
                                       duplicates);
    endcase
    read_run_counts(link, later);

    // check the run, the stale count and the acknowledgment
    for (int c = 0; c < 4; c++) step[c] = (later[c] - earlier[c]) & 64'hFFFF;
    check(frames == run && idle_commits == 0,
          $sformatf("%s sent a run of %0d frames with ACKs held (%0d in %0.1f us) and none in the next %0d us (%0d)",
                    name, run, frames, held_ns / 1000.0, ACK_RUN_IDLE_NS / 1000, idle_commits));
    check(step[3] == 0, $sformatf("%s counts no stale ACK in transmit +4 for %0d ACKs in its range (+%0d)", name,
                                  frames, step[3]));
    check(step[0] == 0 && step[1] == 0 && step[2] == 0 && duplicates == 0,
          $sformatf("%s took the ACKs: no frame replayed (+%0d), NAK received (+%0d), replay timeout (+%0d) or duplicate at the far end (%0d)",
                    name, step[0], step[1], step[2], duplicates));
  endtask

  // A fabric link can stop in a run with its credit in the other pool, so the far end grants one
  // more in the starved pool after ACK_RUN_STALL_NS without a frame.
  localparam int ACK_RUN_STALL_NS     = 1500;
  localparam int ACK_STALE_LIMIT_NS   = 60000;
  localparam int ACK_AFTER_NAK_GAP_NS = 2000;

  function automatic string link_name(input int link);
    return link < 2 ? $sformatf("requester link %0d", link) : $sformatf("fabric link %0d", link - 2);
  endfunction

  // During traffic the far end of one link holds its ACKs through a run of 19 to 21 frames. It then
  // sends one ACK of a sequence that the bridge has not sent, 29 to 31 after the run's first, and one
  // ACK for each frame of the run, oldest first, in consecutive control columns. Only the first ACK
  // is outside the unacknowledged range, and the others must acknowledge the run.
  task automatic acknowledge_unsent(input int link);
    longint earlier [4];
    longint later [4];
    longint step [4];
    int     run;
    int     offset;
    int     frames;
    int     idle_commits;
    real    held_ns;
    int     duplicates;
    run = random_range(19, 21);
    offset = random_range(29, 31);
    wait_for_messages(messages_from_bridge + 100);
    read_run_counts(link, earlier);
    $display("[%0t] %s: far end holds its ACKs for a run of %0d frames, then ACKs the run's first + %0d and each frame",
             $time, link_name(link), run, offset);

    // hold, run and acknowledge at the far end
    case (link)
      0: host0.acknowledge_unsent(run, offset, ACK_STALE_LIMIT_NS, ACK_RUN_STALL_NS, ACK_RUN_IDLE_NS, frames, held_ns,
                                  idle_commits, duplicates);
      1: host1.acknowledge_unsent(run, offset, ACK_STALE_LIMIT_NS, ACK_RUN_STALL_NS, ACK_RUN_IDLE_NS, frames, held_ns,
                                  idle_commits, duplicates);
      2: fabric0.acknowledge_unsent(run, offset, ACK_STALE_LIMIT_NS, ACK_RUN_STALL_NS, ACK_RUN_IDLE_NS, frames, held_ns,
                                    idle_commits, duplicates);
      default: fabric1.acknowledge_unsent(run, offset, ACK_STALE_LIMIT_NS, ACK_RUN_STALL_NS, ACK_RUN_IDLE_NS, frames,
                                          held_ns, idle_commits, duplicates);
    endcase
    read_run_counts(link, later);

    // check the run, the stale count and the acknowledgment
    for (int c = 0; c < 4; c++) step[c] = (later[c] - earlier[c]) & 64'hFFFF;
    check(frames == run && idle_commits == 0,
          $sformatf("%s sent a run of %0d frames with ACKs held (%0d in %0.1f us) and none in the next %0d us (%0d)",
                    link_name(link), run, frames, held_ns / 1000.0, ACK_RUN_IDLE_NS / 1000, idle_commits));
    check(step[3] == 1, $sformatf("%s counts the ACK of unsent frame first + %0d and none of the %0d ACKs in its range after it in transmit +4 (+%0d)",
                                  link_name(link), offset, frames, step[3]));
    check(step[0] == 0 && step[1] == 0 && step[2] == 0 && duplicates == 0,
          $sformatf("%s took the ACKs after the unsent one: no frame replayed (+%0d), NAK received (+%0d), replay timeout (+%0d) or duplicate at the far end (%0d)",
                    link_name(link), step[0], step[1], step[2], duplicates));
  endtask

  // During traffic the far end of one link holds its ACKs through a run of 19 to 21 frames, refuses
  // the next frame as bad and NAKs it, which acknowledges the run, and commits the frame when it is
  // resent. 2 us later it sends one ACK for each frame of the run, oldest first, in consecutive
  // control columns, and then the ACK of the resent frame. The NAK made every ACK of the run stale.
  task automatic acknowledge_after_nak(input int link);
    longint earlier [4];
    longint later [4];
    longint step [4];
    int     run;
    int     frames;
    int     refused;
    int     naks_sent;
    int     idle_commits;
    real    held_ns;
    int     duplicates;
    run = random_range(19, 21);
    wait_for_messages(messages_from_bridge + 100);
    read_run_counts(link, earlier);
    $display("[%0t] %s: far end holds its ACKs for a run of %0d frames, NAKs the next and then ACKs each of the run",
             $time, link_name(link), run);

    // hold, run, NAK and acknowledge at the far end
    case (link)
      0: host0.acknowledge_after_nak(run, ACK_AFTER_NAK_GAP_NS, ACK_STALE_LIMIT_NS, ACK_RUN_STALL_NS, ACK_RUN_IDLE_NS,
                                     frames, held_ns, refused, naks_sent, idle_commits, duplicates);
      1: host1.acknowledge_after_nak(run, ACK_AFTER_NAK_GAP_NS, ACK_STALE_LIMIT_NS, ACK_RUN_STALL_NS, ACK_RUN_IDLE_NS,
                                     frames, held_ns, refused, naks_sent, idle_commits, duplicates);
      2: fabric0.acknowledge_after_nak(run, ACK_AFTER_NAK_GAP_NS, ACK_STALE_LIMIT_NS, ACK_RUN_STALL_NS, ACK_RUN_IDLE_NS,
                                       frames, held_ns, refused, naks_sent, idle_commits, duplicates);
      default: fabric1.acknowledge_after_nak(run, ACK_AFTER_NAK_GAP_NS, ACK_STALE_LIMIT_NS, ACK_RUN_STALL_NS,
                                             ACK_RUN_IDLE_NS, frames, held_ns, refused, naks_sent, idle_commits,
                                             duplicates);
    endcase
    read_run_counts(link, later);

    // check the run, the NAK, the stale count and the resend
    for (int c = 0; c < 4; c++) step[c] = (later[c] - earlier[c]) & 64'hFFFF;
    check(frames == run && refused == 1 && naks_sent == 1 && idle_commits == 0,
          $sformatf("%s sent a run of %0d frames with ACKs held (%0d in %0.1f us), one refused and NAKed (%0d, %0d NAKs) and none after the ACKs (%0d)",
                    link_name(link), run, frames, held_ns / 1000.0, refused, naks_sent, idle_commits));
    check(step[3] == longint'(frames),
          $sformatf("%s counts each of %0d ACKs before the NAK's sequence in transmit +4 (+%0d)", link_name(link),
                    frames, step[3]));
    check(step[1] == 1, $sformatf("%s counts one NAK received in transmit +2 (+%0d)", link_name(link), step[1]));
    check(step[0] == 1 && step[2] == 0 && duplicates == 0,
          $sformatf("%s resent the NAKed frame alone: one frame replayed (+%0d), no replay timeout (+%0d) and no duplicate at the far end (%0d)",
                    link_name(link), step[0], step[2], duplicates));
  endtask

  task automatic apply_link_case(input string which);
    if (which == "link_counters") return;
    if (which.substr(0, 15) == "acknowledge_run_") begin
      acknowledge_run(which.substr(16, 16).atoi());
      return;
    end
    if (which.substr(0, 18) == "acknowledge_unsent_") begin
      acknowledge_unsent(which.substr(19, 19).atoi());
      return;
    end
    if (which.substr(0, 21) == "acknowledge_after_nak_") begin
      acknowledge_after_nak(which.substr(22, 22).atoi());
      return;
    end
    if (which == "transmit_lanes") begin
      transmit_reset_lanes();
      return;
    end
    wait_for_messages(messages_from_bridge + 60);
    case (which)
      "link_restart", "link_restart_cleared": begin
        restart_host1(which == "link_restart_cleared", 0);
        wait_host1_requests(random_range(20, 60));
        reset_core_through_ctrl();
        check_epoch_totals();
      end
      "core_then_restart": begin
        reset_core_through_ctrl();
        check_epoch_totals();
        wait_host1_requests(random_range(30, 80));
        restart_host1(0, 0);
      end
      default: restart_host1(0, random_range(17, 100));
    endcase
  endtask

  // Run each link case in its own process, during the traffic and once it is over. Verilator then
  // keeps the main process in one C++ function, whose split loses a trigger variable of wait fork.
  int link_case_step = 0;

  initial begin
    wait (link_case_step == 1);
    apply_link_case(inject);
    link_case_step = 2;
    wait (link_case_step == 3);
    if (inject == "link_counters") link_counter_test();
    link_case_step = 4;
  end

  // Outcomes of the link cases, checked at the end of a run
  function automatic void check_link_case();
    if (!is_link_case(inject) || inject inside {"transmit_lanes", "link_counters"} ||
        inject.substr(0, 11) == "acknowledge_") return;
    for (int pool = 3; pool < 8; pool++) begin
      int available [2];
      if (pool inside {5, 6}) continue;
      available[0] = (host0.bridge_total[pool] - host0.consumed[pool] + 4096) % 4096;
      available[1] = (host1.bridge_total[pool] - host1.consumed[pool] + 4096) % 4096;
      check(host_total_fits(pool, available[0]) && host_total_fits(pool, available[1]),
            $sformatf("host pool %0d at its size %0d or up to 12 above at the end (%0d and %0d)", pool,
                      host_pool_size(pool), available[0], available[1]));
    end
    check(host1.count_restarts == (inject == "restart_repeat" ? 2 : 1),
          $sformatf("host 1 reset its link end as the case asks (%0d restarts)", host1.count_restarts));
    check(host0.count_credit_excess + host1.count_credit_excess == 0,
          $sformatf("every credit word after the ANSWER within the pool sizes (%0d and %0d beyond; host 0: %s; host 1: %s)",
                    host0.count_credit_excess, host1.count_credit_excess, host0.first_credit_excess,
                    host1.first_credit_excess));
  endfunction

  function automatic void check_partner_clean(input string name, input int frame_errors, input int code_errors,
                                              input int bad_controls);
    check(frame_errors == 0 && code_errors == 0 && bad_controls == 0,
          $sformatf("%s: bridge output clean (frame errors %0d, code errors %0d, bad control words %0d)",
                    name, frame_errors, code_errors, bad_controls));
  endfunction

  initial begin
    bit all_up;
    realtime deadline;
    realtime last_report;
    realtime last_progress;
    int progress_mark;

    void'($value$plusargs("scenario=%s", scenario));
    void'($value$plusargs("inject=%s", inject));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("timeout_us=%d", timeout_us));
    void'($value$plusargs("reset_after_messages=%d", reset_after_messages));
    random_state = seed * 32'h9E37_79B9 + 7;
    $display("bridge testbench: scenario %s, injection %s, seed %0d, limit %0d us", scenario, inject, seed,
             timeout_us);
    if (!(inject inside {"none", "errors", "retrain", "transmit", "core", "links", "partner", "bridge", "sram",
                         "sram_long", "mgmt", "receive"}) && !is_link_case(inject)) begin
      $display("FAIL: unknown injection %s", inject);
      $display("0 passed, 1 failed");
      $fatal(1, "unknown injection");
    end
    if (bm_configure(scenario, seed) != 0) begin
      $display("FAIL: the model does not know scenario %s", scenario);
      $display("0 passed, 1 failed");
      $fatal(1, "unknown scenario");
    end
    set_up_partners();
    measurements = bm_measurements();
    fabric0.stamp_frames = 1;
    fabric1.stamp_frames = 1;
    if (measurements != 0) begin
      host0.stamp_frames = 1;
      host1.stamp_frames = 1;
      set_up_case();
    end
    set_grants();
    host0.enable = 1;
    host1.enable = 1;
    fabric0.enable = 1;
    fabric1.enable = 1;

    // reset and link-up
    #(1_000_000);
    reset_n = 1'b1;
    $display("[%0t] reset released", $time);
    wait (led_ready);
    $display("[%0t] edge clocks started", $time);
    #(100_000);
    pins_checked = 1;
    deadline = $realtime + 200.0e6;
    all_up = 0;
    while (!all_up && $realtime < deadline) begin
      #(100_000);
      all_up = host0.link_up && host1.link_up && fabric0.link_up && fabric1.link_up;
    end
    check(host0.link_up, "requester link 0 up");
    check(host1.link_up, "requester link 1 up");
    check(fabric0.link_up, "fabric link 0 up");
    check(fabric1.link_up, "fabric link 1 up");
    if (!all_up) begin
      $display("%0d passed, %0d failed", passed, failed);
      $fatal(1, "links did not come up within 200 us");
    end
    $display("[%0t] all links up", $time);
    mgmt_register_test();
    mgmt_resend_timeout();

    // traffic
    traffic = 1;
    if (measurements == 0)
      fork
        send_dropped_requests();
      join_none
    if (inject == "errors") begin
      inject_errors();
    end else if (inject inside {"retrain", "transmit", "core", "partner"}) begin
      apply_resets(inject);
    end else if (inject inside {"bridge", "sram", "sram_long", "mgmt", "receive"}) begin
      apply_domain_reset(inject);
    end else if (inject == "links") begin
      apply_link_losses();
    end else if (is_link_case(inject)) begin
      link_case_step = 1;
      wait (link_case_step == 2);
    end
    start_core_cases();

    deadline = real'(timeout_us) * 1.0e6;
    last_report = $realtime;
    last_progress = $realtime;
    progress_mark = 0;
    while (!(bm_done() != 0 && host0.idle() && host1.idle() && fabric0.idle() && fabric1.idle()) &&
           $realtime < deadline) begin
      #(1_000_000);
      if (inject == "errors" && $realtime > 300.0e6 && host0.frame_error_every != 0) stop_errors();
      if (messages_to_bridge + messages_from_bridge != progress_mark) begin
        progress_mark = messages_to_bridge + messages_from_bridge;
        last_progress = $realtime;
      end else if ($realtime - last_progress > real'(STALL_LIMIT_US) * 1.0e6) begin
        $display("[%0t] no message moved for %0d us", $time, STALL_LIMIT_US);
        break;
      end
      if ($realtime - last_report >= 50.0e6) begin
        last_report = $realtime;
        $display("[%0t] %0d messages to the bridge, %0d from it, %0d model errors", $time, messages_to_bridge,
                 messages_from_bridge, bm_errors());
      end
    end
    #(5_000_000);
    exchange();
    check_core_cases();
    if (is_link_case(inject)) begin
      link_case_step = 3;
      wait (link_case_step == 4);
    end

    // results
    check(bm_done() != 0, $sformatf("scenario complete before %0d us, with messages moving at least every %0d us",
                                    timeout_us, STALL_LIMIT_US));
    check(bm_errors() == 0, $sformatf("model reports %0d mismatches (%s)", bm_errors(), bm_last_error()));
    check(host0.count_protocol_errors == 0, $sformatf("host0 link protocol (%s)", host0.first_protocol_error));
    check(host1.count_protocol_errors == 0, $sformatf("host1 link protocol (%s)", host1.first_protocol_error));
    check(fabric0.count_protocol_errors == 0, $sformatf("fabric0 link protocol (%s)", fabric0.first_protocol_error));
    check(fabric1.count_protocol_errors == 0, $sformatf("fabric1 link protocol (%s)", fabric1.first_protocol_error));
    if (inject == "none") begin
      check_partner_clean("host0", host0.count_frame_errors, host0.count_code_errors, host0.count_bad_controls);
      check_partner_clean("host1", host1.count_frame_errors, host1.count_code_errors, host1.count_bad_controls);
      check_partner_clean("fabric0", fabric0.count_frame_errors, fabric0.count_code_errors, fabric0.count_bad_controls);
      check_partner_clean("fabric1", fabric1.count_frame_errors, fabric1.count_code_errors, fabric1.count_bad_controls);
    end
    if (inject == "errors") begin
      check(host0.count_naks_received > 0, "bridge NAKed corrupted frames of requester link 0");
      check(fabric1.count_naks_received > 0, "bridge NAKed corrupted frames of fabric link 1");
      check(host0.count_frames_replayed > 0 && fabric1.count_frames_replayed > 0, "corrupted frames replayed");
      check(fabric0.count_frame_errors > 0 && fabric0.count_naks_sent > 0,
            "bit errors on fabric link 0 output caught and NAKed");
      check(host1.count_pauses == 1 && fabric0.count_pauses == 1, "forwarded clocks paused");
    end
    for (int link = 0; link < 4; link++) begin
      check(led_link[link], $sformatf("link %0d LED lit", link));
    end
    check(pins[0].monitor.clock_violations + pins[1].monitor.clock_violations + pins[2].monitor.clock_violations +
          pins[3].monitor.clock_violations == 0, "forwarded clocks at 300 MHz");
    check(pins[0].monitor.alignment_violations + pins[1].monitor.alignment_violations +
          pins[2].monitor.alignment_violations + pins[3].monitor.alignment_violations == 0,
          "transmit data edge-aligned with the forwarded clock");
    check(host0.longest_align_gap <= 256 && host1.longest_align_gap <= 256 && fabric0.longest_align_gap <= 256 &&
          fabric1.longest_align_gap <= 256, "alignment column at least every 256 columns");
    check(sram_violations == 0, "SRAM write strobe only with chip enable");
    check(sram_part_a.edges > 1000 && sram_part_b.edges > 1000,
          $sformatf("SRAM parts clocked (%0d and %0d edges)", sram_part_a.edges, sram_part_b.edges));
    check(sram_part_a.errors + sram_part_b.errors == 0,
          $sformatf("SRAM pins: %0d setup, hold, protocol or contention errors, %0d bursts written, %0d read",
                    sram_part_a.errors + sram_part_b.errors, sram_part_a.writes / 10, sram_part_a.reads / 10));
    check(reset_transfer_violations == 0, "no queue transfer while the core is in reset");
    $display("receive retrains per link: %0d %0d %0d %0d", retrains[0], retrains[1], retrains[2], retrains[3]);
    if (inject == "retrain") begin
      check(retrains[1] > 0 && retrains[2] > 0, $sformatf("stopped clocks retrained links 1 and 2 (%0d, %0d)",
                                                          retrains[1], retrains[2]));
      check(retrains[0] == 0 && retrains[3] == 0, "the other links did not retrain");
    end
    if (inject == "transmit")
      check(first_cycle_transmit > 0, $sformatf("frames waited at a transmit crossing as a transmit reset ended (%0d)",
                                                first_cycle_transmit));
    if (inject == "links") begin
      for (int link = 0; link < 4; link++)
        check(retrains[link] >= 2, $sformatf("link %0d retrained after its lost clock and its lane move (%0d)", link,
                                             retrains[link]));
      check(host0.count_pauses == 1 && host1.count_pauses == 1 && fabric0.count_pauses == 1 &&
            fabric1.count_pauses == 1, "every forwarded clock paused once");
      check(bm_resends(0) + bm_resends(1) > resends_before_links,
            $sformatf("writes resent after the link events (%0d before, %0d at the end)", resends_before_links,
                      bm_resends(0) + bm_resends(1)));
    end
    if (bm_resend_timeout_ps() / 64'd1_000_000 != 64'(RESEND_TIMEOUT_RESET_US))
      $display("resend copies on the fabric links: %0d %0d, resend read-backs at the SRAM pins: %0d", bm_resends(0),
               bm_resends(1), resend_reads);
    // Every pool of frames and write entries is back to its size, also after a core reset,
    // because a request of the old epoch returns no credit
    for (int pool = 0; pool < 9; pool++) begin
      int size;
      int available [2];
      if (pool inside {3, 4, 7}) continue;
      size = pool == 8 ? 16 : (pool inside {5, 6} ? 2047 : 8);
      available[0] = (host0.bridge_total[pool] - host0.consumed[pool] + 4096) % 4096;
      available[1] = (host1.bridge_total[pool] - host1.consumed[pool] + 4096) % 4096;
      check(available[0] == size && available[1] == size,
            $sformatf("host pool %0d back to its size %0d at the end (%0d and %0d)", pool, size, available[0],
                      available[1]));
    end
    if (measurements == 0)
      check(dropped_requests_sent == 14, $sformatf("14 requests sent for the bridge to drop (%0d)", dropped_requests_sent));
    // Pool 7 returns to its size too where no core reset restarted it
    if (core_resets_seen == 0) begin
      int available [2];
      available[0] = (host0.bridge_total[7] - host0.consumed[7] + 4096) % 4096;
      available[1] = (host1.bridge_total[7] - host1.consumed[7] + 4096) % 4096;
      check(available[0] == 12 && available[1] == 12,
            $sformatf("host pool 7 back to its size 12 at the end, %0d requests dropped (%0d and %0d)",
                      dropped_requests_sent, available[0], available[1]));
    end
    if (inject == "errors") begin
      $display("[%0t] LINK_STATUS polled %0d times: 0x%02h 0x%02h 0x%02h 0x%02h seen", $time, link_status_polls,
               link_status_seen[0], link_status_seen[1], link_status_seen[2], link_status_seen[3]);
      check(link_status_seen[0][5] && link_status_seen[3][5],
            "LINK_STATUS showed the bridge waiting after its NAKs on requester link 0 and fabric link 1");
      check(link_status_seen[1][3] && link_status_seen[2][3],
            "LINK_STATUS showed the bridge replaying on requester link 1 and fabric link 0");
      check(link_status_seen[0][4], "LINK_STATUS showed a frame of requester link 0 waiting for pool 0 credit");
      check(delayed_replays[0] > 0 && delayed_replays[1] > 0,
            $sformatf("host 0 and fabric 1 held a replay after a NAK (%0d and %0d times)", delayed_replays[0],
                      delayed_replays[1]));
      check(link_status_delayed[0][5] && link_status_delayed[3][5] &&
            delayed_wait_polls[0] >= 2 * delayed_replays[0] && delayed_wait_polls[1] >= 2 * delayed_replays[1],
            $sformatf("LINK_STATUS showed the wait after a NAK on links 0 and 3 in %0d and %0d polls, at least two for each held replay",
                      delayed_wait_polls[0], delayed_wait_polls[1]));
      for (int i = 0; i < 2; i++)
        check(delay_counts[i][0] >= delayed_replays[i] && delay_counts[i][1] >= delayed_replays[i] && delayed_replays[i] > 0,
              $sformatf("link %0d counted a NAK requested (+%0d) and sent (+%0d) for each of %0d held replays", 3 * i,
                        delay_counts[i][0], delay_counts[i][1], delayed_replays[i]));
      for (int i = 0; i < 2; i++)
        check(hold_counts[i][0] > 0 && hold_counts[i][1] == 0 && hold_counts[i][2] > 0,
              $sformatf("link %0d counted frames replayed (+%0d), no NAK received (+%0d) and replay timeouts (+%0d) while ACKs were held",
                        i + 1, hold_counts[i][0], hold_counts[i][1], hold_counts[i][2]));
    end
    if (inject == "partner")
      check(fabric0.count_restarts == 1 && fabric0.link_up && fabric0.count_syncs_received > 0,
            $sformatf("fabric 0 partner restarted its link once and is in step again (%0d SYNC words)",
                      fabric0.count_syncs_received));
    check_domain_resets();
    check_link_case();
    if (inject == "core")
      check(first_cycle_taken > 0, $sformatf("a transfer offered in the first cycle after a core reset is taken (%0d offered, %0d taken)",
                                              first_cycle_pops, first_cycle_taken));
    if (inject == "none") begin
      mgmt_snapshot_test();
`ifndef NETLIST
      check_counter("lookups", 0, longint'(dut.u_core.g_port[0].u_slice.count_lookups));
      check_counter("lookups", 1, longint'(dut.u_core.g_port[1].u_slice.count_lookups));
      check_counter("inserts", 0, longint'(dut.u_core.g_port[0].u_slice.count_inserts));
      check_counter("inserts", 1, longint'(dut.u_core.g_port[1].u_slice.count_inserts));
      check_counter("deletes", 0, longint'(dut.u_core.g_port[0].u_slice.count_deletes));
      check_counter("deletes", 1, longint'(dut.u_core.g_port[1].u_slice.count_deletes));
      check_counter("stale_acks", 0, longint'(dut.u_core.g_port[0].u_slice.count_stale_acks));
      check_counter("stale_acks", 1, longint'(dut.u_core.g_port[1].u_slice.count_stale_acks));
`endif
    end
    check(ready_violations == 0, "ready LED follows reset");

    host0.summary();
    host1.summary();
    fabric0.summary();
    fabric1.summary();
    check(bm_finish() == 0, "model finds every expectation met");
    if (measurements != 0) begin
      collect_stamps();
      check(inject == "none", "pin measurements run without injection");
      check(host0.count_frames_replayed + host1.count_frames_replayed + fabric0.count_frames_replayed +
            fabric1.count_frames_replayed + host0.count_duplicates + host1.count_duplicates +
            fabric0.count_duplicates + fabric1.count_duplicates + host0.count_naks_sent + host1.count_naks_sent +
            fabric0.count_naks_sent + fabric1.count_naks_sent == 0,
            "no frame replayed in either direction, so every time stamp is of a first copy");
      measure.finish(measurements[0]);
      passed += measure.passed;
      failed += measure.failed;
    end
`ifndef NETLIST
    collect_stamps();
    order[0].monitor.summary();
    order[1].monitor.summary();
    check(order[0].monitor.count_violations + order[1].monitor.count_violations == 0,
          "every line's frames leave the fabric transmit pins in the slice's forward order");
    check(order[0].monitor.count_departed + order[1].monitor.count_departed > 0,
          "forwarded frames checked for order at the fabric transmit pins");
`endif
    $display("%0d messages to the bridge, %0d from it, %0d tapped in the core", messages_to_bridge,
             messages_from_bridge, messages_tapped);
    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0) $fatal(1, "bridge testbench failed");
    $finish;
  end

endmodule
