// Management port testbench
`timescale 1ns/1ps

module tb_mgmt;

  int passed = 0;
  int failed = 0;

  `define CHECK(cond, text) \
    begin \
      if (cond) passed++; \
      else begin \
        failed++; \
        $display("  FAIL: %s (time %0t)", text, $time); \
      end \
    end

  localparam logic [7:0] FEATURES = 8'h05;

  // ------------------------------------------------------------ clocks

  // mgmt_clk comes from a PLL, so it only jitters. The microcontroller and
  // the other domains drift on their own random walks, so they meet
  // mgmt_clk at every phase.
  logic mgmt_clk = 1'b0, core_clk = 1'b0, rx_clk = 1'b0, sram_clk = 1'b0, bfm_clk = 1'b0;
  logic sram_running = 1'b1;
  real  core_drift = 0.0, rx_drift = 0.0, sram_drift = 0.0, bfm_drift = 0.0;
  real  mgmt_jitter = 0.0;

  function automatic real walk(input real drift, input real limit);
    real next;
    next = drift + (real'($urandom_range(0, 20)) - 10.0) * 0.002;
    if (next > limit)  next = limit;
    if (next < -limit) next = -limit;
    return next;
  endfunction

  initial forever begin
    #(10.0 + mgmt_jitter) mgmt_clk = !mgmt_clk;
    mgmt_jitter = (real'($urandom_range(0, 40)) - 20.0) * 0.001;
  end

  // Microcontroller bus clock, about 80 MHz and drifting by up to 2%
  initial forever begin
    #(6.25 + bfm_drive_drift()) bfm_clk = !bfm_clk;
  end

  function automatic real bfm_drive_drift();
    bfm_drift = walk(bfm_drift, 0.125);
    return bfm_drift;
  endfunction

  initial forever begin
    #(5.556 + core_drift) core_clk = !core_clk;
    core_drift = walk(core_drift, 0.2);
  end

  initial forever begin
    #(3.333 + rx_drift) rx_clk = !rx_clk;
    rx_drift = walk(rx_drift, 0.1);
  end

  initial forever begin
    #(4.167 + sram_drift);
    if (sram_running) sram_clk = !sram_clk;
    sram_drift = walk(sram_drift, 0.15);
  end

  // ------------------------------------------------------------ resets

  logic reset_pin = 1'b0;
  logic mgmt_bridge_reset, rx_bridge_reset, sram_bridge_reset;
  logic core_bridge_reset, core_request_sync, core_domain_reset;
  logic mgmt_reset;

  reset_sync mgmt_reset_sync (.clk(mgmt_clk), .async_reset(reset_pin), .sync_reset(mgmt_bridge_reset));
  reset_sync rx_reset_sync   (.clk(rx_clk),   .async_reset(reset_pin), .sync_reset(rx_bridge_reset));
  reset_sync sram_reset_sync (.clk(sram_clk), .async_reset(reset_pin), .sync_reset(sram_bridge_reset));

  // ------------------------------------------------------------ bus pins and I/O registers

  logic       ale_pin = 1'b0, rd_n_pin = 1'b1, wr_n_pin = 1'b1;
  logic       bfm_drive = 1'b0;
  logic [7:0] bfm_ad = 8'h00;
  logic [7:0] ad_sample;
  logic       ale_sample, rd_n_sample, wr_n_sample;
  logic [7:0] bus_ad_out;
  logic       bus_ad_drive, bus_int_n;
  logic [7:0] pad_out;
  logic       pad_drive;
  wire  [7:0] ad_pins;
  int         contention = 0;

  // Output buffer with the assumed 15 ns output delay; the bus floats high
  assign #15 pad_drive = bus_ad_drive;
  assign #15 pad_out   = bus_ad_out;
  assign ad_pins = pad_drive ? pad_out : bfm_drive ? bfm_ad : 8'hFF;

  always @(pad_drive or bfm_drive) begin
    if (pad_drive && bfm_drive) contention++;
  end

  always_ff @(posedge mgmt_clk or posedge mgmt_bridge_reset) begin
    if (mgmt_bridge_reset) begin
      ad_sample   <= '0;
      ale_sample  <= 1'b0;
      rd_n_sample <= 1'b1;
      wr_n_sample <= 1'b1;
    end else begin
      ad_sample   <= ad_pins;
      ale_sample  <= ale_pin;
      rd_n_sample <= rd_n_pin;
      wr_n_sample <= wr_n_pin;
    end
  end

  // ------------------------------------------------------------ management port

  logic [4:0]        reset_cause = 5'b00001;
  logic [4:0]        reset_cause_clear;
  logic              bridge_reset_request;
  logic [6:0]        domain_reset_request, domain_in_reset;
  logic [3:0]        rx_heartbeat;
  logic              rx_heartbeat0;
  logic [3:0]        link_aligned = 4'b0000;
  logic [15:0]       lane_aligned = 16'h0000;
  logic [5:0]        core_flags = 6'b000000;
  logic              core_ready;
  logic              epoch_request, epoch_acknowledge;
  logic [1:0]        epoch_data;
  logic              timeout_request, timeout_acknowledge;
  logic [15:0]       timeout_data;
  logic [16:0]       event_toggle;
  logic [6:0]        snapshot_request, snapshot_acknowledge;
  logic [7:0]        counter_read_index;
  logic [6:0][31:0]  counter_read_data;
  logic [6:0]        counter_read_hit;
  logic              delay_loaded = 1'b0;
  logic [35:0]       delay_move;
  logic              delay_direction;

  assign rx_heartbeat = {3'b000, rx_heartbeat0};

  mgmt_port #(
    .FEATURES (FEATURES)
  ) dut (
    .clk                  (mgmt_clk),
    .bridge_reset         (mgmt_bridge_reset),
    .mgmt_reset           (mgmt_reset),
    .bus_ad_sample        (ad_sample),
    .bus_ale_sample       (ale_sample),
    .bus_rd_n_sample      (rd_n_sample),
    .bus_wr_n_sample      (wr_n_sample),
    .bus_ad_out           (bus_ad_out),
    .bus_ad_drive         (bus_ad_drive),
    .bus_int_n            (bus_int_n),
    .reset_cause          (reset_cause),
    .reset_cause_clear    (reset_cause_clear),
    .bridge_reset_request (bridge_reset_request),
    .domain_reset_request (domain_reset_request),
    .domain_in_reset      (domain_in_reset),
    .pll_locked           (3'b111),
    .startup_done         (delay_loaded),
    .rx_heartbeat         (rx_heartbeat),
    .link_aligned         (link_aligned),
    .link_replaying       (4'b0010),
    .link_credit_wait     (4'b0100),
    .link_nak_wait        (4'b1000),
    .lane_aligned         (lane_aligned),
    .core_ready           (core_ready),
    .core_flags           (core_flags),
    .epoch_request        (epoch_request),
    .epoch_data           (epoch_data),
    .epoch_acknowledge    (epoch_acknowledge),
    .timeout_request      (timeout_request),
    .timeout_data         (timeout_data),
    .timeout_acknowledge  (timeout_acknowledge),
    .event_toggle         (event_toggle),
    .snapshot_request     (snapshot_request),
    .snapshot_acknowledge (snapshot_acknowledge),
    .counter_read_index   (counter_read_index),
    .counter_read_data    (counter_read_data),
    .counter_read_hit     (counter_read_hit),
    .delay_loaded         (delay_loaded),
    .delay_move           (delay_move),
    .delay_direction      (delay_direction)
  );

  // ------------------------------------------------------------ core domain

  localparam int CORE_COUNTERS = 6;
  localparam logic [CORE_COUNTERS-1:0][7:0] CORE_INDEX = {8'hC7, 8'hC0, 8'hA0, 8'h82, 8'h81, 8'h80};

  logic [31:0]                     core_cycle;
  logic [CORE_COUNTERS-1:0][31:0]  core_counters;
  logic [15:0]                     core_timeout;
  logic                            core_timeout_update;
  logic [1:0]                      core_epoch;
  logic [6:0]                      core_events = '0;
  logic [6:0]                      core_event_toggle;
  logic [7:0]                      core_ready_count;
  logic                            core_request_last;

  domain_reset_control core_reset_control (
    .clk                (core_clk),
    .bridge_reset_async (reset_pin),
    .request            (domain_reset_request[0]),
    .bridge_reset       (core_bridge_reset),
    .request_sync       (core_request_sync),
    .domain_reset       (core_domain_reset)
  );

  config_receiver #(
    .WIDTH       (16),
    .RESET_VALUE (16'd1000)
  ) core_timeout_receiver (
    .clk         (core_clk),
    .reset       (core_bridge_reset),
    .hold        (core_domain_reset),
    .request     (timeout_request),
    .data        (timeout_data),
    .acknowledge (timeout_acknowledge),
    .value       (core_timeout),
    .update      (core_timeout_update)
  );

  config_sender #(
    .WIDTH (2)
  ) core_epoch_sender (
    .clk         (core_clk),
    .reset       (core_bridge_reset),
    .load        (1'b1),
    .value       (core_epoch),
    .request     (epoch_request),
    .data        (epoch_data),
    .acknowledge (epoch_acknowledge),
    .busy        ()
  );

  counter_snapshot #(
    .N     (CORE_COUNTERS),
    .INDEX (CORE_INDEX)
  ) core_snapshot (
    .clk                  (core_clk),
    .reset                (core_bridge_reset),
    .counters             (core_counters),
    .snapshot_request     (snapshot_request[0]),
    .snapshot_acknowledge (snapshot_acknowledge[0]),
    .mgmt_clk             (mgmt_clk),
    .mgmt_reset           (mgmt_bridge_reset),
    .read_index           (counter_read_index),
    .read_data            (counter_read_data[0]),
    .read_hit             (counter_read_hit[0])
  );

  event_toggle #(
    .N (7)
  ) core_event_toggles (
    .clk    (core_clk),
    .reset  (core_bridge_reset),
    .pulse  (core_events),
    .toggle (core_event_toggle)
  );

  // Counters of one domain are all functions of one cycle count, so a
  // snapshot taken in one cycle can be recognized
  for (genvar j = 0; j < CORE_COUNTERS; j++) begin : core_counter
    assign core_counters[j] = core_cycle * 32'(j + 1) + 32'(j * 1000);
  end

  // Core model: epoch advances at each core reset, ready some cycles after it ends
  always_ff @(posedge core_clk or posedge core_bridge_reset) begin
    if (core_bridge_reset) begin
      core_cycle        <= '0;
      core_epoch        <= '0;
      core_ready_count  <= '0;
      core_ready        <= 1'b0;
      core_request_last <= 1'b0;
    end else begin
      core_cycle        <= core_cycle + 1'b1;
      core_request_last <= core_request_sync;
      if (core_request_sync && !core_request_last) core_epoch <= core_epoch + 1'b1;
      if (core_domain_reset) begin
        core_ready_count <= '0;
        core_ready       <= 1'b0;
      end else if (core_ready_count != 8'd30) begin
        core_ready_count <= core_ready_count + 1'b1;
      end else begin
        core_ready <= 1'b1;
      end
    end
  end

  // Record when a value written during a core reset lands
  int core_release_cycle = -1;
  int core_update_delay = -1;
  logic core_domain_reset_last = 1'b1;
  int core_cycles = 0;

  always @(negedge core_clk) begin
    core_cycles++;
    if (core_domain_reset_last && !core_domain_reset) core_release_cycle = core_cycles;
    if (core_timeout_update && core_release_cycle >= 0 && core_update_delay < 0)
      core_update_delay = core_cycles - core_release_cycle;
    if (core_timeout_update && core_domain_reset) begin
      failed++;
      $display("  FAIL: register write reached the core while it was in reset (time %0t)", $time);
    end
    core_domain_reset_last = core_domain_reset;
  end

  // ------------------------------------------------------------ receive domain of link 0

  localparam logic [2:0][7:0] RX_INDEX = {8'h0A, 8'h01, 8'h00};

  logic [31:0]       rx_cycle;
  logic [2:0][31:0]  rx_counters;
  logic [1:0]        rx_events = '0;
  logic [1:0]        rx_event_toggle;

  clock_heartbeat rx_clock_heartbeat (.clk(rx_clk), .reset(rx_bridge_reset), .heartbeat(rx_heartbeat0));

  for (genvar j = 0; j < 3; j++) begin : rx_counter
    assign rx_counters[j] = rx_cycle * 32'(j + 1) + 32'(j * 1000);
  end

  always_ff @(posedge rx_clk or posedge rx_bridge_reset) begin
    if (rx_bridge_reset) rx_cycle <= '0;
    else                 rx_cycle <= rx_cycle + 1'b1;
  end

  counter_snapshot #(
    .N     (3),
    .INDEX (RX_INDEX)
  ) rx_snapshot (
    .clk                  (rx_clk),
    .reset                (rx_bridge_reset),
    .counters             (rx_counters),
    .snapshot_request     (snapshot_request[3]),
    .snapshot_acknowledge (snapshot_acknowledge[3]),
    .mgmt_clk             (mgmt_clk),
    .mgmt_reset           (mgmt_bridge_reset),
    .read_index           (counter_read_index),
    .read_data            (counter_read_data[3]),
    .read_hit             (counter_read_hit[3])
  );

  event_toggle #(
    .N (2)
  ) rx_event_toggles (
    .clk    (rx_clk),
    .reset  (rx_bridge_reset),
    .pulse  (rx_events),
    .toggle (rx_event_toggle)
  );

  // ------------------------------------------------------------ SRAM domain, whose clock can stop

  localparam logic [1:0][7:0] SRAM_INDEX = {8'hE1, 8'hE0};

  logic [31:0]       sram_cycle;
  logic [1:0][31:0]  sram_counters;
  logic [1:0]        sram_events = '0;
  logic [1:0]        sram_event_toggle;

  for (genvar j = 0; j < 2; j++) begin : sram_counter
    assign sram_counters[j] = sram_cycle * 32'(j + 1) + 32'(j * 1000);
  end

  always_ff @(posedge sram_clk or posedge sram_bridge_reset) begin
    if (sram_bridge_reset) sram_cycle <= '0;
    else                   sram_cycle <= sram_cycle + 1'b1;
  end

  counter_snapshot #(
    .N     (2),
    .INDEX (SRAM_INDEX)
  ) sram_snapshot (
    .clk                  (sram_clk),
    .reset                (sram_bridge_reset),
    .counters             (sram_counters),
    .snapshot_request     (snapshot_request[1]),
    .snapshot_acknowledge (snapshot_acknowledge[1]),
    .mgmt_clk             (mgmt_clk),
    .mgmt_reset           (mgmt_bridge_reset),
    .read_index           (counter_read_index),
    .read_data            (counter_read_data[1]),
    .read_hit             (counter_read_hit[1])
  );

  // Count captures and keep the first counter of the last one
  int          sram_captures = 0;
  logic [31:0] sram_last_capture;
  logic        sram_acknowledge_last = 1'b0;

  always @(negedge sram_clk) begin
    if (snapshot_acknowledge[1] != sram_acknowledge_last) begin
      sram_captures++;
      sram_last_capture = sram_snapshot.shadow[0];
    end
    sram_acknowledge_last = snapshot_acknowledge[1];
  end

  event_toggle #(
    .N (2)
  ) sram_event_toggles (
    .clk    (sram_clk),
    .reset  (sram_bridge_reset),
    .pulse  (sram_events),
    .toggle (sram_event_toggle)
  );

  // Domains without counters in this bench answer at once
  for (genvar d = 0; d < 7; d++) begin : absent_domain
    if (d == 2 || d > 3) begin : absent
      assign snapshot_acknowledge[d] = snapshot_request[d];
      assign counter_read_data[d]    = '0;
      assign counter_read_hit[d]     = 1'b0;
    end
  end

  // Interrupt sources in the order of the port's default EVENT_BIT
  assign event_toggle = {sram_event_toggle[1], core_event_toggle[6], 3'b000, rx_event_toggle[1],
                         core_event_toggle[5], 3'b000, rx_event_toggle[0], core_event_toggle[4],
                         core_event_toggle[3], core_event_toggle[2], sram_event_toggle[0],
                         core_event_toggle[1], core_event_toggle[0]};

  assign domain_in_reset = {6'b000000, core_domain_reset};

  task automatic pulse_core_event(input int source);
    @(posedge core_clk);
    core_events[source] <= 1'b1;
    @(posedge core_clk);
    core_events[source] <= 1'b0;
  endtask

  // ------------------------------------------------------------ DELAYF model

  int tap_model [36];
  int tap_moves_while_loading = 0;

  function automatic int tap_default(input int lane);
    return lane < 16 ? 32 : 0;
  endfunction

  initial begin
    for (int i = 0; i < 36; i++) tap_model[i] = tap_default(i);
  end

  always @(posedge reset_pin) begin
    for (int i = 0; i < 36; i++) tap_model[i] = tap_default(i);
  end

  for (genvar i = 0; i < 36; i++) begin : delay_model
    always @(negedge delay_move[i]) begin
      if (!delay_loaded) tap_moves_while_loading++;
      else if (delay_direction && tap_model[i] > 0) tap_model[i]--;
      else if (!delay_direction && tap_model[i] < 127) tap_model[i]++;
    end
  end

  // Load the delays during the start-up sequence after each whole-bridge reset
  initial forever begin
    delay_loaded <= 1'b0;
    @(negedge mgmt_bridge_reset);
    repeat (48) @(posedge mgmt_clk);
    delay_loaded <= 1'b1;
    @(posedge mgmt_bridge_reset);
  end

  // ------------------------------------------------------------ monitors

  int drive_in_reset = 0;
  int bridge_reset_pulses = 0;
  logic [4:0] cause_cleared = '0;

  // Sample on the falling edge, between the register updates
  always @(negedge mgmt_clk) begin
    if (mgmt_reset && bus_ad_drive) drive_in_reset++;
    if (bridge_reset_request) bridge_reset_pulses++;
    cause_cleared = cause_cleared | reset_cause_clear;
  end

  // Watch for an event meeting a clearing write of INT_STATUS0 bit 0 in one cycle
  logic events_running = 1'b0;
  int   clear_met_event = 0;
  int   clear_met_event_lost = 0;
  logic clear_check = 1'b0;

  always @(negedge mgmt_clk) begin
    if (clear_check && !dut.int_status0[0]) clear_met_event_lost++;
    clear_check = !mgmt_reset && dut.write_commit && dut.address == 8'h0C && dut.write_data[0] &&
                  dut.event_bits[0];
    if (clear_check) clear_met_event++;
  end

  // ------------------------------------------------------------ bus-functional model

  function automatic real spread(input real base, input real extra);
    return base + extra * real'($urandom_range(0, 1000)) / 1000.0;
  endfunction

  // The microcontroller changes the bus on its own clock edges. Cycle counts
  // meet the minimum timing of the bus table at the fastest drift (12.25 ns).
  task automatic bfm_cycles(input int base, input int extra);
    repeat (base + $urandom_range(0, extra)) @(posedge bfm_clk);
  endtask

  // Address phase; returns once the address is released after ALE falls
  task automatic bus_address(input logic [7:0] address);
    bfm_cycles(1, 3);
    bfm_ad    = address;
    bfm_drive = 1'b1;
    bfm_cycles(1, 1);
    ale_pin = 1'b1;
    bfm_cycles(4, 3);
    ale_pin = 1'b0;
    bfm_cycles(1, 0);
  endtask

  task automatic bus_write(input logic [7:0] address, input logic [7:0] data);
    bus_address(address);
    bfm_ad = data;
    bfm_cycles(8, 4);
    wr_n_pin = 1'b0;
    bfm_cycles(4, 4);
    wr_n_pin = 1'b1;
    bfm_cycles(1, 0);
    bfm_drive = 1'b0;
    bfm_cycles(8, 4);
  endtask

  // Read with the timing checks of the bus table: data valid 75 ns after the
  // read strobe falls and the bus released 75 ns after it rises. The checks
  // allow 0.1 ns for the jitter of three mgmt_clk cycles.
  task automatic bus_read(input logic [7:0] address, output logic [7:0] data);
    logic [7:0] early;
    realtime    strobe_start;
    bus_address(address);
    bfm_drive = 1'b0;
    bfm_cycles(8, 4);
    rd_n_pin     = 1'b0;
    strobe_start = $realtime;
    #75.1;
    `CHECK(pad_drive, $sformatf("read of 0x%02h driven 75 ns after the strobe", address))
    early = ad_pins;
    while ($realtime - strobe_start < 100.0) @(posedge bfm_clk);
    bfm_cycles(0, 4);
    data = ad_pins;
    `CHECK(data == early, $sformatf("read of 0x%02h stable while the strobe is low", address))
    rd_n_pin     = 1'b1;
    strobe_start = $realtime;
    #75.1;
    `CHECK(!pad_drive, $sformatf("bus released 75 ns after reading 0x%02h", address))
    while ($realtime - strobe_start < 100.0) @(posedge bfm_clk);
    bfm_cycles(0, 4);
  endtask

  task automatic check_read(input logic [7:0] address, input logic [7:0] expected, input string name);
    logic [7:0] data;
    bus_read(address, data);
    `CHECK(data == expected, $sformatf("%s: read 0x%02h, expected 0x%02h", name, data, expected))
  endtask

  task automatic read_counter(input logic [7:0] index, output logic [31:0] value);
    logic [7:0] data;
    bus_write(8'h19, index);
    for (int b = 0; b < 4; b++) begin
      bus_read(8'(8'h1A + b), data);
      value[8*b +: 8] = data;
    end
  endtask

  // Poll a tap register until bit 7 shows the delay has reached its tap
  task automatic wait_tap(input logic [7:0] address);
    logic [7:0] tap;
    int         polls;
    polls = 0;
    do begin
      bus_read(address, tap);
      polls++;
    end while (tap[7] && polls < 400);
    `CHECK(!tap[7], $sformatf("tap 0x%02h settles", address))
  endtask

  task automatic wait_mgmt(input int cycles);
    repeat (cycles) @(posedge mgmt_clk);
  endtask

  task automatic snapshot_and_wait(output int polls);
    logic [7:0] busy;
    bus_write(8'h18, 8'h01);
    polls = 0;
    do begin
      bus_read(8'h18, busy);
      polls++;
    end while (busy[0] && polls < 400);
    `CHECK(!busy[0], "snapshot finishes")
  endtask

  // Check that one domain's counters were taken in one cycle inside the window
  task automatic check_domain_snapshot(input string name, input int count, input logic [7:0][7:0] index_list,
                                       input logic [31:0] cycle_low, input logic [31:0] cycle_high,
                                       output logic [31:0] cycle);
    logic [31:0] value;
    read_counter(index_list[0], cycle);
    `CHECK(cycle >= cycle_low && cycle <= cycle_high,
           $sformatf("%s snapshot cycle %0d within %0d to %0d", name, cycle, cycle_low, cycle_high))
    for (int j = 1; j < count; j++) begin
      read_counter(index_list[j], value);
      `CHECK(value == cycle * 32'(j + 1) + 32'(j * 1000),
             $sformatf("%s counter 0x%02h taken in the same cycle", name, index_list[j]))
    end
  endtask

  // ------------------------------------------------------------ test sequence

  logic [7:0]  data;
  logic [7:0]  scratch_model, mask0_model, mask1_model, index_model;
  logic [6:0]  rx_tap_model [16];
  logic [31:0] value, core_low, core_high, rx_low, rx_high, sram_low, sram_high;
  logic [31:0] core_seen, rx_seen, sram_seen, sram_before;
  localparam logic [7:0][7:0] CORE_LIST = 64'(CORE_INDEX);
  localparam logic [7:0][7:0] RX_LIST   = 64'(RX_INDEX);
  localparam logic [7:0][7:0] SRAM_LIST = 64'(SRAM_INDEX);
  int          polls, seed;
  int          settle;

  task automatic start_bridge();
    #1.0;
    reset_pin = 1'b1;
    #(spread(200.0, 50.0));
    reset_pin = 1'b0;
    @(negedge mgmt_reset);
    wait (delay_loaded);
    wait_mgmt(10);
  endtask

  task automatic take_snapshot_window();
    core_low = core_cycle;
    rx_low   = rx_cycle;
    sram_low = sram_cycle;
    snapshot_and_wait(polls);
    core_high = core_cycle;
    rx_high   = rx_cycle;
    sram_high = sram_cycle;
  endtask

  // Identification and fixed registers
  task automatic test_identification();
    $display("mgmt-dev: identification");
    check_read(8'h00, 8'h46, "ID0");
    check_read(8'h01, 8'h42, "ID1");
    check_read(8'h02, 8'h10, "VERSION");
    check_read(8'h03, FEATURES, "FEATURES");
    check_read(8'h05, 8'h00, "EPOCH after the whole-bridge reset");
  endtask

  // Scratch register and unused addresses
  task automatic test_scratch();
    $display("mgmt-dev: scratch and unused addresses");
    for (int i = 0; i < 16; i++) begin
      scratch_model = 8'($urandom);
      bus_write(8'h04, scratch_model);
      check_read(8'h04, scratch_model, "SCRATCH");
    end
    bus_write(8'h12, 8'h77);
    check_read(8'h12, 8'h00, "unused address 0x12");
    check_read(8'h60, 8'h00, "unused address 0x60");
    check_read(8'hFF, 8'h00, "unused address 0xFF");
    check_read(8'h04, scratch_model, "SCRATCH after a write to an unused address");
  endtask

  // Status registers
  task automatic test_status();
    $display("mgmt-dev: status registers");
    link_aligned = 4'b0001;
    lane_aligned = 16'hA50F;
    core_flags   = 6'b100101;
    wait_mgmt(8);
    check_read(8'h0A, 8'h1F, "CLOCK_STATUS: PLLs locked, start-up ended, link 0 clock present");
    check_read(8'h30, 8'h03, "LINK_STATUS0");
    check_read(8'h31, 8'h08, "LINK_STATUS1");
    check_read(8'h32, 8'h10, "LINK_STATUS2");
    check_read(8'h33, 8'h20, "LINK_STATUS3");
    check_read(8'h34, 8'h0F, "LANE_ALIGNED_LO");
    check_read(8'h35, 8'hA5, "LANE_ALIGNED_HI");
    check_read(8'h0B, 8'h4B, "CORE_STATUS");
    check_read(8'h09, 8'h80, "RESET_STATUS: core ready, no domain in reset");
    check_read(8'h06, 8'h01, "RESET_CAUSE");
    bus_write(8'h06, 8'h00);
    `CHECK(cause_cleared == 5'b00000, "RESET_CAUSE write of 0 clears nothing")
    bus_write(8'h06, 8'h01);
    `CHECK(cause_cleared == 5'b00001, "RESET_CAUSE write of 1 clears bit 0")
  endtask

  // Resend timeout reaching the core domain
  task automatic test_timeout();
    $display("mgmt-dev: resend timeout into the core domain");
    check_read(8'h10, 8'hE8, "RESEND_TIMEOUT_LO reset value");
    check_read(8'h11, 8'h03, "RESEND_TIMEOUT_HI reset value");
    `CHECK(core_timeout == 16'd1000, "core resend timeout after reset is 1,000")
    bus_write(8'h10, 8'h34);
    #500;
    `CHECK(core_timeout == 16'd1000, "low byte is staged until the high byte is written")
    check_read(8'h10, 8'h34, "RESEND_TIMEOUT_LO reads the staged byte");
    bus_write(8'h11, 8'h12);
    #200;
    `CHECK(core_timeout == 16'h1234, $sformatf("core resend timeout 0x%04h, expected 0x1234", core_timeout))
    bus_write(8'h11, 8'h80);
    #200;
    `CHECK(core_timeout == 16'h7FFF, "timeout above 32,767 acts as 32,767")
    check_read(8'h11, 8'h80, "RESEND_TIMEOUT_HI reads the written byte");
  endtask

  // Per-domain reset requests and a write into a domain held in reset
  task automatic test_domain_reset();
    $display("mgmt-dev: per-domain reset requests");
    bus_write(8'h08, 8'h7E);
    `CHECK(domain_reset_request == 7'h7E, "reset requests follow RESET_CTRL")
    check_read(8'h08, 8'h7E, "RESET_CTRL");
    bus_write(8'h08, 8'h00);
    `CHECK(domain_reset_request == 7'h00, "reset requests released")
    bus_write(8'h0C, 8'hFF);
    bus_write(8'h0D, 8'hFF);
    bus_write(8'h08, 8'h01);
    #100;
    `CHECK(core_domain_reset, "core domain held in reset")
    check_read(8'h09, 8'h01, "RESET_STATUS: core in reset and not ready");
    check_read(8'h0B, 8'h4A, "CORE_STATUS: core not ready");
    bus_write(8'h10, 8'h21);
    bus_write(8'h11, 8'h03);
    bus_write(8'h10, 8'h56);
    bus_write(8'h11, 8'h04);
    #1000;
    `CHECK(core_timeout == 16'h7FFF, "write to a domain in reset is not taken during the reset")
    core_update_delay = -1;
    core_release_cycle = -1;
    bus_write(8'h08, 8'h00);
    #200;
    `CHECK(core_timeout == 16'h0456, "last write to a domain in reset applied when the reset ends")
    `CHECK(core_update_delay == 1, $sformatf("write applied in the first core cycle after the reset (%0d)",
                                             core_update_delay))
    #600;
    check_read(8'h05, 8'h01, "EPOCH advanced by the core reset");
    check_read(8'h09, 8'h80, "RESET_STATUS: core ready again");
    check_read(8'h0C, 8'h08, "INT_STATUS0: core ready after the core reset");
  endtask

  // Interrupt set, clear and mask
  task automatic test_interrupts();
    $display("mgmt-dev: interrupts");
    bus_write(8'h0C, 8'hFF);
    check_read(8'h0C, 8'h00, "INT_STATUS0 cleared");
    pulse_core_event(0);
    wait_mgmt(6);
    check_read(8'h0C, 8'h01, "protocol error sets INT_STATUS0 bit 0");
    `CHECK(bus_int_n, "interrupt stays high while masked")
    bus_write(8'h0E, 8'h01);
    wait_mgmt(3);
    `CHECK(!bus_int_n, "interrupt low once enabled")
    bus_write(8'h0C, 8'h00);
    check_read(8'h0C, 8'h01, "writing 0 clears nothing");
    bus_write(8'h0C, 8'h01);
    wait_mgmt(3);
    check_read(8'h0C, 8'h00, "writing 1 clears the bit");
    `CHECK(bus_int_n, "interrupt high after the clear")
    pulse_core_event(3);
    @(posedge rx_clk) rx_events <= 2'b01;
    @(posedge rx_clk) rx_events <= 2'b00;
    @(posedge sram_clk) sram_events <= 2'b01;
    @(posedge sram_clk) sram_events <= 2'b00;
    wait_mgmt(6);
    check_read(8'h0D, 8'h05, "resend and link error set INT_STATUS1");
    check_read(8'h0C, 8'h20, "SRAM uncorrectable error sets INT_STATUS0 bit 5");
    `CHECK(bus_int_n, "other sources stay masked")
    bus_write(8'h0F, 8'h04);
    wait_mgmt(3);
    `CHECK(!bus_int_n, "INT_MASK1 enables the link error")
    bus_write(8'h0D, 8'hFF);
    bus_write(8'h0C, 8'hFF);
    wait_mgmt(3);
    `CHECK(bus_int_n, "interrupt high after clearing both groups")
    link_aligned = 4'b0011;
    wait_mgmt(6);
    check_read(8'h0C, 8'h04, "a link became aligned");
    link_aligned = 4'b0001;
    wait_mgmt(6);
    check_read(8'h0C, 8'h06, "a link lost alignment");
    bus_write(8'h0C, 8'hFF);

    // Two events in consecutive core cycles must not cancel in the crossing
    settle = 0;
    for (int trial = 0; trial < 12; trial++) begin
      @(posedge core_clk) core_events[1] <= 1'b1;
      @(posedge core_clk);
      @(posedge core_clk) core_events[1] <= 1'b0;
      wait_mgmt(8);
      bus_read(8'h0C, data);
      if (!data[4]) settle++;
      bus_write(8'h0C, 8'h10);
    end
    `CHECK(settle == 0, $sformatf("back-to-back events seen (%0d of 12 lost)", settle))

    // A steady stream of events while clearing writes land. A
    // pulse every other core cycle keeps a toggle waiting at all times.
    fork
      begin
        events_running = 1'b1;
        while (events_running) begin
          @(posedge core_clk) core_events[0] <= 1'b1;
          @(posedge core_clk) core_events[0] <= 1'b0;
        end
      end
      begin
        for (int i = 0; i < 48; i++) bus_write(8'h0C, 8'h01);
        events_running = 1'b0;
      end
    join
    $display("mgmt-dev: an event met a clearing write %0d times", clear_met_event);
    `CHECK(clear_met_event > 0, $sformatf("an event met a clearing write %0d times", clear_met_event))
    `CHECK(clear_met_event_lost == 0, "event and clearing write in one cycle leave the bit set")
    wait_mgmt(6);
    bus_write(8'h0C, 8'h01);
    check_read(8'h0C, 8'h00, "bit clears once the events stop");
    bus_write(8'h0E, 8'h00);
    bus_write(8'h0F, 8'h00);
  endtask

  // Counter snapshot from three domains on three clocks
  task automatic test_snapshot();
    $display("mgmt-dev: counter snapshot");
    take_snapshot_window();
    check_read(8'h1E, 8'h00, "SNAPSHOT_MISSING after a full snapshot");
    check_read(8'h0C, 8'h80, "snapshot done sets INT_STATUS0 bit 7");
    check_domain_snapshot("core", 6, CORE_LIST, core_low, core_high, core_seen);
    check_domain_snapshot("rx", 3, RX_LIST, rx_low, rx_high, rx_seen);
    check_domain_snapshot("sram", 2, SRAM_LIST, sram_low, sram_high, sram_seen);
    read_counter(8'hF0, value);
    `CHECK(value == 32'd1, "management counter: one snapshot taken")
    read_counter(8'h02, value);
    `CHECK(value == 32'd0, "unlisted index reads 0")
    #2000;
    read_counter(8'h80, value);
    `CHECK(value == core_seen, "counter values hold until the next snapshot")
  endtask

  // A domain whose clock has stopped misses the snapshot
  task automatic test_snapshot_missing();
    $display("mgmt-dev: snapshot with the SRAM clock stopped");
    bus_write(8'h0C, 8'hFF);
    sram_running = 1'b0;
    sram_before  = sram_seen;
    take_snapshot_window();
    check_read(8'h1E, 8'h02, "SNAPSHOT_MISSING names the SRAM domain");
    read_counter(8'hE0, value);
    `CHECK(value == sram_before, "stopped domain keeps its previous values")
    check_domain_snapshot("core", 6, CORE_LIST, core_low, core_high, core_seen);
    // Start another snapshot while the SRAM domain still owes the last
    // answer, and let its clock run again inside the wait. The old answer
    // must be followed by a fresh capture.
    sram_captures = 0;
    fork
      snapshot_and_wait(polls);
      begin
        wait_mgmt(100);
        sram_running = 1'b1;
      end
    join
    `CHECK(sram_captures == 2, $sformatf("late domain answered and was asked again (%0d captures)", sram_captures))
    check_read(8'h1E, 8'h00, "SNAPSHOT_MISSING clear once the clock runs");
    read_counter(8'hE0, value);
    `CHECK(value == sram_last_capture, "snapshot holds the fresh SRAM capture")
    #500;
    take_snapshot_window();
    check_read(8'h1E, 8'h00, "SNAPSHOT_MISSING clear after a full snapshot");
    check_domain_snapshot("sram", 2, SRAM_LIST, sram_low, sram_high, sram_seen);
    `CHECK(sram_seen != sram_before, "SRAM counters taken again")
    read_counter(8'hF0, value);
    `CHECK(value == 32'd4, "management counter: four snapshots taken")
  endtask

  // DELAYF taps
  task automatic test_taps();
    $display("mgmt-dev: DELAYF taps");
    check_read(8'h25, 8'h20, "RX_TAP5 reset value");
    check_read(8'h40, 8'h00, "TX_TAP0 reset value");
    bus_write(8'h25, 8'd40);
    check_read(8'h25, 8'h80 | 8'd40, "RX_TAP5 busy while stepping");
    wait_tap(8'h25);
    check_read(8'h25, 8'd40, "RX_TAP5 reached");
    `CHECK(tap_model[5] == 40, $sformatf("receive lane 5 delay at %0d taps", tap_model[5]))
    bus_write(8'h25, 8'd30);
    bus_write(8'h43, 8'd5);
    bus_write(8'h52, 8'd3);
    wait_tap(8'h25);
    wait_tap(8'h43);
    wait_tap(8'h52);
    `CHECK(tap_model[5] == 30, "receive lane 5 stepped down")
    `CHECK(tap_model[19] == 5, "transmit lane 3 stepped")
    `CHECK(tap_model[34] == 3, "transmit clock of link 2 stepped")
    check_read(8'h52, 8'd3, "TX_CLK_TAP2");
    settle = 0;
    for (int i = 0; i < 36; i++) begin
      if (i != 5 && i != 19 && i != 34 && tap_model[i] != tap_default(i)) settle++;
    end
    `CHECK(settle == 0, "no other lane moved")
  endtask

  // Whole-bridge reset key
  task automatic test_bridge_reset_key();
    $display("mgmt-dev: bridge reset key");
    bus_write(8'h07, 8'h12);
    `CHECK(bridge_reset_pulses == 0, "BRIDGE_RESET ignores other values")
    bus_write(8'h07, 8'hA5);
    `CHECK(bridge_reset_pulses == 1, "BRIDGE_RESET 0xA5 requests the whole-bridge reset")
  endtask

  // Random traffic against a register model
  task automatic test_random_traffic();
    $display("mgmt-dev: random traffic");
    mask0_model = 8'h00;
    mask1_model = 8'h00;
    index_model = 8'h02;
    bus_write(8'h19, index_model);
    for (int i = 0; i < 16; i++) rx_tap_model[i] = (i == 5) ? 7'd30 : 7'd32;
    for (int i = 0; i < 300; i++) begin
      int choice;
      logic [7:0] written;
      choice  = $urandom_range(0, 9);
      written = 8'($urandom);
      case (choice)
        0: begin bus_write(8'h04, written); scratch_model = written; end
        1: begin bus_write(8'h0E, written); mask0_model = written; end
        2: begin bus_write(8'h0F, written); mask1_model = written; end
        3: begin bus_write(8'h19, written); index_model = written; end
        4: begin
          int lane;
          lane = $urandom_range(0, 15);
          bus_write(8'(8'h20 + lane), written);
          rx_tap_model[lane] = written[6:0];
        end
        5: check_read(8'h04, scratch_model, "random SCRATCH");
        6: check_read(8'h0E, mask0_model, "random INT_MASK0");
        7: check_read(8'h0F, mask1_model, "random INT_MASK1");
        8: check_read(8'h19, index_model, "random COUNTER_INDEX");
        default: begin
          int lane;
          lane = $urandom_range(0, 15);
          bus_read(8'(8'h20 + lane), data);
          `CHECK(data[6:0] == rx_tap_model[lane], $sformatf("random RX_TAP%0d", lane))
        end
      endcase
    end
    for (int i = 0; i < 16; i++) wait_tap(8'(8'h20 + i));
    settle = 0;
    for (int i = 0; i < 16; i++) begin
      if (tap_model[i] != int'(rx_tap_model[i])) settle++;
    end
    `CHECK(settle == 0, "every receive delay at its requested tap")

    // Management reset in mid-traffic: a snapshot running and accesses
  endtask

  // whose address phase falls inside the reset
  task automatic test_mgmt_reset();
    $display("mgmt-dev: management reset in mid-traffic");
    bus_write(8'h04, 8'h5A);
    bus_write(8'h0E, 8'h81);
    bus_write(8'h0F, 8'h00);
    pulse_core_event(0);
    wait_mgmt(6);
    `CHECK(!bus_int_n, "interrupt asserted before the management reset")
    bus_write(8'h18, 8'h01);
    fork
      begin
        bus_write(8'h08, 8'h80);
      end
      begin
        @(posedge mgmt_reset);
        #(spread(1.0, 10.0));
        bus_write(8'h04, 8'hC3);
      end
    join
    check_read(8'h04, 8'h5A, "write with its address phase in the reset does nothing");
    fork
      begin
        bus_write(8'h08, 8'h80);
      end
      begin
        @(posedge mgmt_reset);
        #(spread(1.0, 10.0));
        bus_read_in_reset(8'h04, data);
        `CHECK(data == 8'h00, $sformatf("read with its address phase in the reset returns 0x%02h", data))
      end
    join
    `CHECK(drive_in_reset == 0, "bus not driven during the management reset")
    check_read(8'h0C, 8'h00, "INT_STATUS0 cleared by the management reset");
    `CHECK(bus_int_n, "interrupt released by the management reset")
    check_read(8'h0E, 8'h81, "INT_MASK0 kept through the management reset");
    check_read(8'h11, 8'h04, "RESEND_TIMEOUT_HI kept");
    check_read(8'h25, 8'(rx_tap_model[5]), "RX_TAP5 kept");
    check_read(8'h18, 8'h00, "snapshot stopped by the management reset");
    read_counter(8'h80, value);
    `CHECK(value == 32'd0, "snapshot store cleared by the management reset")
    `CHECK(core_timeout == 16'h0456, "core resend timeout kept")
  endtask

  // Access in the first cycle after the management reset ends
  task automatic test_first_cycle();
    $display("mgmt-dev: access in the first cycle after a management reset");
    first_cycle_access(1'b0);
    first_cycle_access(1'b1);
    take_snapshot_window();
    check_read(8'h1E, 8'h00, "snapshot after the management reset complete");
    check_domain_snapshot("core", 6, CORE_LIST, core_low, core_high, core_seen);
    check_domain_snapshot("rx", 3, RX_LIST, rx_low, rx_high, rx_seen);
    read_counter(8'hF0, value);
    `CHECK(value == 32'd6, $sformatf("management counter kept through management resets (%0d)", value))
  endtask

  // Whole-bridge reset in the middle of a write
  task automatic test_bridge_reset();
    $display("mgmt-dev: whole-bridge reset in mid-traffic");
    bus_write(8'h04, 8'h3C);
    fork
      begin
        bus_write(8'h04, 8'h99);
      end
      begin
        #(spread(60.0, 80.0));
        reset_pin = 1'b1;
        #(spread(100.0, 60.0));
        reset_pin = 1'b0;
      end
    join
    wait (!mgmt_reset);
    check_read(8'h04, 8'h00, "SCRATCH after the whole-bridge reset");
    check_read(8'h0E, 8'h00, "INT_MASK0 after the whole-bridge reset");
    check_read(8'h25, 8'h20, "RX_TAP5 after the whole-bridge reset");
    `CHECK(core_timeout == 16'd1000, "core resend timeout back to 1,000")
    `CHECK(drive_in_reset == 0, "bus not driven during the whole-bridge reset")
    reset_pin = 1'b1;
    #(spread(150.0, 50.0));
    reset_pin = 1'b0;
    first_cycle_read_after_bridge_reset();
    wait (delay_loaded);
    wait_mgmt(4);
    `CHECK(tap_moves_while_loading == 0, "no DELAYF move while the delays load")
    take_snapshot_window();
    read_counter(8'hF0, value);
    `CHECK(value == 32'd1, "management counter restarts after the whole-bridge reset")
    check_domain_snapshot("core", 6, CORE_LIST, core_low, core_high, core_seen);
  endtask

  initial begin
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    void'($urandom(seed));
    $display("mgmt-dev: seed %0d", seed);

    start_bridge();

    test_identification();
    test_scratch();
    test_status();
    test_timeout();
    test_domain_reset();
    test_interrupts();
    test_snapshot();
    test_snapshot_missing();
    test_taps();
    test_bridge_reset_key();
    test_random_traffic();
    test_mgmt_reset();
    test_first_cycle();
    test_bridge_reset();

    `CHECK(contention == 0, "no bus contention")
    $display("mgmt-dev: %0d passed, %0d failed", passed, failed);
    $finish;
  end

  // Read whose address phase lies inside a reset. The strobe is held long
  // enough to outlast the reset, and the data is taken at its end.
  task automatic bus_read_in_reset(input logic [7:0] address, output logic [7:0] data);
    bus_address(address);
    bfm_drive = 1'b0;
    bfm_cycles(8, 4);
    rd_n_pin = 1'b0;
    bfm_cycles(25, 4);
    data = ad_pins;
    rd_n_pin = 1'b1;
    bfm_cycles(8, 4);
  endtask

  // ALE rises in the first mgmt_clk cycle after the reset is released
  task automatic first_cycle_access(input logic write_access);
    logic [7:0] data;
    fork
      begin
        bus_write(8'h08, 8'h80);
      end
      begin
        @(negedge mgmt_reset);
        bfm_ad    = 8'h04;
        bfm_drive = 1'b1;
        #5.0;
        ale_pin = 1'b1;
        #(spread(40.0, 10.0));
        ale_pin = 1'b0;
        #5.0;
        if (write_access) begin
          bfm_ad = 8'h6B;
          #95.0;
          wr_n_pin = 1'b0;
          #45.0;
          wr_n_pin = 1'b1;
          #5.0;
          bfm_drive = 1'b0;
        end else begin
          bfm_drive = 1'b0;
          #95.0;
          rd_n_pin = 1'b0;
          #75.0;
          data = ad_pins;
          #30.0;
          rd_n_pin = 1'b1;
          `CHECK(data == 8'h5A, $sformatf("read in the first cycle after the reset: 0x%02h", data))
        end
        #100.0;
      end
    join
    if (write_access) check_read(8'h04, 8'h6B, "write in the first cycle after the reset");
  endtask

  task automatic first_cycle_read_after_bridge_reset();
    logic [7:0] data;
    @(negedge mgmt_reset);
    bfm_ad    = 8'h00;
    bfm_drive = 1'b1;
    #5.0;
    ale_pin = 1'b1;
    #45.0;
    ale_pin = 1'b0;
    #5.0;
    bfm_drive = 1'b0;
    #95.0;
    rd_n_pin = 1'b0;
    #75.0;
    data = ad_pins;
    #30.0;
    rd_n_pin = 1'b1;
    #100.0;
    `CHECK(data == 8'h46, $sformatf("read of ID0 in the first cycle after the whole-bridge reset: 0x%02h", data))
  endtask

  initial begin
    #20ms;
    $display("mgmt-dev: time-out");
    $display("mgmt-dev: %0d passed, %0d failed", passed, failed + 1);
    $finish;
  end

endmodule

