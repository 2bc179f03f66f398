// Core counters, events and status
module core_monitor
  import bridge_pkg::*;
(
  input  logic                  clk,
  input  logic                  core_reset,
  input  logic                  bridge_reset,

  input  logic [1:0][7:0][31:0] classifier_counters,
  input  logic [1:0][3:0][31:0] frontier_counters,
  input  logic [1:0][7:0][31:0] slice_counters,
  input  logic [1:0][31:0]      slice_long_probes,
  input  logic [1:0][3:0][31:0] retention_counters,
  input  logic [1:0][31:0]      retention_bad_payload,
  input  logic [3:0][1:0][15:0] link_counters,
  input  logic [1:0][4:0][31:0] transmit_counters,

  input  logic [1:0]            request_stalled,
  input  logic [1:0]            request_released,
  input  logic [1:0]            request_refused,
  input  logic [1:0]            stall_full,
  input  logic [1:0]            overflow_full,
  input  logic [1:0]            no_free_entry,
  input  logic [1:0]            tables_ready,
  input  logic [1:0]            protocol_error,

  input  logic [1:0]            epoch_valid,
  input  logic [1:0]            epoch_ready,
  input  logic [1:0][3:0]       epoch_type,
  input  logic [1:0]            epoch_last,

  output logic                  core_ready,
  output logic [5:0]            core_flags,
  output logic [6:0]            event_toggle,

  input  logic                  snapshot_request,
  output logic                  snapshot_acknowledge,
  input  logic                  mgmt_clk,
  input  logic                  mgmt_reset,
  input  logic [7:0]            counter_read_index,
  output logic [31:0]           counter_read_data,
  output logic                  counter_read_hit
);

  logic [6:0] pulse;

  // Counter bank: at most six events a cycle (ECC words of one slice) over 2 * 76 + 2 cycles
  localparam int TAIL = 10;

  // Stall queue counters: requests stalled, released, and cycles stopped while full. Only
  // their tails are kept here, the bank holds the counts.
  logic [1:0][2:0][TAIL-1:0] stall_counters;
  logic [1:0]                stopped;

  for (genvar port = 0; port < 2; port++) begin : g_stall
    assign stopped[port] = request_refused[port] && (stall_full[port] || overflow_full[port]);

    event_counters #(
      .COUNT (3),
      .WIDTH (TAIL)
    ) u_counters (
      .clk       (clk),
      .reset     (bridge_reset),
      .increment ({3'(stopped[port]), 3'(request_released[port]), 3'(request_stalled[port])}),
      .counters  (stall_counters[port])
    );
  end

  // Ready once the tables are initialized and EPOCH has been queued on both requester links
  logic [1:0] first_word, epoch_queued;
  logic       tables_done;
  logic       core_running;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      core_running <= 1'b0;
      first_word   <= '1;
      epoch_queued <= '0;
      tables_done  <= 1'b0;
      core_ready   <= 1'b0;
      core_flags   <= '0;
    end else begin
      core_running <= 1'b1;
      for (int link = 0; link < 2; link++) begin
        if (epoch_valid[link] && epoch_ready[link]) begin
          first_word[link] <= epoch_last[link];
          if (first_word[link] && epoch_type[link] == MSG_EPOCH) epoch_queued[link] <= 1'b1;
        end
      end
      tables_done <= &tables_ready;
      core_ready  <= tables_done && &epoch_queued;
      core_flags  <= {no_free_entry, stall_full, overflow_full};
    end
  end

  // Counters that raise an interrupt, by their place in the bank. The bank flags every change of
  // them. A core reset clears the retention counters, so no event is taken while it lasts.
  localparam int WATCHED [14] = '{30, 38, 43, 47, 27, 35, 5, 13, 50, 52, 54, 56, 29, 37};

  function automatic logic [75:0] watch_mask();
    logic [75:0] mask;
    mask = '0;
    for (int i = 0; i < 14; i++) mask[WATCHED[i]] = 1'b1;
    return mask;
  endfunction

  logic [75:0] bank_changed;
  logic [13:0] changed;
  logic [1:0]  stop_level, stop_last;

  always_comb begin
    for (int i = 0; i < 14; i++) changed[i] = bank_changed[WATCHED[i]];
  end

  assign stop_level = stall_full | overflow_full;

  logic unused_changed;
  assign unused_changed = ^(bank_changed & ~watch_mask());

  always_ff @(posedge clk or posedge bridge_reset) begin
    if (bridge_reset) begin
      stop_last    <= '0;
      pulse        <= '0;
    end else begin
      stop_last    <= stop_level;
      pulse        <= !core_running ? '0 : {|changed[13:12], |changed[11:6], |changed[5:4], |changed[3:2],
                                         |(stop_level & ~stop_last), |changed[1:0], |protocol_error};
    end
  end

  event_toggle #(
    .N (7)
  ) u_events (
    .clk    (clk),
    .reset  (bridge_reset),
    .pulse  (pulse),
    .toggle (event_toggle)
  );

  // Snapshot of every core counter under its register index
  localparam int COUNTERS = 76;

  function automatic logic [8*COUNTERS-1:0] counter_indices();
    logic [8*COUNTERS-1:0] list;
    int                    n;
    list = '0;
    n    = 0;
    for (int link = 0; link < 2; link++) for (int i = 0; i < 8; i++) begin list[8*n +: 8] = 8'(32'h80 + 16*link + i); n++; end
    for (int link = 0; link < 2; link++) for (int i = 0; i < 4; i++) begin list[8*n +: 8] = 8'(32'hA0 + 16*link + i); n++; end
    for (int port = 0; port < 2; port++) for (int i = 0; i < 8; i++) begin list[8*n +: 8] = 8'(32'hC0 + 16*port + i); n++; end
    for (int port = 0; port < 2; port++) begin list[8*n +: 8] = 8'(32'hE4 + port); n++; end
    for (int port = 0; port < 2; port++) for (int i = 0; i < 4; i++) begin list[8*n +: 8] = 8'(32'hE8 + 4*port + i); n++; end
    for (int link = 0; link < 4; link++) for (int i = 0; i < 2; i++) begin list[8*n +: 8] = 8'(32'h1C + 32*link + i); n++; end
    for (int port = 0; port < 2; port++) begin
      list[8*n +: 8] = 8'(32'hC8 + 16*port); n++;
      list[8*n +: 8] = 8'(32'hC9 + 16*port); n++;
      list[8*n +: 8] = 8'(32'hCB + 16*port); n++;
    end
    for (int port = 0; port < 2; port++) begin
      for (int i = 0; i < 4; i++) begin list[8*n +: 8] = 8'(32'hCC + 16*port + i); n++; end
      list[8*n +: 8] = 8'(32'hCA + 16*port); n++;
    end
    for (int port = 0; port < 2; port++) begin list[8*n +: 8] = 8'(32'hE6 + port); n++; end
    return list;
  endfunction

  // Counters 24 + 8p + 7 are the entries in use, a level that steps either way. The core
  // reset clears the entries in use, the bad payloads, the retention counters and port
  // transmit's counters, so the bank clears them too.
  localparam logic [COUNTERS-1:0] SHORT   = {18'h0, 8'hFF, 50'h0};
  localparam logic [COUNTERS-1:0] LEVEL   = {36'h0, 8'h80, 32'h8000_0000};
  localparam logic [COUNTERS-1:0] CLEARED = {2'h0, 10'h3FF, 14'h0, 10'h3FF, 8'h80, 32'h8000_0000};

  logic [COUNTERS-1:0][31:0]     counts;
  logic [COUNTERS-1:0][TAIL-1:0] tails;
  logic [COUNTERS-1:0][31:0]     unused_high;

  always_comb begin
    counts = {slice_long_probes, transmit_counters, 192'(0), 256'(0), retention_counters, retention_bad_payload,
              slice_counters, frontier_counters, classifier_counters};
    for (int link = 0; link < 4; link++) for (int i = 0; i < 2; i++) counts[50 + 2*link + i] = 32'(link_counters[link][i]);
    for (int i = 0; i < COUNTERS; i++) tails[i] = counts[i][TAIL-1:0];
    for (int port = 0; port < 2; port++) for (int i = 0; i < 3; i++) tails[58 + 3*port + i] = stall_counters[port][i];
    for (int i = 0; i < COUNTERS; i++) unused_high[i] = {counts[i][31:TAIL], TAIL'(0)};
  end

  logic unused_counts;
  assign unused_counts = ^unused_high;

  counter_bank #(
    .N       (COUNTERS),
    .INDEX   (counter_indices()),
    .WIDTH   (32),
    .RATE    (6),
    .TAIL    (TAIL),
    .SHORT   (SHORT),
    .LEVEL   (LEVEL),
    .CLEARED (CLEARED),
    .WATCH   (watch_mask()),
    .BLOCK   (1'b1)
  ) u_snapshot (
    .clk                  (clk),
    .reset                (bridge_reset),
    .clear                (core_reset),
    .tails                (tails),
    .snapshot_request     (snapshot_request),
    .snapshot_acknowledge (snapshot_acknowledge),
    .changed              (bank_changed),
    .mgmt_clk             (mgmt_clk),
    .mgmt_reset           (mgmt_reset),
    .read_index           (counter_read_index),
    .read_data            (counter_read_data),
    .read_hit             (counter_read_hit)
  );

endmodule
