// Counter bank testbench
`timescale 1ns/1ps

module tb_counter_bank;

  // Eleven counters at three events a cycle fill a 7-bit tail to within two events
  localparam int             N       = 11;
  localparam int             RATE    = 3;
  localparam int             TAIL    = 7;
  localparam logic [N-1:0]   SHORT   = 11'b000_0000_0110;
  localparam logic [N-1:0]   LEVEL   = 11'b000_0000_1000;
  localparam logic [N-1:0]   CLEARED = 11'b000_1101_1000;
  localparam logic [N-1:0]   WATCH   = 11'b110_0001_0101;
  localparam logic [8*N-1:0] INDEX   = {8'hF3, 8'h90, 8'h81, 8'h80, 8'h41, 8'h40, 8'h22, 8'h21, 8'h20, 8'h01, 8'h00};

  int failed = 0;
  int passed = 0;

  logic clk = 1'b0, mgmt_clk = 1'b0;
  logic reset = 1'b1, mgmt_reset = 1'b1;
  logic clear = 1'b0;

  always #5.55 clk = !clk;
  always #10.0 mgmt_clk = !mgmt_clk;

  // Sources: full-width counts with their tails wired to the bank. The level steps by one
  // either way and stays within 0 to 4,096, as a slice's entries in use do.
  logic [N-1:0][31:0]     source;
  logic [N-1:0][TAIL-1:0] tails;
  int                     full_rate_percent = 90;

  always_ff @(posedge clk or posedge reset) begin
    if (reset) begin
      source <= '0;
    end else begin
      for (int i = 0; i < N; i++) begin
        if (CLEARED[i] && clear) begin
          source[i] <= '0;
        end else if (LEVEL[i]) begin
          if ($urandom_range(0, 1) == 0 && source[i] < 32'd4096) source[i] <= source[i] + 1;
          else if (source[i] > 0)                               source[i] <= source[i] - 1;
        end else begin
          logic [31:0] amount;
          amount = $urandom_range(0, 99) < full_rate_percent ? RATE : $urandom_range(0, RATE);
          source[i] <= SHORT[i] ? 32'(16'(source[i] + amount)) : source[i] + amount;
        end
      end
    end
  end

  always_comb for (int i = 0; i < N; i++) tails[i] = source[i][TAIL-1:0];

  logic       snapshot_request = 1'b0;
  logic       snapshot_acknowledge;
  logic [N-1:0] changed;
  logic [7:0] read_index = '0;
  logic [31:0] read_data;
  logic       read_hit;

  counter_bank #(
    .N       (N),
    .INDEX   (INDEX),
    .WIDTH   (32),
    .RATE    (RATE),
    .TAIL    (TAIL),
    .SHORT   (SHORT),
    .LEVEL   (LEVEL),
    .CLEARED (CLEARED),
    .WATCH   (WATCH)
  ) dut (
    .clk                  (clk),
    .reset                (reset),
    .clear                (clear),
    .tails                (tails),
    .snapshot_request     (snapshot_request),
    .snapshot_acknowledge (snapshot_acknowledge),
    .changed              (changed),
    .mgmt_clk             (mgmt_clk),
    .mgmt_reset           (mgmt_reset),
    .read_index           (read_index),
    .read_data            (read_data),
    .read_hit             (read_hit)
  );

  // Reference: every source as it stood in the copy cycle
  logic [N-1:0][31:0] captured;
  int                 copies = 0;

  always @(posedge clk) begin
    if (dut.copy) begin
      captured = source;
      copies++;
    end
  end

  // Every step of a watched source, by one to RATE, must be flagged in the cycle after it, and no
  // other counter flagged. The sources are compared as they stood one and two cycles back. A clear
  // jumps by any amount, so it is not checked.
  logic [N-1:0][31:0] source_back1, source_back2;
  int                 changes_seen = 0;
  int                 even_steps_seen = 0;
  int                 flags_wrong = 0;

  always @(negedge clk) begin
    if (reset) begin
      source_back1 = '0;
      source_back2 = '0;
    end else begin
      for (int i = 0; i < N; i++) begin
        logic expected;
        expected = WATCH[i] && source_back1[i] != source_back2[i];
        if (CLEARED[i] && source_back1[i] == '0) continue;
        if (changed[i] != expected) begin
          flags_wrong++;
          if (flags_wrong < 5)
            $display("  counter %0d: change flag %0d, source went from %0d to %0d (time %0t)", i, changed[i],
                     source_back2[i], source_back1[i], $time);
        end
        if (expected) changes_seen++;
        if (expected && source_back1[i][0] == source_back2[i][0]) even_steps_seen++;
      end
      source_back2 = source_back1;
      source_back1 = source;
    end
  end

  // Acknowledge as the management side sees it
  logic [1:0] acknowledge_chain;

  always_ff @(posedge mgmt_clk or posedge mgmt_reset) begin
    if (mgmt_reset) acknowledge_chain <= '0;
    else            acknowledge_chain <= {acknowledge_chain[0], snapshot_acknowledge};
  end

  task automatic check(input bit condition, input string what);
    if (condition) passed++;
    else begin
      failed++;
      $display("  FAIL: %s (time %0t)", what, $time);
    end
  endtask

  task automatic read_counter(input logic [7:0] index, output logic [31:0] value, output logic hit);
    @(posedge mgmt_clk) read_index <= index;
    repeat (3) @(posedge mgmt_clk);
    value = read_data;
    hit   = read_hit;
  endtask

  function automatic int position_of(input int index);
    for (int p = 0; p < N; p++) if (INDEX[8*p +: 8] == 8'(index)) return p;
    return -1;
  endfunction

  // Read all 256 indices and compare with the reference, or with 0 before any snapshot
  task automatic read_all(input string when, input bit expect_zero);
    logic [31:0] value;
    logic        hit;
    int          wrong;
    wrong = 0;
    for (int index = 0; index < 256; index++) begin
      int p;
      p = position_of(index);
      read_counter(8'(index), value, hit);
      if (p < 0) begin
        if (value != '0 || hit) wrong++;
      end else if (!hit || value != (expect_zero ? 32'd0 : captured[p])) begin
        wrong++;
        if (wrong < 5)
          $display("  counter %0d (index 0x%02h) reads %0d, its source held %0d", p, index, value,
                   expect_zero ? 32'd0 : captured[p]);
      end
    end
    check(wrong == 0, $sformatf("%s: every index reads its count (%0d wrong)", when, wrong));
  endtask

  task automatic take_snapshot();
    int waited;
    @(posedge mgmt_clk) snapshot_request <= !snapshot_request;
    waited = 0;
    while (acknowledge_chain[1] != snapshot_request && waited < 1000) begin
      @(posedge mgmt_clk);
      waited++;
    end
    check(waited < 1000, "snapshot acknowledged");
  endtask

  // Clear the cleared counters for a random number of cycles at a random time
  task automatic pulse_clear(input int cycles);
    @(posedge clk) clear <= 1'b1;
    repeat (cycles) @(posedge clk);
    clear <= 1'b0;
  endtask

  task automatic bridge_reset();
    #3.0;
    reset      = 1'b1;
    mgmt_reset = 1'b1;
    snapshot_request = 1'b0;
    #200.0;
    reset      = 1'b0;
    #37.0;
    mgmt_reset = 1'b0;
  endtask

  int seed;
  int rounds;

  initial begin
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("rounds=%d", rounds)) rounds = 300;
    void'($urandom(seed));
    $display("counter-bank: seed %0d, %0d snapshots", seed, rounds);

    bridge_reset();
    repeat (4) @(posedge mgmt_clk);
    $display("counter-bank: reads before the first snapshot");
    read_all("before the first snapshot", 1'b1);

    // Snapshots at random times under events at the worst rate, with the reads of each
    // snapshot taken while the counters keep counting
    $display("counter-bank: random snapshots at the worst event rate");
    for (int round = 0; round < rounds; round++) begin
      repeat ($urandom_range(0, 40)) @(posedge clk);
      if ($urandom_range(0, 9) == 0) begin
        fork
          take_snapshot();
          begin
            repeat ($urandom_range(0, 30)) @(posedge clk);
            pulse_clear($urandom_range(1, 30));
          end
        join
      end else begin
        take_snapshot();
      end
      if (round % 5 == 0) read_all($sformatf("snapshot %0d", round), 1'b0);
      else begin
        logic [31:0] value;
        logic        hit;
        int          p;
        p = $urandom_range(0, N - 1);
        read_counter(INDEX[8*p +: 8], value, hit);
        check(hit && value == captured[p], $sformatf("snapshot %0d: counter %0d reads %0d, source held %0d", round,
                                                     p, value, captured[p]));
      end
    end

    // Back-to-back snapshots with no reads between them
    $display("counter-bank: back-to-back snapshots");
    repeat (20) take_snapshot();
    read_all("after back-to-back snapshots", 1'b0);

    // Whole-bridge reset in mid-count, then a clear held over a full ring
    $display("counter-bank: reset and long clear");
    bridge_reset();
    repeat (3) @(posedge clk);
    read_all("after the reset, before a snapshot", 1'b1);
    take_snapshot();
    read_all("first snapshot after the reset", 1'b0);
    pulse_clear(3 * N);
    take_snapshot();
    read_all("after a long clear", 1'b0);

    check(copies == rounds + 22, $sformatf("one copy per snapshot (%0d)", copies));
    $display("counter-bank: %0d changes of watched counters, %0d of them by an even step", changes_seen,
             even_steps_seen);
    check(changes_seen > 1000 && even_steps_seen > 100 && flags_wrong == 0,
          $sformatf("every change of a watched counter flagged, and nothing else (%0d flags wrong)", flags_wrong));
    $display("counter-bank: %0d passed, %0d failed", passed, failed);
    $finish;
  end

  initial begin
    #50ms;
    $display("counter-bank: FAIL: time-out");
    $display("counter-bank: %0d passed, %0d failed", passed, failed + 1);
    $finish;
  end

endmodule
