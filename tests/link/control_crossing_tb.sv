// Far-end control crossing testbench
module control_crossing_tb;

  // Clocks: tx_clk near 150 MHz, rx_clk a little faster or slower, started at a random phase
  int   tx_half, rx_half;
  logic tx_clk, rx_clk;

  initial begin
    tx_half = 3333 + $urandom_range(6) - 3;
    tx_clk  = 1'b0;
    forever #(tx_half) tx_clk = ~tx_clk;
  end

  initial begin
    rx_half = tx_half - $urandom_range(40, 1);
    rx_clk  = 1'b0;
    #($urandom_range(2 * rx_half));
    forever #(rx_half) rx_clk = ~rx_clk;
  end

  // Resets: both sides asserted at once and released on their own clocks
  logic reset, rx_reset, tx_reset;

  reset_sync rx_reset_sync (.clk(rx_clk), .async_reset(reset), .sync_reset(rx_reset));
  reset_sync tx_reset_sync (.clk(tx_clk), .async_reset(reset), .sync_reset(tx_reset));

  // Unit under test
  logic       write_valid, write_nak;
  logic [7:0] write_seq;
  logic       waiting, head_nak, take;
  logic [7:0] head_seq;

  link_control_crossing dut (
    .rx_clk(rx_clk), .rx_reset(rx_reset),
    .write_valid(write_valid), .write_nak(write_nak), .write_seq(write_seq),
    .tx_clk(tx_clk), .tx_reset(tx_reset),
    .waiting(waiting), .head_nak(head_nak), .head_seq(head_seq), .take(take)
  );

  // Checks
  int passed, failed;

  task automatic check(input bit condition, input string what);
    if (condition) passed++;
    else begin
      failed++;
      if (failed < 30) $display("%0t ps FAIL: %s", $time, what);
    end
  endtask

  // Entries written and not yet taken, oldest first
  logic [8:0] expected [$];
  int         written, taken_count, largest_waiting;
  int         written_since_reset, dropped;

  // Writer: ACKs and NAKs at the column rate, 2 or 3 cycles apart, and bursts of 9 in
  // consecutive cycles. The sequence steps with every entry, so a lost, repeated or
  // reordered entry shows as a wrong sequence.
  bit   writer_enable;
  int   burst_request, burst_left, gap, quiet;
  logic [7:0] next_seq;

  always @(posedge rx_clk) begin
    if (write_valid && !rx_reset) begin
      expected.push_back({write_nak, write_seq});
      written++;
      written_since_reset++;
      if (expected.size() > largest_waiting) largest_waiting = expected.size();
      if (expected.size() > 16)
        check(1'b0, $sformatf("%0d entries waiting after write %0d", expected.size(), written));
    end

    write_valid <= 1'b0;
    if (rx_reset) begin
      burst_left = 0;
      gap        = 0;
    end else if (quiet > 0) begin
      quiet--;
    end else if (writer_enable) begin
      if (burst_left == 0 && burst_request > 0) begin
        burst_request--;
        burst_left = 9;
      end
      if (gap > 0) gap--;
      if (burst_left > 0 || gap == 0) begin
        write_valid <= 1'b1;
        write_nak   <= $urandom_range(7) == 0;
        write_seq   <= next_seq;
        next_seq++;
        if (burst_left > 0) burst_left--;
        gap = $urandom_range(3, 2);
      end
    end
  end

  // Reader: the sender's pattern, at most one take every two cycles and now and then later
  bit reader_enable, reader_ready;
  int reader_wait, late_percent, offered_early;

  assign take = waiting && reader_ready;

  always @(posedge tx_clk) begin
    // Check that nothing is offered that was not written
    if (!tx_reset && waiting && expected.size() == 0) begin
      offered_early++;
      if (offered_early < 5) $display("%0t ps FAIL: entry offered with none written since the reset", $time);
    end

    if (take) begin
      if (expected.size() == 0) begin
        check(1'b0, $sformatf("entry %b %h taken, and none was written", head_nak, head_seq));
      end else begin
        check({head_nak, head_seq} == expected[0],
              $sformatf("entry %0d is %b %h, expected %b %h", taken_count + 1, head_nak, head_seq,
                        expected[0][8], expected[0][7:0]));
        void'(expected.pop_front());
      end
      taken_count++;
    end

    if (take) begin
      reader_ready <= 1'b0;
      reader_wait  = $urandom_range(99) < late_percent ? $urandom_range(2, 1) : 0;
    end else if (reader_wait > 0) begin
      reader_wait--;
    end else begin
      reader_ready <= reader_enable;
    end
  end

  // Phases
  task automatic wait_writes(input int count);
    int target;
    target = written + count;
    while (written < target) @(posedge rx_clk);
  endtask

  task automatic progress(input string what);
    $display("%0t ps: %s: %0d written, %0d taken, %0d waiting, at most %0d waiting", $time, what, written,
             taken_count, expected.size(), largest_waiting);
  endtask

  // A burst leaves about 5 entries more waiting, which the reader's margin over the column rate
  // takes some 100 cycles to work off, so bursts are spaced well apart
  task automatic bursts(input int count);
    for (int b = 0; b < count; b++) begin
      burst_request++;
      repeat ($urandom_range(800, 300)) @(posedge rx_clk);
    end
  endtask

  task automatic drain(input string what);
    int cycles;
    cycles = 0;
    while ((expected.size() != 0 || waiting) && cycles < 2000) begin
      @(posedge tx_clk);
      cycles++;
    end
    check(expected.size() == 0, $sformatf("%0d entries still expected after %s", expected.size(), what));
    repeat (20) @(posedge tx_clk);
    check(!waiting && expected.size() == 0, $sformatf("nothing offered once %s is drained", what));
  endtask

  // Reset both sides in mid-traffic, during a burst, then hold the writer off for a while
  task automatic reset_in_traffic(input int number);
    int early_before, waiting_at_reset;
    burst_request++;
    while (expected.size() < 6) @(posedge rx_clk);
    @(negedge rx_clk);
    waiting_at_reset = expected.size();
    dropped += waiting_at_reset;
    reset = 1'b1;
    expected.delete();
    quiet = $urandom_range(200, 20);
    written_since_reset = 0;
    early_before = offered_early;
    repeat ($urandom_range(8, 2)) @(posedge tx_clk);
    check(!waiting, $sformatf("nothing offered during reset %0d", number));
    reset = 1'b0;
    while (written_since_reset == 0) @(posedge tx_clk);
    check(offered_early == early_before,
          $sformatf("nothing offered after reset %0d until an entry is written", number));
    $display("%0t ps: reset %0d with %0d entries waiting", $time, number, waiting_at_reset);
  endtask

  initial begin
    bit stop_reading;
    stop_reading  = $test$plusargs("stop_reading");
    reset         = 1'b1;
    write_valid   = 1'b0;
    write_nak     = 1'b0;
    write_seq     = '0;
    next_seq      = 8'($urandom);
    writer_enable = 1'b0;
    reader_enable = 1'b1;
    reader_ready  = 1'b0;
    late_percent  = 10;
    quiet         = $urandom_range(100, 10);
    #(20000 + $urandom_range(5000));
    reset = 1'b0;
    $display("control crossing: tx_clk %0d ps, rx_clk %0d ps", 2 * tx_half, 2 * rx_half);

    // Nothing offered after the first reset until the writer starts
    writer_enable = 1'b1;
    while (written == 0) @(posedge tx_clk);
    check(offered_early == 0, "nothing offered after the first reset until an entry is written");

    // Planted run: the reader stops while the writer goes on
    if (stop_reading) begin
      wait_writes(100);
      reader_enable = 1'b0;
      progress("reader stopped");
      wait_writes(40);
      progress("40 entries written with the reader stopped");
      $display("%0d passed, %0d failed", passed, failed);
      $fatal(1, "control crossing testbench: the reader stopped");
    end

    // rx_clk faster than tx_clk
    wait_writes(8000);
    progress("column rate, rx_clk faster");
    bursts(60);
    progress("bursts, rx_clk faster");
    reset_in_traffic(1);
    wait_writes(2000);
    progress("after reset 1");

    // rx_clk slower than tx_clk, with the reader late more often
    rx_half      = tx_half + $urandom_range(40, 1);
    late_percent = 20;
    $display("control crossing: rx_clk %0d ps", 2 * rx_half);
    wait_writes(8000);
    progress("column rate, rx_clk slower");
    bursts(60);
    progress("bursts, rx_clk slower");
    reset_in_traffic(2);
    wait_writes(2000);
    progress("after reset 2");

    // Back to rx_clk faster, bursts alone
    rx_half = tx_half - $urandom_range(40, 1);
    $display("control crossing: rx_clk %0d ps", 2 * rx_half);
    bursts(60);
    reset_in_traffic(3);
    wait_writes(2000);
    progress("bursts and reset 3, rx_clk faster");

    writer_enable = 1'b0;
    drain("all phases");
    progress("drained");

    check(written > 20000 && taken_count == written - dropped,
          $sformatf("every entry taken once (%0d written, %0d dropped by resets, %0d taken)", written, dropped,
                    taken_count));
    check(offered_early == 0, $sformatf("nothing offered with none written (%0d cycles were)", offered_early));
    check(largest_waiting <= 16, $sformatf("at most 16 entries waiting (largest %0d)", largest_waiting));
    $display("largest number of entries waiting: %0d", largest_waiting);
    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0) $fatal(1, "control crossing testbench failed");
    $finish;
  end

endmodule
