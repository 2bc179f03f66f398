// Tracker slice limits
module tb_tracker_limits;
  import bridge_pkg::*;

  localparam int PORT = 0;

  localparam logic [1:0] TEST_EPOCH = 2'd3;

  // A tick of 16 cycles makes the quarantine 128 cycles and the stale acknowledgment
  // bound 256 x 128 = 32,768 cycles.
  localparam int     QUARANTINE_TICK = 16;
  localparam longint BOUND           = 256 * 8 * QUARANTINE_TICK;

  `include "tracker_slice_harness.svh"

  // ---------------------------------------------------------------------------
  // Bookkeeping

  int     passed = 0;
  int     failed = 0;
  longint cycle = 0;

  always @(posedge clk) cycle <= cycle + 1;

  task automatic check(input bit condition, input string what);
    if (condition) begin
      passed++;
    end else begin
      failed++;
      $display("FAIL at cycle %0d: %s", cycle, what);
    end
  endtask

  // Every request is named by its number n, sent as requester n mod 64 and seq n div 64.
  typedef struct {
    logic [1:0]  kind;
    logic [39:0] line;
  } request_t;

  request_t    request_queue[$];
  logic [21:0] ack_queue[$];
  int          next_request = 0;

  logic [21:0] tag_of      [int];
  longint      forward_at  [int];
  int          holder      [int];
  bit          done_of     [int];
  longint      done_at     [int];
  int          forwards = 0;
  int          write_forwards = 0;
  int          dones = 0;
  int          stalls = 0;
  int          double_grants = 0;

  function automatic int queue_request(input logic [1:0] kind, input logic [39:0] line);
    request_queue.push_back('{kind: kind, line: line});
    next_request++;
    return next_request - 1;
  endfunction

  // ---------------------------------------------------------------------------
  // Drivers and monitor, changing inputs at the falling edge

  int     sent = 0;
  longint ack_taken_at = 0;

  initial begin : request_driver
    forever begin
      @(negedge clk);
      if (request_queue.size() != 0 && !reset) begin
        req_valid     = 1'b1;
        req_kind      = request_queue[0].kind;
        req_line      = request_queue[0].line;
        req_requester = 6'(sent % 64);
        req_seq       = 16'(sent / 64);
        req_slot      = 6'(sent);
        #1;
        if (req_ready) begin
          void'(request_queue.pop_front());
          sent++;
        end
      end else begin
        req_valid = 1'b0;
      end
    end
  end

  initial begin : ack_driver
    forever begin
      @(negedge clk);
      if (ack_queue.size() != 0 && !reset) begin
        ack_valid = 1'b1;
        ack_tag   = ack_queue[0];
        #1;
        if (ack_ready) begin
          void'(ack_queue.pop_front());
          ack_taken_at = cycle + 1;
        end
      end else begin
        ack_valid = 1'b0;
      end
    end
  end

  initial begin : monitor
    forever begin
      @(negedge clk);
      #2;
      if (fwd_valid && fwd_ready) begin
        int n;
        n = int'(fwd_seq) * 64 + int'(fwd_requester);
        forwards++;
        forward_at[n] = cycle;
        if (fwd_kind == KIND_WRITE) begin
          int e;
          e = int'(fwd_tag[11:0]);
          write_forwards++;
          if (holder.exists(e)) begin
            double_grants++;
            check(0, $sformatf("entry %0d handed to request %0d while request %0d holds it", e, n, holder[e]));
          end
          holder[e] = n;
          tag_of[n] = fwd_tag;
        end
      end
      if (rd_valid && rd_ready) begin
        int n;
        n = int'(rd_seq) * 64 + int'(rd_requester);
        forwards++;
        forward_at[n] = cycle;
      end
      if (stall_valid && stall_ready) stalls++;
      if (done_valid && done_ready) begin
        int n;
        n = int'(done_seq) * 64 + int'(done_requester);
        dones++;
        if (!tag_of.exists(n) || done_of.exists(n)) begin
          check(0, $sformatf("done of request %0d, which is not a forwarded write", n));
        end else begin
          check(done_entry == tag_of[n][11:0], $sformatf("done of request %0d frees entry %0d, expected %0d", n,
                                                         done_entry, tag_of[n][11:0]));
          holder.delete(int'(done_entry));
          done_of[n] = 1;
          done_at[n] = cycle;
        end
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Helpers

  task automatic wait_cycles(input int n);
    repeat (n) @(posedge clk);
  endtask

  // Wait for a condition or a cycle limit, and check that the condition came first.
  task automatic wait_forwarded(input int n, input int limit, input string what);
    int waited;
    waited = 0;
    while (!forward_at.exists(n) && waited < limit) begin
      @(posedge clk);
      waited++;
    end
    check(forward_at.exists(n), $sformatf("%s forwarded within %0d cycles", what, limit));
  endtask

  task automatic wait_done(input int n, input int limit, input string what);
    int waited;
    waited = 0;
    while (!done_of.exists(n) && waited < limit) begin
      @(posedge clk);
      waited++;
    end
    check(done_of.exists(n), $sformatf("%s completed within %0d cycles", what, limit));
  endtask

  // Wait until every entry is free again and out of its quarantine.
  task automatic wait_empty(input string what);
    int waited;
    waited = 0;
    while (entries_in_use != 0 && waited < 100000) begin
      @(posedge clk);
      waited++;
    end
    check(entries_in_use == 0, $sformatf("%0d entries in use %0d cycles after %s", entries_in_use, waited, what));
    check(holder.size() == 0, $sformatf("%0d writes without a done after %s", holder.size(), what));
    wait_cycles(10 * QUARANTINE_TICK);
  endtask

  // Flip one bit of a pool word in its block RAM slice.
  task automatic flip_pool(input int address, input int b);
    case (b / 4)
      0: dut.u_pool_table.u_ram.g_slice[0].memory[address][b % 4] = !dut.u_pool_table.u_ram.g_slice[0].memory[address][b % 4];
      1: dut.u_pool_table.u_ram.g_slice[1].memory[address][b % 4] = !dut.u_pool_table.u_ram.g_slice[1].memory[address][b % 4];
      2: dut.u_pool_table.u_ram.g_slice[2].memory[address][b % 4] = !dut.u_pool_table.u_ram.g_slice[2].memory[address][b % 4];
      default: check(0, $sformatf("bit %0d outside the flipped slices", b));
    endcase
  endtask

  // ---------------------------------------------------------------------------
  // An acknowledgment younger than the bound after the free of its entry never matches
  // a live write. The table holds 4,093 writes of one line, so that the pool cycles
  // three entries, and a second line is written and acknowledged in turn until the
  // first entry of that line comes back with its old generation.

  task automatic test_stale_bound();
    int          hog;
    int          n;
    logic [21:0] first_tag;
    longint      freed;
    longint      age;
    bit          reused;
    logic [31:0] stale_before;
    logic [39:0] hog_line;
    logic [39:0] cycle_line;
    int          allocations;
    $display("test: stale acknowledgment at the bound of %0d cycles", BOUND);
    hog_line   = line_in_bucket(11'd100, 28'h0000100);
    cycle_line = line_in_bucket(11'd101, 28'h0000101);

    for (int i = 0; i < 4093; i++) hog = queue_request(KIND_WRITE, hog_line);
    wait_forwarded(hog, 100000, "4,093 writes of one line");
    $display("  %0d writes outstanding at cycle %0d", entries_in_use, cycle);

    // first write of the cycled line
    n = queue_request(KIND_WRITE, cycle_line);
    wait_forwarded(n, 2000, "first cycled write");
    first_tag = tag_of[n];
    ack_queue.push_back(first_tag);
    wait_done(n, 2000, "first cycled write");
    freed = done_at[n];
    $display("  entry %0d freed with generation %0d at cycle %0d", first_tag[11:0], first_tag[19:12], freed);

    // cycle until just before the bound, or until the entry is live with its old tag
    reused      = 0;
    allocations = 0;
    while (!reused && cycle < freed + BOUND - 64) begin
      n = queue_request(KIND_WRITE, cycle_line);
      wait_forwarded(n, 2000, "cycled write");
      allocations++;
      if (tag_of[n] == first_tag) begin
        reused = 1;
      end else begin
        ack_queue.push_back(tag_of[n]);
        wait_done(n, 2000, "cycled write");
      end
    end
    age = cycle - freed;
    if (reused) $display("  %0d allocations, entry live again with its old tag at age %0d cycles", allocations, age);
    else        $display("  %0d allocations, old tag not reused at age %0d cycles", allocations, age);

    // the old acknowledgment must be stale and leave every live write alone
    stale_before = count_stale_acks;
    ack_queue.push_back(first_tag);
    wait_cycles(100);
    check(count_stale_acks == stale_before + 1,
          $sformatf("acknowledgment %0d cycles after its free (bound %0d) is stale", age, BOUND));
    if (reused) begin
      check(!done_of.exists(n), "live write with the reused tag survives the old acknowledgment");
      ack_queue.push_back(tag_of[n]);
      wait_done(n, 2000, "write with the reused tag");
    end

    // the entry comes back with its old generation only after the bound
    while (!reused && cycle < freed + 4 * BOUND) begin
      n = queue_request(KIND_WRITE, cycle_line);
      wait_forwarded(n, 2000, "cycled write");
      reused = tag_of[n] == first_tag;
      ack_queue.push_back(tag_of[n]);
      wait_done(n, 2000, "cycled write");
    end
    if (reused && forward_at.exists(n)) begin
      age = forward_at[n] - freed;
      $display("  entry %0d allocated again with generation %0d at age %0d cycles", first_tag[11:0],
               first_tag[19:12], age);
      check(age >= BOUND, $sformatf("old tag reused at age %0d, not before the bound of %0d", age, BOUND));
    end else begin
      check(0, "old tag of the cycled entry reused within four bounds");
    end

    // free the table
    ack_queue.push_back(tag_of[hog]);
    wait_empty("the bound test");
  endtask

  // ---------------------------------------------------------------------------
  // A write that finds too few entries out of quarantine waits at the request port, and
  // an acknowledgment sent meanwhile still completes.

  task automatic test_ack_during_wait();
    int          first;
    int          youngest;
    int          early;
    int          waiting;
    longint      queued;
    logic [39:0] hog_line;
    $display("test: acknowledgment while a write waits for an entry");
    hog_line = line_in_bucket(11'd150, 28'h0000150);
    first    = next_request;
    for (int i = 0; i < 4094; i++) youngest = queue_request(KIND_WRITE, hog_line);
    wait_forwarded(youngest, 100000, "4,094 writes of one line");

    // free the oldest, and use up the two entries out of quarantine
    ack_queue.push_back(tag_of[first]);
    wait_done(first, 2000, "oldest write of the full line");
    early = queue_request(KIND_WRITE, line_in_bucket(11'd151, 28'h0000151));
    wait_forwarded(early, 2000, "write with two entries out of quarantine");
    waiting = queue_request(KIND_WRITE, line_in_bucket(11'd152, 28'h0000152));
    queued  = cycle;
    wait_cycles(20);
    check(!forward_at.exists(waiting), "write with one entry out of quarantine waits");

    // the acknowledgment must not wait behind that write
    ack_queue.push_back(tag_of[first + 1]);
    wait_done(first + 1, 60, "acknowledgment behind the waiting write");
    check(!forward_at.exists(waiting), "acknowledgment completed while the write still waits");
    wait_forwarded(waiting, 1000, "write after the quarantine");
    if (forward_at.exists(waiting) && done_at.exists(first + 1))
      $display("  write forwarded %0d cycles after it was queued, acknowledgment done %0d cycles before it",
               forward_at[waiting] - queued, forward_at[waiting] - done_at[first + 1]);

    ack_queue.push_back(tag_of[youngest]);
    ack_queue.push_back(tag_of[early]);
    ack_queue.push_back(tag_of[waiting]);
    wait_empty("the wait test");
  endtask

  // ---------------------------------------------------------------------------
  // An uncorrectable pool word: its entry must come back, so that the table still takes
  // 4,095 writes at once.

  task automatic test_lost_pool_word();
    int          youngest;
    int          first;
    int          extra;
    int          address;
    int          lost_entry;
    logic [31:0] uncorrectable_before;
    logic [39:0] line;
    bit          lost_used;
    $display("test: uncorrectable word in the free-entry pool");
    uncorrectable_before = count_ecc_uncorrectable;
    address    = (int'(dut.pool_head) + 40) % 4096;
    lost_entry = int'({dut.u_pool_table.u_ram.g_slice[4].memory[address], dut.u_pool_table.u_ram.g_slice[3].memory[address],
                       dut.u_pool_table.u_ram.g_slice[2].memory[address]});
    flip_pool(address, 1);
    flip_pool(address, 6);
    $display("  pool word %0d of entry %0d given a double error", address, lost_entry);

    line  = line_in_bucket(11'd200, 28'h0000200);
    first = next_request;
    for (int i = 0; i < 4095; i++) youngest = queue_request(KIND_WRITE, line);
    wait_forwarded(youngest, 200000, "4,095 writes with one pool word lost");
    check(count_ecc_uncorrectable == uncorrectable_before + 1,
          $sformatf("pool word error counted once (%0d)", count_ecc_uncorrectable - uncorrectable_before));
    if (!forward_at.exists(youngest)) begin
      $display("%0d passed, %0d failed", passed, failed);
      $fatal(1, "tracker limits test stopped with the table full");
    end

    // The recovered entry went to the tail of the pool, so it is the one left free, and
    // the next write takes it once the oldest write has freed a second one.
    ack_queue.push_back(tag_of[first]);
    wait_done(first, 2000, "oldest write of the full line");
    extra = queue_request(KIND_WRITE, line_in_bucket(11'd201, 28'h0000201));
    wait_forwarded(extra, 2000, "write after the oldest completed");
    lost_used = forward_at.exists(extra) && int'(tag_of[extra][11:0]) == lost_entry;
    check(lost_used, $sformatf("entry %0d of the lost pool word handed out again", lost_entry));
    $display("  entry %0d %s", lost_entry, lost_used ? "recovered" : "lost");

    ack_queue.push_back(tag_of[youngest]);
    if (forward_at.exists(extra)) ack_queue.push_back(tag_of[extra]);
    wait_empty("the pool test");
  endtask

  // ---------------------------------------------------------------------------
  // An overflow line goes back into its bucket within a bounded time while reads of
  // other buckets arrive in every cycle.

  localparam int REINSERT_BOUND = 100;

  task automatic test_reinsert_under_load();
    logic [39:0] chain[$];
    logic [39:0] extra;
    int          writes[$];
    int          extra_write;
    longint      acked;
    longint      waited;
    int          forwards_before;
    bit          starved;
    bit          streaming;
    $display("test: overflow reinsertion under continuous reads");
    for (int i = 0; i < 8; i++) begin
      chain.push_back(line_in_bucket(11'd700, 28'h7000 + 28'(i)));
      writes.push_back(queue_request(KIND_WRITE, chain[i]));
    end
    extra       = line_in_bucket(11'd700, 28'h7100);
    extra_write = queue_request(KIND_WRITE, extra);
    wait_forwarded(extra_write, 2000, "write of a ninth line");
    check(dut.u_overflow.count == 1, "ninth line of the bucket on the overflow list");

    // reads of other buckets in every cycle from here on
    starved   = 0;
    streaming = 1;
    fork
      while (streaming) begin
        @(negedge clk);
        while (request_queue.size() < 4)
          void'(queue_request(KIND_READ, line_in_bucket(11'($urandom_range(701, 2047)), 28'($urandom))));
      end
      begin
        wait_cycles(200);
        forwards_before = forwards;
        ack_queue.push_back(tag_of[writes[3]]);
        wait_done(writes[3], 2000, "write of a chain line");
        acked  = ack_taken_at;
        waited = 0;
        while (dut.u_overflow.count != 0 && waited < 20000) begin
          @(posedge clk);
          waited++;
          if (!req_valid) starved = 1;
        end
        waited    = cycle - acked;
        streaming = 0;
      end
    join
    request_queue.delete();
    wait_cycles(100);
    $display("  overflow line reinserted %0d cycles after its acknowledgment, %0d reads forwarded meanwhile", waited,
             forwards - forwards_before);
    check(dut.u_overflow.count == 0, "overflow line reinserted while reads keep coming");
    check(!starved, "request port busy in every cycle of the wait");
    check(waited <= REINSERT_BOUND, $sformatf("reinsertion %0d cycles after the acknowledgment, bound %0d", waited,
                                             REINSERT_BOUND));

    for (int i = 0; i < 8; i++) if (i != 3) ack_queue.push_back(tag_of[writes[i]]);
    ack_queue.push_back(tag_of[extra_write]);
    wait_done(extra_write, 5000, "write of the reinserted line");
  endtask

  // ---------------------------------------------------------------------------

  initial begin : watchdog
    #(500_000_000);
    $display("FAIL: time-out");
    $display("%0d passed, %0d failed", passed, failed + 1);
    $fatal(1, "time-out");
  end

  initial begin : main
    $display("tracker limits test, quarantine tick %0d cycles", QUARANTINE_TICK);
    wait_cycles(4);
    reset = 1'b0;
    while (!(req_ready && ack_ready)) @(posedge clk);
    check(entries_in_use == 0, "no entries in use after reset");

    test_stale_bound();
    test_ack_during_wait();
    test_lost_pool_word();
    test_reinsert_under_load();

    check(double_grants == 0, $sformatf("%0d entries handed out twice", double_grants));
    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0) $fatal(1, "tracker limits test failed");
    $finish;
  end

endmodule
