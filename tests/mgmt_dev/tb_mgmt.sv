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
  // mgmt_clk at every phase. ref_clk is the 25 MHz board oscillator.
  logic mgmt_clk = 1'b0, core_clk = 1'b0, rx_clk = 1'b0, sram_clk = 1'b0, tx_clk = 1'b0, bfm_clk = 1'b0;
  logic ref_clk = 1'b0;
  logic sram_running = 1'b1;
  real  core_drift = 0.0, rx_drift = 0.0, sram_drift = 0.0, tx_drift = 0.0, bfm_drift = 0.0;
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

  initial forever #20.0 ref_clk = !ref_clk;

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
    #(3.333 + tx_drift) tx_clk = !tx_clk;
    tx_drift = walk(tx_drift, 0.1);
  end

  initial forever begin
    #(4.167 + sram_drift);
    if (sram_running) sram_clk = !sram_clk;
    sram_drift = walk(sram_drift, 0.15);
  end

  // ------------------------------------------------------------ resets

  // The reset pin, the PLL lock flags and BRIDGE_RESET reach every domain
  // through the reset controller, as in the top level
  logic       reset_pin = 1'b0;
  logic [2:0] pll_locked = 3'b111;
  logic       bridge_reset_async;
  logic       mgmt_bridge_reset, rx_bridge_reset;
  logic       mgmt_reset;
  logic [4:0] reset_cause;
  logic [4:0] reset_cause_clear;
  logic       bridge_reset_request;

  reset_controller reset_control (
    .ref_clk              (ref_clk),
    .reset_n              (!reset_pin),
    .pll_locked           (pll_locked),
    .mgmt_clk             (mgmt_clk),
    .mgmt_reset           (mgmt_bridge_reset),
    .bridge_reset_request (bridge_reset_request),
    .cause_clear          (reset_cause_clear),
    .bridge_reset         (bridge_reset_async),
    .reset_cause          (reset_cause)
  );

  reset_sync mgmt_reset_sync (.clk(mgmt_clk), .async_reset(bridge_reset_async), .sync_reset(mgmt_bridge_reset));
  reset_sync rx_reset_sync   (.clk(rx_clk),   .async_reset(bridge_reset_async), .sync_reset(rx_bridge_reset));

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

  logic [6:0]        domain_reset_request, domain_in_reset;
  logic [3:0]        rx_heartbeat;
  logic              rx_heartbeat0;
  logic [3:0]        link_aligned = 4'b0000;
  logic [3:0]        link_replaying = 4'b0010, link_credit_wait = 4'b0100, link_nak_wait = 4'b1000;
  logic [15:0]       lane_aligned = 16'h0000;
  logic [5:0]        core_flags;
  logic              core_ready;
  logic              epoch_request, epoch_acknowledge, epoch_in_reset;
  logic [1:0]        epoch_data;
  logic              timeout_request, timeout_acknowledge, timeout_in_reset;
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
    .pll_locked           (pll_locked),
    .startup_done         (delay_loaded),
    .rx_heartbeat         (rx_heartbeat),
    .link_aligned         (link_aligned),
    .link_replaying       (link_replaying),
    .link_credit_wait     (link_credit_wait),
    .link_nak_wait        (link_nak_wait),
    .lane_aligned         (lane_aligned),
    .core_ready           (core_ready),
    .core_flags           (core_flags),
    .epoch_request        (epoch_request),
    .epoch_data           (epoch_data),
    .epoch_acknowledge    (epoch_acknowledge),
    .epoch_in_reset       (epoch_in_reset),
    .timeout_request      (timeout_request),
    .timeout_data         (timeout_data),
    .timeout_acknowledge  (timeout_acknowledge),
    .timeout_receiver_in_reset (timeout_in_reset),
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

  // Every core counter counts at a rate of its own, s / 64 a cycle with s = 64 + 5 * index
  // mod 256, so no two read alike. The counters that raise interrupts count only the events
  // that the tests add, and the tests add events to a few others. The rates run from the
  // whole-bridge reset, or from the end of the last core reset for the counters that it
  // clears. Link core counters are 16 bits.
  logic                  core_bridge_reset, core_request_sync, core_domain_reset;
  logic [31:0]           core_cycle, core_run_cycle;
  logic [255:0]          core_pulse = '0;
  logic [255:0][2:0]     core_add = '0;
  logic [255:0][31:0]    core_events;
  logic [255:0][31:0]    core_source;
  logic [15:0]           core_timeout;
  logic                  core_timeout_update;
  logic [1:0]            core_epoch;
  logic [6:0]            core_event_toggle;
  logic [1:0][7:0][31:0] classifier_counters;
  logic [1:0][3:0][31:0] frontier_counters;
  logic [1:0][7:0][31:0] slice_counters;
  logic [1:0][31:0]      slice_long_probes;
  logic [1:0][3:0][31:0] retention_counters;
  logic [1:0][31:0]      retention_bad_payload;
  logic [3:0][1:0][15:0] link_core_counters;
  logic [1:0][4:0][31:0] transmit_counters;
  logic [1:0]            request_stalled = '0, request_released = '0, request_refused = '0;
  logic [1:0]            stall_full = '0, overflow_full = '0, no_free_entry = '0;
  logic [1:0]            protocol_error = '0;
  logic [1:0]            tables_ready;
  logic [1:0]            message_valid;
  logic [1:0][3:0]       message_type;
  logic [1:0]            message_last;
  logic                  epoch_hold = 1'b0;

  function automatic bit core_watched(input int index);
    return index inside {8'hC5, 8'hD5, 8'hC3, 8'hD3, 8'hC6, 8'hD6, 8'h85, 8'h95, 8'hE9, 8'hED,
                         8'h1C, 8'h3C, 8'h5C, 8'h7C};
  endfunction

  function automatic bit core_cleared(input int index);
    return index inside {8'hC7, 8'hD7, 8'hE4, 8'hE5, [8'hE8:8'hEF], 8'hCA, [8'hCC:8'hCF], 8'hDA, [8'hDC:8'hDF]};
  endfunction

  // Entries in use are a level, which steps by one at most
  function automatic logic [31:0] rate_count(input logic [31:0] cycle, input int step);
    return 32'((longint'(cycle) * longint'(step)) >> 6);
  endfunction

  function automatic int core_step(input int index);
    if (index == 8'hC7 || index == 8'hD7) return 32 + (index >> 4);
    return 64 + (5 * index) % 256;
  endfunction

  always_comb begin
    for (int index = 0; index < 256; index++) begin
      core_source[index] = core_events[index];
      if (!core_watched(index))
        core_source[index] += rate_count(core_cleared(index) ? core_run_cycle : core_cycle, core_step(index));
    end
    for (int n = 0; n < 2; n++) begin
      for (int i = 0; i < 8; i++) classifier_counters[n][i] = core_source[8'h80 + 16 * n + i];
      for (int i = 0; i < 4; i++) frontier_counters[n][i]   = core_source[8'hA0 + 16 * n + i];
      for (int i = 0; i < 8; i++) slice_counters[n][i]      = core_source[8'hC0 + 16 * n + i];
      for (int i = 0; i < 4; i++) retention_counters[n][i]  = core_source[8'hE8 + 4 * n + i];
      retention_bad_payload[n] = core_source[8'hE4 + n];
      slice_long_probes[n]     = core_source[8'hE6 + n];
      for (int i = 0; i < 4; i++) transmit_counters[n][i] = core_source[8'hCC + 16 * n + i];
      transmit_counters[n][4] = core_source[8'hCA + 16 * n];
    end
    for (int k = 0; k < 4; k++) begin
      for (int i = 0; i < 2; i++) link_core_counters[k][i] = 16'(core_source[8'h1C + 32 * k + i]);
    end
  end

  // Count the events that the tests pulse, and clear them where the core reset clears the
  // source
  always_ff @(posedge core_clk or posedge core_bridge_reset) begin
    if (core_bridge_reset) begin
      core_events    <= '0;
      core_run_cycle <= '0;
    end else begin
      core_run_cycle <= core_domain_reset ? '0 : core_run_cycle + 1'b1;
      for (int index = 0; index < 256; index++) begin
        if (core_domain_reset && core_cleared(index)) core_events[index] <= '0;
        else core_events[index] <= core_events[index] + 32'(core_pulse[index]) + 32'(core_add[index]);
      end
    end
  end

  domain_reset_control core_reset_control (
    .clk                (core_clk),
    .bridge_reset_async (bridge_reset_async),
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
    .in_reset    (timeout_in_reset),
    .value       (core_timeout),
    .update      (core_timeout_update)
  );

  config_sender #(
    .WIDTH (2)
  ) core_epoch_sender (
    .clk         (core_clk),
    .reset       (core_bridge_reset),
    .hold        (core_domain_reset),
    .load        (1'b1),
    .value       (core_epoch),
    .request     (epoch_request),
    .data        (epoch_data),
    .acknowledge (epoch_acknowledge),
    .receiver_in_reset (epoch_in_reset),
    .busy        ()
  );

  core_monitor monitor (
    .clk                   (core_clk),
    .core_reset            (core_domain_reset),
    .bridge_reset          (core_bridge_reset),
    .classifier_counters   (classifier_counters),
    .frontier_counters     (frontier_counters),
    .slice_counters        (slice_counters),
    .slice_long_probes     (slice_long_probes),
    .retention_counters    (retention_counters),
    .retention_bad_payload (retention_bad_payload),
    .link_counters         (link_core_counters),
    .transmit_counters     (transmit_counters),
    .request_stalled       (request_stalled),
    .request_released      (request_released),
    .request_refused       (request_refused),
    .stall_full            (stall_full),
    .overflow_full         (overflow_full),
    .no_free_entry         (no_free_entry),
    .tables_ready          (tables_ready),
    .protocol_error        (protocol_error),
    .epoch_valid           (message_valid),
    .epoch_ready           (2'b11),
    .epoch_type            (message_type),
    .epoch_last            (message_last),
    .core_ready            (core_ready),
    .core_flags            (core_flags),
    .event_toggle          (core_event_toggle),
    .snapshot_request      (snapshot_request[0]),
    .snapshot_acknowledge  (snapshot_acknowledge[0]),
    .mgmt_clk              (mgmt_clk),
    .mgmt_reset            (mgmt_bridge_reset),
    .counter_read_index    (counter_read_index),
    .counter_read_data     (counter_read_data[0]),
    .counter_read_hit      (counter_read_hit[0])
  );

  // Core model: the epoch advances at each core reset, the tables are ready
  // 30 cycles after it ends, and then each requester link carries a
  // FENCE_DONE and an EPOCH of three words each. The second word of the
  // FENCE_DONE carries the EPOCH type in its low bits.
  logic [7:0]      core_ready_count;
  logic            core_request_last;
  logic [1:0][2:0] message_word;

  always_ff @(posedge core_clk or posedge core_bridge_reset) begin
    if (core_bridge_reset) begin
      core_cycle        <= '0;
      core_epoch        <= '0;
      core_ready_count  <= '0;
      core_request_last <= 1'b0;
      message_word      <= '0;
    end else begin
      core_cycle        <= core_cycle + 1'b1;
      core_request_last <= core_request_sync;
      if (core_request_sync && !core_request_last) core_epoch <= core_epoch + 1'b1;
      if (core_domain_reset) begin
        core_ready_count <= '0;
        message_word     <= '0;
      end else if (core_ready_count != 8'd30) begin
        core_ready_count <= core_ready_count + 1'b1;
      end else begin
        for (int link = 0; link < 2; link++) begin
          if (message_word[link] < 3'd3 || (message_word[link] < 3'd6 && !epoch_hold)) begin
            message_word[link] <= message_word[link] + 1'b1;
          end
        end
      end
    end
  end

  assign tables_ready = {2{core_ready_count == 8'd30}};

  always_comb begin
    for (int link = 0; link < 2; link++) begin
      message_valid[link] = tables_ready[link] && (message_word[link] < 3'd3 || (message_word[link] < 3'd6 && !epoch_hold));
      message_last[link]  = message_word[link] == 3'd2 || message_word[link] == 3'd5;
      case (message_word[link])
        3'd0:    message_type[link] = 4'd11;
        3'd1:    message_type[link] = 4'd12;
        3'd3:    message_type[link] = 4'd12;
        default: message_type[link] = 4'd0;
      endcase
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

  // ------------------------------------------------------------ receive domains of the four links

  // Receive counter i of link k counts at s / 64 a cycle, s = 64 + 5 * (32k + i) mod 128,
  // and adds the events of the tests. The counters that raise interrupts count only the
  // events. Counter 0 counts the first cycles after a requested retrain, in which the link
  // can commit a frame again.
  logic [31:0]            rx_cycle;
  logic [3:0][14:0][2:0]  rx_add = '0;
  logic [3:0][14:0][15:0] rx_events;
  logic [3:0][14:0][15:0] rx_counters;
  logic [3:0][1:0]       rx_event_toggle;
  logic [3:0]            retrain_request, retrain, commit_gate;
  logic [3:0]            retrain_last, retrain_asked;
  logic [3:0][15:0]      rx_first_count;
  int                    retrain_without_gate = 0;

  clock_heartbeat rx_clock_heartbeat (.clk(rx_clk), .reset(rx_bridge_reset), .heartbeat(rx_heartbeat0));

  always_ff @(posedge rx_clk or posedge rx_bridge_reset) begin
    if (rx_bridge_reset) begin
      rx_cycle  <= '0;
      rx_events <= '0;
    end else begin
      rx_cycle <= rx_cycle + 1'b1;
      for (int k = 0; k < 4; k++) for (int i = 0; i < 15; i++) rx_events[k][i] <= rx_events[k][i] + 16'(rx_add[k][i]);
    end
  end

  for (genvar k = 0; k < 4; k++) begin : rx_link
    for (genvar i = 0; i < 15; i++) begin : rx_counter
      if (i == 0) begin : first_cycles
        assign rx_counters[k][i] = rx_first_count[k];
      end else begin : pattern
        if (i inside {1, 6, 7, 8}) begin : watched
          assign rx_counters[k][i] = rx_events[k][i];
        end else begin : counting
          assign rx_counters[k][i] = 16'(rate_count(rx_cycle, 64 + (5 * (32 * k + i)) % 128)) + rx_events[k][i];
        end
      end
    end

    // The request path of the top level: a synchronizer and the retrain control
    sync_bits retrain_sync (
      .clk(rx_clk), .reset(rx_bridge_reset), .d(domain_reset_request[3 + k]), .q(retrain_request[k])
    );

    link_rx_control control (
      .clk(rx_clk), .reset(rx_bridge_reset), .aligned(1'b1), .clock_lost(retrain_request[k]), .synced(1'b1),
      .gate(commit_gate[k]), .retrain(retrain[k]), .up(), .nak_now(), .count_retrain()
    );

    always_ff @(posedge rx_clk or posedge rx_bridge_reset) begin
      if (rx_bridge_reset) begin
        retrain_last[k]   <= 1'b0;
        retrain_asked[k]  <= 1'b0;
        rx_first_count[k] <= '0;
      end else begin
        retrain_last[k] <= retrain[k];
        if (retrain_request[k]) retrain_asked[k] <= 1'b1;
        if (retrain_last[k] && !retrain[k] && retrain_asked[k]) begin
          rx_first_count[k] <= rx_first_count[k] + 1'b1;
          retrain_asked[k]  <= 1'b0;
        end
      end
    end

    always @(posedge retrain[k]) begin
      if (!commit_gate[k]) retrain_without_gate++;
    end

    receive_monitor #(
      .LINK (k)
    ) monitor (
      .clk                  (rx_clk),
      .reset                (rx_bridge_reset),
      .counters             (rx_counters[k]),
      .event_toggle         (rx_event_toggle[k]),
      .snapshot_request     (snapshot_request[3 + k]),
      .snapshot_acknowledge (snapshot_acknowledge[3 + k]),
      .mgmt_clk             (mgmt_clk),
      .mgmt_reset           (mgmt_bridge_reset),
      .counter_read_index   (counter_read_index),
      .counter_read_data    (counter_read_data[3 + k]),
      .counter_read_hit     (counter_read_hit[3 + k])
    );
  end

  // ------------------------------------------------------------ transmit domain

  // Transmit counter i of link k counts at (24 + 10k + i) / 64 a cycle. Counter 0 of
  // link 0 counts the first cycles after a requested transmit reset.
  logic                  tx_bridge_reset, tx_domain_reset, tx_reset_last, tx_request_sync, tx_asked;
  logic [31:0]           tx_cycle;
  logic [15:0]           tx_first_count;
  logic [3:0][9:0][15:0] tx_counters;

  domain_reset_control tx_reset_control (
    .clk(tx_clk), .bridge_reset_async(bridge_reset_async), .request(domain_reset_request[2]),
    .bridge_reset(tx_bridge_reset), .request_sync(tx_request_sync), .domain_reset(tx_domain_reset)
  );

  always_ff @(posedge tx_clk or posedge tx_bridge_reset) begin
    if (tx_bridge_reset) begin
      tx_cycle       <= '0;
      tx_reset_last  <= 1'b1;
      tx_asked       <= 1'b0;
      tx_first_count <= '0;
    end else begin
      tx_cycle      <= tx_cycle + 1'b1;
      tx_reset_last <= tx_domain_reset;
      if (tx_request_sync) tx_asked <= 1'b1;
      if (tx_reset_last && !tx_domain_reset && tx_asked) begin
        tx_first_count <= tx_first_count + 1'b1;
        tx_asked       <= 1'b0;
      end
    end
  end

  always_comb begin
    for (int k = 0; k < 4; k++) for (int i = 0; i < 10; i++) tx_counters[k][i] = 16'(rate_count(tx_cycle, 24 + 10 * k + i));
    tx_counters[0][0] = tx_first_count;
  end

  transmit_monitor tx_monitor (
    .clk                  (tx_clk),
    .reset                (tx_bridge_reset),
    .counters             (tx_counters),
    .snapshot_request     (snapshot_request[2]),
    .snapshot_acknowledge (snapshot_acknowledge[2]),
    .mgmt_clk             (mgmt_clk),
    .mgmt_reset           (mgmt_bridge_reset),
    .counter_read_index   (counter_read_index),
    .counter_read_data    (counter_read_data[2]),
    .counter_read_hit     (counter_read_hit[2])
  );

  // ------------------------------------------------------------ SRAM domain, whose clock can stop

  // SRAM counters 0xE0 to 0xE2 count at 40, 50 and 60 / 64 a cycle, and 0xE3 counts the
  // first cycles after a requested SRAM reset
  localparam logic [3:0][7:0] SRAM_INDEX = {8'hE3, 8'hE2, 8'hE1, 8'hE0};

  logic              sram_bridge_reset, sram_domain_reset, sram_reset_last, sram_request_sync, sram_asked;
  logic [31:0]       sram_cycle;
  logic [31:0]       sram_first_count;
  logic [3:0][31:0]  sram_counters;
  logic [1:0]        sram_events = '0;
  logic [1:0]        sram_event_toggle;

  domain_reset_control sram_reset_control (
    .clk(sram_clk), .bridge_reset_async(bridge_reset_async), .request(domain_reset_request[1]),
    .bridge_reset(sram_bridge_reset), .request_sync(sram_request_sync), .domain_reset(sram_domain_reset)
  );

  for (genvar j = 0; j < 3; j++) begin : sram_counter
    assign sram_counters[j] = rate_count(sram_cycle, 40 + 10 * j);
  end
  assign sram_counters[3] = sram_first_count;

  always_ff @(posedge sram_clk or posedge sram_bridge_reset) begin
    if (sram_bridge_reset) begin
      sram_cycle       <= '0;
      sram_reset_last  <= 1'b1;
      sram_asked       <= 1'b0;
      sram_first_count <= '0;
    end else begin
      sram_cycle      <= sram_cycle + 1'b1;
      sram_reset_last <= sram_domain_reset;
      if (sram_request_sync) sram_asked <= 1'b1;
      if (sram_reset_last && !sram_domain_reset && sram_asked) begin
        sram_first_count <= sram_first_count + 1'b1;
        sram_asked       <= 1'b0;
      end
    end
  end

  logic [3:0][3:0] sram_tails;

  for (genvar j = 0; j < 4; j++) begin : sram_tail
    assign sram_tails[j] = sram_counters[j][3:0];
  end

  counter_bank #(
    .N     (4),
    .INDEX (SRAM_INDEX),
    .WIDTH (32),
    .RATE  (1),
    .TAIL  (4)
  ) sram_snapshot (
    .clk                  (sram_clk),
    .reset                (sram_bridge_reset),
    .clear                (1'b0),
    .tails                (sram_tails),
    .snapshot_request     (snapshot_request[1]),
    .snapshot_acknowledge (snapshot_acknowledge[1]),
    .mgmt_clk             (mgmt_clk),
    .mgmt_reset           (mgmt_bridge_reset),
    .read_index           (counter_read_index),
    .read_data            (counter_read_data[1]),
    .read_hit             (counter_read_hit[1])
  );

  // Every source as it stood in the copy cycle of its domain's last snapshot
  logic [31:0] captured [256];

  initial for (int index = 0; index < 256; index++) captured[index] = '0;

  always @(posedge core_clk) begin
    if (monitor.u_snapshot.copy) begin
      for (int index = 0; index < 256; index++) begin
        if (pattern_of(index) == PATTERN_CORE) captured[index] = core_source[index];
        if (pattern_of(index) == PATTERN_LINK_CORE) captured[index] = 32'(core_source[index][15:0]);
      end
    end
  end

  for (genvar k = 0; k < 4; k++) begin : rx_capture
    always @(posedge rx_clk) begin
      if (rx_link[k].monitor.u_snapshot.copy) for (int i = 0; i < 15; i++) captured[32 * k + i] = 32'(rx_counters[k][i]);
    end
  end

  always @(posedge tx_clk) begin
    if (tx_monitor.u_snapshot.copy)
      for (int k = 0; k < 4; k++) for (int i = 0; i < 10; i++) captured[32 * k + 16 + i] = 32'(tx_counters[k][i]);
  end

  always @(posedge sram_clk) begin
    if (sram_snapshot.copy) for (int j = 0; j < 4; j++) captured[8'hE0 + j] = sram_counters[j];
  end

  // Count captures and keep the first counter of the last one
  int          sram_captures = 0;
  logic [31:0] sram_last_capture;
  logic        sram_acknowledge_last = 1'b0;

  always @(negedge sram_clk) begin
    if (snapshot_acknowledge[1] != sram_acknowledge_last) begin
      sram_captures++;
      sram_last_capture = captured[8'hE0];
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

  // Interrupt sources in the order of the port's event table, as in the top level
  always_comb begin
    event_toggle     = '0;
    event_toggle[0]  = core_event_toggle[0];
    event_toggle[1]  = core_event_toggle[1];
    event_toggle[2]  = sram_event_toggle[0];
    event_toggle[3]  = core_event_toggle[2];
    event_toggle[4]  = core_event_toggle[3];
    event_toggle[5]  = core_event_toggle[4];
    event_toggle[14] = core_event_toggle[5];
    event_toggle[15] = core_event_toggle[6];
    event_toggle[16] = sram_event_toggle[1];
    for (int k = 0; k < 4; k++) begin
      event_toggle[6 + k]  = rx_event_toggle[k][0];
      event_toggle[10 + k] = rx_event_toggle[k][1];
    end
  end

  assign domain_in_reset = {{rx_bridge_reset, rx_bridge_reset, rx_bridge_reset, rx_bridge_reset} | retrain,
                            tx_domain_reset, sram_domain_reset, core_domain_reset};

  // Raise a core interrupt source through the monitor's inputs: 0 protocol
  // error, 1 slice ECC uncorrectable, 2 slice stopped, 3 resend, 4 stale
  // acknowledgment, 5 dropped message, 6 ECC corrected
  task automatic pulse_core_event(input int source);
    @(posedge core_clk);
    case (source)
      0: protocol_error[0] <= 1'b1;
      1: core_pulse[8'hC6] <= 1'b1;
      2: stall_full[0] <= 1'b1;
      3: core_pulse[8'hE9] <= 1'b1;
      4: core_pulse[8'hC3] <= 1'b1;
      5: core_pulse[8'h85] <= 1'b1;
      default: core_pulse[8'hC5] <= 1'b1;
    endcase
    @(posedge core_clk);
    protocol_error <= '0;
    stall_full     <= '0;
    core_pulse     <= '0;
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

  always @(posedge mgmt_bridge_reset) begin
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

  // Sample on the falling edge, between the register updates
  always @(negedge mgmt_clk) begin
    if (mgmt_reset && bus_ad_drive) drive_in_reset++;
    if (bridge_reset_request) bridge_reset_pulses++;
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

  // Read one counter and split it by the pattern of its domain. The stamp is
  // the part that must be the same for every counter of one capture.
  typedef enum {PATTERN_CORE, PATTERN_LINK_CORE, PATTERN_RX, PATTERN_TX, PATTERN_SRAM, PATTERN_COUNT, PATTERN_NONE} pattern_t;

  function automatic pattern_t pattern_of(input int index);
    int k;
    int i;
    k = index / 32;
    i = index % 32;
    if (index >= 8'h80 && index < 8'hF0) begin
      if (index >= 8'hE0 && index <= 8'hE2) return PATTERN_SRAM;
      if (index == 8'hE3) return PATTERN_COUNT;
      if (index >= 8'hE4) return PATTERN_CORE;
      if ((index & 8'h0F) <= 7 && ((index & 8'hF0) == 8'h80 || (index & 8'hF0) == 8'h90)) return PATTERN_CORE;
      if ((index & 8'h0F) <= 3 && ((index & 8'hF0) == 8'hA0 || (index & 8'hF0) == 8'hB0)) return PATTERN_CORE;
      if ((index & 8'hF0) == 8'hC0 || (index & 8'hF0) == 8'hD0) begin
        if ((index & 8'h0F) <= 7 || (index & 8'h0F) == 10 || (index & 8'h0F) >= 12) return PATTERN_CORE;
        if ((index & 8'h0F) == 8 || (index & 8'h0F) == 9 || (index & 8'h0F) == 11) return PATTERN_COUNT;
      end
      return PATTERN_NONE;
    end
    if (index >= 8'hF0) return index == 8'hF0 ? PATTERN_COUNT : PATTERN_NONE;
    if (i == 0) return PATTERN_COUNT;
    if (i <= 14) return PATTERN_RX;
    if (i >= 16 && i <= 25) return (index == 16) ? PATTERN_COUNT : PATTERN_TX;
    if (i == 28 || i == 29) return PATTERN_LINK_CORE;
    return PATTERN_NONE;
  endfunction

  // Expected counts of the counters that count, by index
  int expected_count [256];

  // Read every index and check each counter against its source in the copy cycle
  task automatic check_all_counters(input string when);
    logic [31:0] value;
    int          bad_source, bad_zero, bad_count;
    bad_source = 0;
    bad_zero   = 0;
    bad_count  = 0;
    for (int index = 0; index < 256; index++) begin
      read_counter(8'(index), value);
      case (pattern_of(index))
        PATTERN_COUNT: begin
          if (value != 32'(expected_count[index])) begin
            bad_count++;
            $display("  counter 0x%02h reads %0d, expected %0d", index, value, expected_count[index]);
          end
        end
        PATTERN_NONE: begin
          if (value != '0) begin
            bad_zero++;
            $display("  unlisted counter 0x%02h reads 0x%08h", index, value);
          end
        end
        default: begin
          if (value != captured[index]) begin
            bad_source++;
            if (bad_source < 6) $display("  counter 0x%02h reads %0d, its source held %0d", index, value, captured[index]);
          end
        end
      endcase
    end
    `CHECK(bad_source == 0, $sformatf("%s: every counter under its own index, taken in its domain's copy cycle (%0d not)",
                                      when, bad_source))
    `CHECK(bad_zero == 0, $sformatf("%s: unlisted indices read 0 (%0d do not)", when, bad_zero))
    `CHECK(bad_count == 0, $sformatf("%s: counted events match (%0d do not)", when, bad_count))
  endtask

  task automatic start_bridge();
    #1.0;
    reset_pin = 1'b1;
    #(spread(200.0, 50.0));
    reset_pin = 1'b0;
    @(negedge mgmt_reset);
    wait (delay_loaded);
    wait_mgmt(10);
  endtask

  task automatic take_snapshot();
    snapshot_and_wait(polls);
    expected_count[8'hF0]++;
  endtask

  // Wait for the whole-bridge reset to end and the delays to load
  task automatic wait_bridge_start();
    wait (mgmt_bridge_reset);
    wait (!mgmt_bridge_reset);
    wait (delay_loaded);
    wait_mgmt(10);
  endtask

  // Every count restarts at a whole-bridge reset
  task automatic clear_expected_counts();
    for (int i = 0; i < 256; i++) expected_count[i] = 0;
  endtask

  // ------------------------------------------------------------ test sequence

  logic [7:0]  data;
  logic [7:0]  scratch_model, mask0_model, mask1_model, index_model;
  logic [6:0]  rx_tap_model [16];
  logic [31:0] value;
  int          polls, seed;
  int          settle;

  // Status registers
  task automatic test_status();
    $display("mgmt-dev: status registers");
    link_aligned = 4'b0001;
    lane_aligned = 16'hA50F;
    wait_mgmt(8);
    check_read(8'h0A, 8'h1F, "CLOCK_STATUS: PLLs locked, start-up ended, link 0 clock present");
    check_read(8'h30, 8'h03, "LINK_STATUS0");
    check_read(8'h31, 8'h08, "LINK_STATUS1");
    check_read(8'h32, 8'h10, "LINK_STATUS2");
    check_read(8'h33, 8'h20, "LINK_STATUS3");
    check_read(8'h34, 8'h0F, "LANE_ALIGNED_LO");
    check_read(8'h35, 8'hA5, "LANE_ALIGNED_HI");
    check_read(8'h0B, 8'h01, "CORE_STATUS: core ready, nothing full");
    check_read(8'h09, 8'h80, "RESET_STATUS: core ready, no domain in reset");
  endtask

  // Replay, credit and NAK waits of each link, one bit at a time, in its LINK_STATUS
  task automatic test_link_status();
    logic [3:0] replaying_before, credit_before, nak_before;
    $display("mgmt-dev: LINK_STATUS replay, credit and NAK waits");
    replaying_before = link_replaying;
    credit_before    = link_credit_wait;
    nak_before       = link_nak_wait;
    for (int link = 0; link < 4; link++) begin
      for (int bit_index = 3; bit_index <= 5; bit_index++) begin
        link_replaying   = bit_index == 3 ? 4'(1 << link) : 4'b0000;
        link_credit_wait = bit_index == 4 ? 4'(1 << link) : 4'b0000;
        link_nak_wait    = bit_index == 5 ? 4'(1 << link) : 4'b0000;
        wait_mgmt(6);
        for (int k = 0; k < 4; k++)
          check_read(8'(8'h30 + k), (k == 0 ? 8'h03 : 8'h00) | (k == link ? 8'(1 << bit_index) : 8'h00),
                     $sformatf("LINK_STATUS%0d with bit %0d of link %0d set", k, bit_index, link));
      end
    end
    link_replaying   = '0;
    link_credit_wait = '0;
    link_nak_wait    = '0;
    wait_mgmt(6);
    for (int k = 0; k < 4; k++)
      check_read(8'(8'h30 + k), k == 0 ? 8'h03 : 8'h00, $sformatf("LINK_STATUS%0d with no wait", k));
    link_replaying   = replaying_before;
    link_credit_wait = credit_before;
    link_nak_wait    = nak_before;
    wait_mgmt(6);
  endtask

  // Full flags of CORE_STATUS, one at a time, through the core monitor
  task automatic test_core_status();
    $display("mgmt-dev: CORE_STATUS full flags");
    for (int bit_index = 1; bit_index <= 6; bit_index++) begin
      @(posedge core_clk);
      case (bit_index)
        1: overflow_full[0] <= 1'b1;
        2: overflow_full[1] <= 1'b1;
        3: stall_full[0]    <= 1'b1;
        4: stall_full[1]    <= 1'b1;
        5: no_free_entry[0] <= 1'b1;
        default: no_free_entry[1] <= 1'b1;
      endcase
      wait_mgmt(6);
      check_read(8'h0B, 8'(1 << bit_index) | 8'h01, $sformatf("CORE_STATUS bit %0d", bit_index));
      @(posedge core_clk);
      overflow_full <= '0;
      stall_full    <= '0;
      no_free_entry <= '0;
    end
    wait_mgmt(6);
    check_read(8'h0B, 8'h01, "CORE_STATUS flags clear again");
    bus_write(8'h0C, 8'hFF);
  endtask

  // Core ready waits for the tables and for EPOCH on both requester links
  task automatic test_core_ready();
    $display("mgmt-dev: core ready after a core reset");
    epoch_hold = 1'b1;
    bus_write(8'h0C, 8'hFF);
    bus_write(8'h08, 8'h01);
    check_read(8'h0B, 8'h00, "CORE_STATUS: core not ready in reset");
    bus_write(8'h08, 8'h00);
    wait (tables_ready == 2'b11 && message_word == {3'd3, 3'd3});
    wait_mgmt(10);
    check_read(8'h0B, 8'h00, "CORE_STATUS: not ready before EPOCH is queued, though the tables are");
    check_read(8'h09, 8'h00, "RESET_STATUS: not ready before EPOCH is queued");
    check_read(8'h0C, 8'h00, "INT_STATUS0: no core-ready event before EPOCH");
    epoch_hold = 1'b0;
    wait_mgmt(10);
    check_read(8'h0B, 8'h01, "CORE_STATUS: ready once EPOCH is queued on both links");
    check_read(8'h09, 8'h80, "RESET_STATUS: ready once EPOCH is queued");
    check_read(8'h0C, 8'h08, "INT_STATUS0: core ready event");
    bus_write(8'h0C, 8'hFF);
  endtask

  // Every interrupt source, one at a time, with the bit it must set
  task automatic expect_interrupt(input logic [7:0] status0, input logic [7:0] status1, input string name);
    wait_mgmt(8);
    check_read(8'h0C, status0, $sformatf("INT_STATUS0 after %s", name));
    check_read(8'h0D, status1, $sformatf("INT_STATUS1 after %s", name));
    bus_write(8'h0C, 8'hFF);
    bus_write(8'h0D, 8'hFF);
  endtask

  task automatic flip_core(input int index);
    @(posedge core_clk) core_pulse[index] <= 1'b1;
    @(posedge core_clk) core_pulse[index] <= 1'b0;
  endtask

  task automatic add_rx(input int link, input int counter, input int amount);
    @(posedge rx_clk) rx_add[link][counter] <= 3'(amount);
    @(posedge rx_clk) rx_add[link][counter] <= '0;
  endtask

  task automatic add_core(input int index, input int amount);
    @(posedge core_clk) core_add[index] <= 3'(amount);
    @(posedge core_clk) core_add[index] <= '0;
  endtask

  // A counter that takes several events in one cycle raises its interrupt whatever the step
  task automatic test_counter_steps();
    $display("mgmt-dev: interrupts from counters that step by more than one");
    bus_write(8'h0C, 8'hFF);
    bus_write(8'h0D, 8'hFF);
    for (int port = 0; port < 2; port++) begin
      for (int amount = 2; amount <= 6; amount += 2) begin
        add_core(8'hC5 + 16 * port, amount);
        expect_interrupt(8'h00, 8'h10, $sformatf("%0d corrected words of slice %0d in one cycle", amount, port));
        add_core(8'hC6 + 16 * port, amount);
        expect_interrupt(8'h10, 8'h00, $sformatf("%0d uncorrectable words of slice %0d in one cycle", amount, port));
      end
      add_core(8'hC3 + 16 * port, 2);
      expect_interrupt(8'h00, 8'h02, $sformatf("two stale acknowledgments of slice %0d in one cycle", port));
      add_core(8'h85 + 16 * port, 2);
      expect_interrupt(8'h00, 8'h08, $sformatf("two messages dropped by classifier %0d in one cycle", port));
      add_core(8'hE9 + 4 * port, 2);
      expect_interrupt(8'h00, 8'h01, $sformatf("two resends of port %0d counted in one cycle", port));
    end
    for (int link = 0; link < 4; link++) begin
      add_core(8'h1C + 32 * link, 2);
      expect_interrupt(8'h00, 8'h08, $sformatf("two malformed messages at the core side of link %0d in one cycle",
                                               link));
    end
  endtask

  task automatic test_interrupt_sources();
    $display("mgmt-dev: every interrupt source");
    bus_write(8'h0C, 8'hFF);
    bus_write(8'h0D, 8'hFF);
    for (int port = 0; port < 2; port++) begin
      @(posedge core_clk) protocol_error[port] <= 1'b1;
      @(posedge core_clk) protocol_error[port] <= 1'b0;
      expect_interrupt(8'h01, 8'h00, $sformatf("a protocol error on link %0d", port));
      flip_core(8'hC6 + 16 * port);
      expect_interrupt(8'h10, 8'h00, $sformatf("an uncorrectable word in slice %0d", port));
      @(posedge core_clk) stall_full[port] <= 1'b1;
      expect_interrupt(8'h40, 8'h00, $sformatf("stall queue %0d full", port));
      @(posedge core_clk) stall_full[port] <= 1'b0;
      @(posedge core_clk) overflow_full[port] <= 1'b1;
      expect_interrupt(8'h40, 8'h00, $sformatf("overflow list %0d full", port));
      @(posedge core_clk) overflow_full[port] <= 1'b0;
      flip_core(8'hE9 + 4 * port);
      expect_interrupt(8'h00, 8'h01, $sformatf("a resend of port %0d", port));
      flip_core(8'hC3 + 16 * port);
      expect_interrupt(8'h00, 8'h02, $sformatf("a stale acknowledgment in slice %0d", port));
      flip_core(8'h85 + 16 * port);
      expect_interrupt(8'h00, 8'h08, $sformatf("a message dropped by classifier %0d", port));
      flip_core(8'hC5 + 16 * port);
      expect_interrupt(8'h00, 8'h10, $sformatf("a corrected word in slice %0d", port));
    end
    for (int link = 0; link < 4; link++) begin
      add_rx(link, 1, 1);
      expect_interrupt(8'h00, 8'h04, $sformatf("a CRC error on link %0d", link));
      add_rx(link, 7, 1);
      expect_interrupt(8'h00, 8'h04, $sformatf("a bad control word on link %0d", link));
      add_rx(link, 8, 4);
      expect_interrupt(8'h00, 8'h04, $sformatf("four code errors in one cycle on link %0d", link));
      add_rx(link, 6, 1);
      expect_interrupt(8'h00, 8'h08, $sformatf("a type link %0d does not carry", link));
      flip_core(8'h1C + 32 * link);
      expect_interrupt(8'h00, 8'h08, $sformatf("a malformed message at the core side of link %0d", link));
    end
    @(posedge sram_clk) sram_events <= 2'b01;
    @(posedge sram_clk) sram_events <= 2'b00;
    expect_interrupt(8'h20, 8'h00, "an uncorrectable SRAM word");
    @(posedge sram_clk) sram_events <= 2'b10;
    @(posedge sram_clk) sram_events <= 2'b00;
    expect_interrupt(8'h00, 8'h10, "a corrected SRAM word");

    // Counters that raise no interrupt
    flip_core(8'h80);
    flip_core(8'hC0);
    flip_core(8'hE8);
    flip_core(8'h1D);
    add_rx(0, 3, 1);
    add_rx(2, 13, 1);
    expect_interrupt(8'h00, 8'h00, "changes of counters that raise no interrupt");

    // A retention counter cleared by a core reset raises nothing
    if (core_events[8'hE9][0] == 1'b0) flip_core(8'hE9);
    wait_mgmt(8);
    bus_write(8'h0D, 8'hFF);
    bus_write(8'h08, 8'h01);
    bus_write(8'h08, 8'h00);
    wait (core_ready);
    expect_interrupt(8'h08, 8'h00, "a retention counter cleared in a core reset");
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

  // Interrupt set, clear and mask
  task automatic test_interrupts();
    $display("mgmt-dev: interrupt clear and mask");
    bus_write(8'h0C, 8'hFF);
    bus_write(8'h0D, 8'hFF);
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
    add_rx(0, 1, 1);
    @(posedge sram_clk) sram_events <= 2'b01;
    @(posedge sram_clk) sram_events <= 2'b00;
    wait_mgmt(8);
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
      @(posedge core_clk) core_pulse[8'hD6] <= 1'b1;
      repeat (2) @(posedge core_clk);
      core_pulse[8'hD6] <= 1'b0;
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
          @(posedge core_clk) protocol_error[0] <= 1'b1;
          @(posedge core_clk) protocol_error[0] <= 1'b0;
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

  // Stall queue counters, counted by the core monitor itself
  task automatic count_stall_events(input int port, input int stalled, input int released, input int stopped,
                                    input int refused_alone, input int full_alone);
    for (int n = 0; n < stalled; n++) begin
      @(posedge core_clk) request_stalled[port] <= 1'b1;
      @(posedge core_clk) request_stalled[port] <= 1'b0;
    end
    @(posedge core_clk) request_released[port] <= 1'b1;
    repeat (released - 1) @(posedge core_clk);
    @(posedge core_clk) request_released[port] <= 1'b0;
    @(posedge core_clk) begin
      request_refused[port] <= 1'b1;
      stall_full[port]      <= port == 0;
      overflow_full[port]   <= port == 1;
    end
    repeat (stopped - 1) @(posedge core_clk);
    @(posedge core_clk) begin
      stall_full[port]    <= 1'b0;
      overflow_full[port] <= 1'b0;
    end
    repeat (refused_alone - 1) @(posedge core_clk);
    @(posedge core_clk) begin
      request_refused[port] <= 1'b0;
      stall_full[port]      <= 1'b1;
    end
    repeat (full_alone) @(posedge core_clk);
    @(posedge core_clk) stall_full[port] <= 1'b0;
    expected_count[8'hC8 + 16 * port] += stalled;
    expected_count[8'hC9 + 16 * port] += released;
    expected_count[8'hCB + 16 * port] += stopped;
  endtask

  // Every counter index from a snapshot, and the clear rules
  task automatic test_counters();
    $display("mgmt-dev: every counter index");
    count_stall_events(0, 5, 7, 9, 4, 6);
    count_stall_events(1, 3, 2, 11, 5, 3);
    bus_write(8'h0C, 8'hFF);
    take_snapshot();
    check_read(8'h1E, 8'h00, "SNAPSHOT_MISSING after a full snapshot");
    check_read(8'h0C, 8'h80, "snapshot done sets INT_STATUS0 bit 7");
    check_all_counters("first snapshot");

    // A core reset clears no counter of the core domain
    $display("mgmt-dev: counters through a core reset");
    bus_write(8'h08, 8'h01);
    wait_mgmt(20);
    bus_write(8'h08, 8'h00);
    wait (core_ready);
    count_stall_events(0, 2, 1, 3, 1, 1);
    take_snapshot();
    check_all_counters("after a core reset");
  endtask

  // A domain whose clock has stopped misses the snapshot
  task automatic test_snapshot_missing();
    logic [31:0] sram_before;
    logic [31:0] sram_after;
    $display("mgmt-dev: snapshot with the SRAM clock stopped");
    bus_write(8'h0C, 8'hFF);
    read_counter(8'hE0, sram_before);
    sram_running = 1'b0;
    take_snapshot();
    check_read(8'h1E, 8'h02, "SNAPSHOT_MISSING names the SRAM domain");
    read_counter(8'hE0, value);
    `CHECK(value == sram_before, "stopped domain keeps its previous values")
    read_counter(8'hF0, value);
    `CHECK(value == 32'(expected_count[8'hF0]), "management counter taken while the SRAM clock is stopped")

    // Start another snapshot while the SRAM domain still owes the last
    // answer, and let its clock run again inside the wait. The old answer
    // must be followed by a fresh capture.
    sram_captures = 0;
    fork
      take_snapshot();
      begin
        wait_mgmt(100);
        sram_running = 1'b1;
      end
    join
    `CHECK(sram_captures == 2, $sformatf("late domain answered and was asked again (%0d captures)", sram_captures))
    check_read(8'h1E, 8'h00, "SNAPSHOT_MISSING clear once the clock runs");
    read_counter(8'hE0, sram_after);
    `CHECK(sram_after == sram_last_capture, "snapshot holds the fresh SRAM capture")
    `CHECK(sram_after != sram_before, "SRAM counters taken again")
  endtask

  // Each domain reset requested through RESET_CTRL, and the first cycle after it
  task automatic test_domain_requests();
    $display("mgmt-dev: reset requests of the SRAM, transmit and receive domains");
    for (int d = 1; d <= 6; d++) begin
      bus_write(8'h08, 8'(1 << d));
      check_read(8'h08, 8'(1 << d), $sformatf("RESET_CTRL holds bit %0d", d));
      wait_mgmt(10);
      check_read(8'h09, 8'h80 | 8'(1 << d), $sformatf("RESET_STATUS shows domain %0d in reset", d));
      if (d >= 3) begin
        check_read(8'(8'h30 + d - 3), (d == 3 ? 8'h03 : (8'h04 << (d - 3))) | 8'h04,
                   $sformatf("LINK_STATUS%0d shows the receive domain in reset", d - 3));
        // The retrain outlasts its own hold while the request stays
        wait_mgmt(40);
        `CHECK(retrain[d - 3], $sformatf("link %0d held in retrain while the request stays", d - 3))
      end
      bus_write(8'h08, 8'h00);
      wait_mgmt(20);
      check_read(8'h09, 8'h80, $sformatf("RESET_STATUS clear after domain %0d", d));
      case (d)
        1: expected_count[8'hE3]++;
        2: expected_count[8'h10]++;
        default: expected_count[32 * (d - 3)]++;
      endcase
    end
    `CHECK(retrain_without_gate == 0, "every retrain starts behind a closed commit gate")
    take_snapshot();
    check_all_counters("after the domain resets");
  endtask

  // Causes of the whole-bridge reset, each kept through the reset it records
  task automatic test_reset_cause();
    $display("mgmt-dev: RESET_CAUSE");
    check_read(8'h06, 8'h01, "RESET_CAUSE after the reset pin");
    bus_write(8'h06, 8'h00);
    check_read(8'h06, 8'h01, "RESET_CAUSE write of 0 clears nothing");
    bus_write(8'h06, 8'h01);
    check_read(8'h06, 8'h00, "RESET_CAUSE write of 1 clears bit 0");
    for (int pll = 0; pll < 3; pll++) begin
      bus_write(8'h04, 8'h77);
      #(spread(50.0, 100.0));
      pll_locked[pll] = 1'b0;
      #(spread(300.0, 300.0));
      pll_locked[pll] = 1'b1;
      wait_bridge_start();
      clear_expected_counts();
      check_read(8'h06, 8'(2 << pll), $sformatf("RESET_CAUSE after PLL %0d lost lock", pll));
      check_read(8'h04, 8'h00, $sformatf("SCRATCH cleared by the reset of PLL %0d", pll));
      bus_write(8'h06, 8'(2 << pll));
      check_read(8'h06, 8'h00, $sformatf("RESET_CAUSE cleared after PLL %0d", pll));
    end
    bus_write(8'h04, 8'h77);
    bus_write(8'h07, 8'h12);
    `CHECK(bridge_reset_pulses == 0, "BRIDGE_RESET ignores other values")
    wait_mgmt(100);
    check_read(8'h04, 8'h77, "no reset from another value of BRIDGE_RESET");
    check_read(8'h06, 8'h00, "RESET_CAUSE unchanged by another value");
    fork
      bus_write(8'h07, 8'hA5);
      first_cycle_read_after_bridge_reset();
    join
    `CHECK(bridge_reset_pulses == 1, "BRIDGE_RESET 0xA5 requests the whole-bridge reset")
    wait (delay_loaded);
    wait_mgmt(10);
    clear_expected_counts();
    check_read(8'h06, 8'h10, "RESET_CAUSE after BRIDGE_RESET");
    check_read(8'h04, 8'h00, "SCRATCH cleared by BRIDGE_RESET");
    bus_write(8'h06, 8'hFF);
    check_read(8'h06, 8'h00, "RESET_CAUSE cleared after BRIDGE_RESET");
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
  endtask

  // Management reset in mid-traffic: a snapshot running and accesses whose
  // address phase falls inside the reset
  task automatic test_mgmt_reset();
    $display("mgmt-dev: management reset in mid-traffic");
    bus_write(8'h04, 8'h5A);
    bus_write(8'h0E, 8'h81);
    bus_write(8'h0F, 8'h00);
    pulse_core_event(0);
    wait_mgmt(6);
    `CHECK(!bus_int_n, "interrupt asserted before the management reset")
    bus_write(8'h18, 8'h01);
    expected_count[8'hF0]++;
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

  // Per-domain reset requests and a write into a domain held in reset
  task automatic test_domain_reset();
    $display("mgmt-dev: core reset request");
    bus_write(8'h08, 8'h7E);
    `CHECK(domain_reset_request == 7'h7E, "reset requests follow RESET_CTRL")
    check_read(8'h08, 8'h7E, "RESET_CTRL");
    bus_write(8'h08, 8'h00);
    `CHECK(domain_reset_request == 7'h00, "reset requests released")
    wait_mgmt(60);
    expected_count[8'hE3]++;
    expected_count[8'h10]++;
    for (int k = 0; k < 4; k++) expected_count[32 * k]++;
    bus_write(8'h0C, 8'hFF);
    bus_write(8'h0D, 8'hFF);
    bus_write(8'h08, 8'h01);
    #100;
    `CHECK(core_domain_reset, "core domain held in reset")
    check_read(8'h09, 8'h01, "RESET_STATUS: core in reset and not ready");
    check_read(8'h0B, 8'h00, "CORE_STATUS: core not ready");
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
    // The port starts the write once the core's in-reset flag has crossed back, so it lands a
    // flag crossing and a request crossing after the reset, 12 core cycles at most.
    `CHECK(core_update_delay >= 1 && core_update_delay <= 12,
           $sformatf("write applied within 12 core cycles after the reset (%0d)", core_update_delay))
    #900;
    check_read(8'h05, 8'h01, "EPOCH advanced by the core reset");
    check_read(8'h09, 8'h80, "RESET_STATUS: core ready again");
    check_read(8'h0C, 8'h08, "INT_STATUS0: core ready after the core reset");
    bus_write(8'h0C, 8'hFF);
  endtask

  // Access in the first cycle after the management reset ends
  task automatic test_first_cycle();
    $display("mgmt-dev: access in the first cycle after a management reset");
    first_cycle_access(1'b0);
    first_cycle_access(1'b1);
    take_snapshot();
    check_read(8'h1E, 8'h00, "snapshot after the management reset complete");
    check_all_counters("after management resets");
  endtask

  // Whole-bridge reset from the pin in the middle of a write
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
    clear_expected_counts();
    check_read(8'h04, 8'h00, "SCRATCH after the whole-bridge reset");
    check_read(8'h0E, 8'h00, "INT_MASK0 after the whole-bridge reset");
    check_read(8'h25, 8'h20, "RX_TAP5 after the whole-bridge reset");
    check_read(8'h06, 8'h01, "RESET_CAUSE after the reset pin");
    `CHECK(core_timeout == 16'd1000, "core resend timeout back to 1,000")
    `CHECK(drive_in_reset == 0, "bus not driven during the whole-bridge reset")
    reset_pin = 1'b1;
    #(spread(150.0, 50.0));
    reset_pin = 1'b0;
    first_cycle_read_after_bridge_reset();
    wait (delay_loaded);
    wait_mgmt(4);
    `CHECK(tap_moves_while_loading == 0, "no DELAYF move while the delays load")
    take_snapshot();
    check_all_counters("after the whole-bridge reset");
  endtask

  initial begin
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    void'($urandom(seed));
    $display("mgmt-dev: seed %0d", seed);

    clear_expected_counts();
    start_bridge();

    test_identification();
    test_scratch();
    test_status();
    test_link_status();
    test_core_status();
    test_timeout();
    test_domain_reset();
    test_core_ready();
    test_interrupts();
    test_interrupt_sources();
    test_counter_steps();
    test_counters();
    test_snapshot_missing();
    test_domain_requests();
    test_taps();
    test_random_traffic();
    test_mgmt_reset();
    test_first_cycle();
    test_reset_cause();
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
