// Counter bank of one clock domain
module counter_bank #(
  parameter int             N       = 3,
  parameter logic [8*N-1:0] INDEX   = 24'h02_01_00,
  parameter int             WIDTH   = 32,
  parameter int             RATE    = 1,
  parameter int             TAIL    = 5,
  parameter logic [N-1:0]   SHORT   = '0,
  parameter logic [N-1:0]   LEVEL   = '0,
  parameter logic [N-1:0]   CLEARED = '0,
  parameter logic [N-1:0]   WATCH   = '0,
  parameter bit             BLOCK   = 1'b0
) (
  input  logic                   clk,
  input  logic                   reset,
  input  logic                   clear,
  input  logic [N-1:0][TAIL-1:0] tails,
  input  logic                   snapshot_request,
  output logic                   snapshot_acknowledge,
  output logic [N-1:0]           changed,

  input  logic                   mgmt_clk,
  input  logic                   mgmt_reset,
  input  logic [7:0]             read_index,
  output logic [31:0]            read_data,
  output logic                   read_hit
);

  localparam int PW = $clog2(N);
  localparam int TW = PW + 1;
  localparam int CW = $clog2(2 * N + 1);

  // Map every counter index to {hit, position} at elaboration. INDEX[8p+7:8p]
  // is the index of counter p.
  function automatic logic [256*TW-1:0] build_table();
    logic [256*TW-1:0] table_value;
    table_value = '0;
    for (int p = 0; p < N; p++) table_value[TW*INDEX[8*p +: 8] +: TW] = {1'b1, PW'(p)};
    return table_value;
  endfunction

  localparam logic [256*TW-1:0] TABLE = build_table();

  for (genvar p = 0; p < N; p++) begin : index_check
    for (genvar q = 0; q < p; q++) begin : pair
      if (INDEX[8*p +: 8] == INDEX[8*q +: 8]) begin : duplicate
        $error("counter_bank: index %0d listed twice", INDEX[8*p +: 8]);
      end
    end
  end

  // A counter waits at most 2N + 2 cycles between two folds, a sweep included. A level steps
  // by one at most, either way.
  if (RATE * (2 * N + 2) >= 2 ** TAIL || (LEVEL != '0 && 2 * N + 2 >= 2 ** (TAIL - 1))) begin : tail_check
    $error("counter_bank: %0d tail bits cannot hold %0d events", TAIL, RATE * (2 * N + 2));
  end

  if (|(WATCH & LEVEL)) begin : watch_check
    $error("counter_bank: a level cannot be watched for events");
  end

  if (N < 3) begin : depth_check
    $error("counter_bank: at least three counters are needed to space the writes of one counter");
  end

  // Start a snapshot when the request toggle changes. The copy cycle loads the frozen tails and
  // folds nothing, so two visits of one counter are always two cycles apart. The next copy
  // waits for one ring after the sweep, so every counter is folded once between two sweeps.
  logic          request_sync;
  logic          copy;
  logic          busy;
  logic          acknowledge_now;
  logic [CW-1:0] sweep_left;
  logic          sweep_visit;

  sync_bits request_synchronizer (
    .clk(clk), .reset(reset), .d(snapshot_request), .q(request_sync)
  );

  assign busy        = sweep_left != '0;
  assign sweep_visit = sweep_left > CW'(N);

  // Visit one counter a cycle, in a ring that restarts at 0 with each sweep
  logic [PW-1:0] pointer;

  always_ff @(posedge clk or posedge reset) begin
    if (reset) begin
      copy       <= 1'b0;
      sweep_left <= '0;
      pointer    <= '0;
    end else begin
      copy <= request_sync != snapshot_acknowledge && !busy && !copy;
      if (copy) begin
        sweep_left <= CW'(2 * N);
        pointer    <= '0;
      end else begin
        if (busy) sweep_left <= sweep_left - 1'b1;
        pointer <= pointer == PW'(N - 1) ? '0 : pointer + 1'b1;
      end
    end
  end

  // Freeze every tail at the copy, then shift one out per sweep visit
  logic [N-1:0][TAIL-1:0] frozen;

  always_ff @(posedge clk) begin
    if (copy)             frozen <= tails;
    else if (sweep_visit) frozen <= {TAIL'(0), frozen[N-1:1]};
  end

  // Restart marks and counts from 0 for one full ring after a reset, and for the cleared
  // counters after a clear. The sources restart from 0 at the same time. A clear is taken
  // one cycle late, because the sources hold their old count in the first cycle of it.
  logic          clear_seen;
  logic [CW-1:0] fresh_left, cleared_left;
  logic          cleared_sweep;
  logic          zero;

  always_comb begin
    zero = fresh_left != '0;
    if (CLEARED[pointer]) zero = zero || (sweep_visit ? cleared_sweep : clear_seen || cleared_left != '0);
  end

  always_ff @(posedge clk or posedge reset) begin
    if (reset) begin
      clear_seen    <= 1'b0;
      fresh_left    <= CW'(N);
      cleared_left  <= '0;
      cleared_sweep <= 1'b0;
    end else begin
      clear_seen <= clear;
      if (copy) begin
        if (fresh_left != '0) fresh_left <= CW'(N);
        cleared_sweep <= clear_seen || cleared_left != '0;
      end else if (fresh_left != '0) begin
        fresh_left <= fresh_left - 1'b1;
      end
      if (clear_seen) cleared_left <= CW'(N);
      else if (copy && cleared_left != '0) cleared_left <= CW'(N);
      else if (!copy && cleared_left != '0 && !(sweep_visit && !cleared_sweep)) cleared_left <= cleared_left - 1'b1;
    end
  end

  // Stage 0: take the tail, or the frozen one in a sweep. The selection is registered before
  // the mark is read, because the tail multiplexer alone spans most of a transmit cycle
  // across the die.
  logic [TAIL-1:0]  sampled;
  logic             take_valid, take_sweep, take_fresh, take_zero, take_short, take_level, take_last;
  logic [PW-1:0]    take_address;
  logic [TAIL-1:0]  take_sample;

  assign sampled = sweep_visit ? frozen[0] : tails[pointer];

  always_ff @(posedge clk or posedge reset) begin
    if (reset) begin
      take_valid   <= 1'b0;
      take_sweep   <= 1'b0;
      take_fresh   <= 1'b0;
      take_zero    <= 1'b0;
      take_short   <= 1'b0;
      take_level   <= 1'b0;
      take_last    <= 1'b0;
      take_address <= '0;
      take_sample  <= '0;
    end else begin
      take_valid   <= !copy;
      take_sweep   <= sweep_visit;
      take_fresh   <= fresh_left != '0;
      take_zero    <= zero;
      take_short   <= SHORT[pointer];
      take_level   <= LEVEL[pointer];
      take_last    <= sweep_left == CW'(N + 1);
      take_address <= pointer;
      take_sample  <= sampled;
    end
  end

  // Read the mark of the last fold and store the new one
  (* ram_style = "distributed" *) logic [TAIL-1:0] marks [N];
  logic [TAIL-1:0] take_mark;

  assign take_mark = take_zero ? '0 : marks[take_address];

  always_ff @(posedge clk) begin
    if (take_valid) marks[take_address] <= take_sample;
  end

  // Subtract the mark
  logic             fold_valid, fold_sweep, fold_fresh, fold_zero, fold_short, fold_level, fold_last;
  logic [PW-1:0]    fold_address;
  logic [TAIL-1:0]  fold_step;

  always_ff @(posedge clk or posedge reset) begin
    if (reset) begin
      fold_valid   <= 1'b0;
      fold_sweep   <= 1'b0;
      fold_fresh   <= 1'b0;
      fold_zero    <= 1'b0;
      fold_short   <= 1'b0;
      fold_level   <= 1'b0;
      fold_last    <= 1'b0;
      fold_address <= '0;
      fold_step    <= '0;
    end else begin
      fold_valid   <= take_valid;
      fold_sweep   <= take_sweep;
      fold_fresh   <= take_fresh;
      fold_zero    <= take_zero;
      fold_short   <= take_short;
      fold_level   <= take_level;
      fold_last    <= take_last;
      fold_address <= take_address;
      fold_step    <= take_sample - take_mark;
    end
  end

  // Stage 1: add the step to the count, the only adder of the bank
  (* ram_style = "distributed" *) logic [WIDTH-1:0] counts [N];
  logic [WIDTH-1:0] base;
  logic [WIDTH-1:0] step;
  logic [WIDTH-1:0] sum;

  assign base = fold_zero ? '0 : counts[fold_address];
  assign step = fold_level ? WIDTH'($signed(fold_step)) : WIDTH'(fold_step);

  always_comb begin
    sum = base + step;
    if (WIDTH > 16 && fold_short) sum = WIDTH'(sum[15:0]);
  end

  logic             write_valid, write_snapshot, write_last;
  logic [PW-1:0]    write_address;
  logic [WIDTH-1:0] write_count, write_copy;

  always_ff @(posedge clk or posedge reset) begin
    if (reset) begin
      write_valid    <= 1'b0;
      write_snapshot <= 1'b0;
      write_last     <= 1'b0;
      write_address  <= '0;
      write_count    <= '0;
      write_copy     <= '0;
    end else begin
      write_valid    <= fold_valid;
      write_snapshot <= fold_valid && (fold_sweep || fold_fresh);
      write_last     <= fold_valid && fold_last;
      write_address  <= fold_address;
      write_count    <= sum;
      write_copy     <= fold_sweep ? sum : '0;
    end
  end

  // Stage 2: write the count, and the snapshot in a sweep. The snapshot is cleared by the
  // first ring after a reset, so it reads 0 until the first sweep.
  always_ff @(posedge clk) begin
    if (write_valid) counts[write_address] <= write_count;
  end

  // Flag every change of a watched counter a cycle after it. A counter steps by RATE at most, so its
  // low bits up to RATE change with every step, where the lowest bit alone would miss an even one.
  // A clear can jump by any amount and is not always flagged, so the user takes no event during it.
  localparam int WB = RATE > 1 ? $clog2(RATE + 1) : 1;

  logic [N-1:0][WB-1:0] watched, watched_last;

  always_comb begin
    for (int i = 0; i < N; i++) watched[i] = WATCH[i] ? tails[i][WB-1:0] : '0;
  end

  always_ff @(posedge clk or posedge reset) begin
    if (reset) begin
      watched_last <= '0;
      changed      <= '0;
    end else begin
      watched_last <= watched;
      for (int i = 0; i < N; i++) changed[i] <= watched[i] != watched_last[i];
    end
  end

  // Read the snapshot from mgmt_clk. It holds still from the acknowledge until the next
  // request, which the management side sends only after it has seen the acknowledge, so
  // this path needs no synchronizer.
  logic [PW-1:0]    lookup_position;
  logic             lookup_hit;
  logic [WIDTH-1:0] snapshot_out;

  assign {lookup_hit, lookup_position} = TABLE[TW*read_index +: TW];

  if (BLOCK) begin : g_block
    (* ram_style = "block" *) logic [WIDTH-1:0] snapshot [N];

    always_ff @(posedge clk) begin
      if (write_snapshot) snapshot[write_address] <= write_copy;
    end

    always_ff @(posedge mgmt_clk) snapshot_out <= snapshot[lookup_position];
  end else begin : g_distributed
    (* ram_style = "distributed" *) logic [WIDTH-1:0] snapshot [N];

    always_ff @(posedge clk) begin
      if (write_snapshot) snapshot[write_address] <= write_copy;
    end

    always_ff @(posedge mgmt_clk) snapshot_out <= snapshot[lookup_position];
  end

  assign acknowledge_now = write_last;

  always_ff @(posedge clk or posedge reset) begin
    if (reset)                snapshot_acknowledge <= 1'b0;
    else if (acknowledge_now) snapshot_acknowledge <= request_sync;
  end

  logic hit;

  always_ff @(posedge mgmt_clk or posedge mgmt_reset) begin
    if (mgmt_reset) begin
      hit       <= 1'b0;
      read_data <= '0;
      read_hit  <= 1'b0;
    end else begin
      hit       <= lookup_hit;
      read_hit  <= hit;
      read_data <= hit ? 32'(snapshot_out) : '0;
    end
  end

`ifndef SYNTHESIS
  // Check that no counter steps by more than RATE in a cycle, and that none holds more
  // unfolded events than its tail can tell apart
  for (genvar i = 0; i < N; i++) begin : g_check
    logic [TAIL-1:0] tail_last, change;
    longint          amount, total, total_next, anchor, total_at_copy, pending;
    logic            restart;

    assign change     = tails[i] - tail_last;
    assign amount     = LEVEL[i] ? longint'($signed(change)) : longint'(change);
    assign total_next = total + amount;
    assign pending    = total_next - anchor;
    assign restart    = CLEARED[i] && (clear || clear_seen);

    always_ff @(posedge clk or posedge reset) begin
      if (reset) begin
        tail_last     <= '0;
        total         <= 0;
        anchor        <= 0;
        total_at_copy <= 0;
      end else begin
        tail_last <= tails[i];
        if (restart) begin
          total  <= 0;
          anchor <= 0;
        end else begin
          assert (LEVEL[i] ? amount <= 1 && amount >= -1 : amount <= longint'(RATE))
            else $error("counter_bank: counter %0d stepped by %0d in one cycle", i, amount);
          assert (LEVEL[i] ? pending < 2 ** (TAIL - 1) && pending > -(2 ** (TAIL - 1)) : pending < 2 ** TAIL)
            else $error("counter_bank: counter %0d holds %0d unfolded events", i, pending);
          total <= total_next;
          if (copy) total_at_copy <= total_next;
          if (!copy && pointer == PW'(i)) anchor <= sweep_visit ? total_at_copy : total_next;
        end
      end
    end
  end
`endif

endmodule
