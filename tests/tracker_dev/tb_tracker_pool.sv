// Tracker slice free-entry pool order
module tb_tracker_pool;
  import bridge_pkg::*;

  localparam int PORT    = 0;
  localparam int ENTRIES = 4096;
  localparam int BUCKETS = 2048;

  localparam logic [1:0] TEST_EPOCH = 2'd1;
  // A short quarantine keeps the pool order test from waiting on it.
  localparam int QUARANTINE_TICK = 64;

  `include "tracker_slice_harness.svh"

  // ---------------------------------------------------------------------------
  // Bookkeeping

  int     passed = 0;
  int     failed = 0;
  int     failures_shown = 0;
  longint cycle = 0;

  always @(posedge clk) cycle <= cycle + 1;

  task automatic check(input bit condition, input string what);
    if (condition) begin
      passed++;
    end else begin
      failed++;
      if (failures_shown < 40) $display("FAIL at cycle %0d: %s", cycle, what);
      else if (failures_shown == 40) $display("FAIL: further failures are counted but not shown");
      failures_shown++;
    end
  endtask

  // Every write is named by its number w, sent as requester w mod 64 and seq w div 64.
  typedef enum { QUEUED, ACCEPTED, FORWARDED, ACK_QUEUED, ACK_TAKEN, DONE } write_state_t;

  typedef struct {
    write_state_t state;
    logic [39:0]  line;
    logic [10:0]  bucket;
    logic [21:0]  tag;
    bit           old_tag_valid;
    logic [21:0]  old_tag;
    bit           survivor;
  } write_t;

  write_t writes[];
  int     total_writes;

  function automatic logic [5:0] requester_of(input int w);
    return 6'(w % 64);
  endfunction

  function automatic logic [15:0] seq_of(input int w);
    return 16'(w / 64);
  endfunction

  function automatic int write_of(input logic [5:0] requester, input logic [15:0] seq);
    return int'(seq) * 64 + int'(requester);
  endfunction

  // Pool model. The test takes a write's entry as freed at the transfer of its done
  // report, because the slice reports every freed write there in the order it frees
  // them and the write credit returns at that point, so the done order is the order
  // of freeing that the first-in, first-out rule refers to. Each free is given the
  // next ticket, and the sweep gives entries 0 to 4,095 the first tickets in index
  // order, so the entry the pool must hand out next is the free entry with the
  // lowest ticket. Every write goes to a line of its own and is forwarded at once, so
  // the forward order is the allocation order.
  int free_by_ticket[int];
  int ticket_of[ENTRIES];
  int holder[ENTRIES];
  int last_generation[ENTRIES];
  int next_ticket = 0;

  int allocations = 0;
  int frees = 0;
  int forwards_seen = 0;
  int passed_writes = 0;
  int last_of_bucket [logic [10:0]];
  int stalls_seen = 0;
  int order_failures = 0;
  int first_order_failure = -1;
  int live_failures = 0;
  int generation_failures = 0;
  int generation_checks = 0;
  int survivors = 0;
  int survivors_completed = 0;
  longint last_progress = 0;

  bit          bucket_busy[BUCKETS];
  int          known[$];
  int          real_acks = 0;
  int          stale_sent = 0;
  logic [31:0] base_inserts;
  logic [31:0] base_deletes;
  logic [31:0] base_stale;

  // ---------------------------------------------------------------------------
  // Drivers, all changing inputs at the falling edge

  int request_queue[$];

  typedef struct {
    logic [21:0] tag;
    int          w;
  } ack_t;

  ack_t ack_queue[$];

  initial begin : request_driver
    forever begin
      @(negedge clk);
      if (request_queue.size() != 0 && !reset) begin
        int w;
        w             = request_queue[0];
        req_valid     = 1'b1;
        req_kind      = KIND_WRITE;
        req_requester = requester_of(w);
        req_seq       = seq_of(w);
        req_line      = writes[w].line;
        req_slot      = 6'(w * 7);
        #1;
        if (req_ready) begin
          void'(request_queue.pop_front());
          writes[w].state = ACCEPTED;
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
        ack_tag   = ack_queue[0].tag;
        #1;
        if (ack_ready) begin
          ack_t a;
          a = ack_queue.pop_front();
          if (a.w >= 0) writes[a.w].state = ACK_TAKEN;
        end
      end else begin
        ack_valid = 1'b0;
      end
    end
  end

  // Hold done_ready high so that a done report follows the free of its entry within a
  // few cycles. Forward back-pressure does not change the pool order and is kept.
  initial begin : ready_driver
    forever begin
      @(negedge clk);
      fwd_ready = $urandom_range(0, 3) != 0;
    end
  end

  // ---------------------------------------------------------------------------
  // Monitors, sampling at the falling edge the transfers of the next rising edge

  task automatic allocate(input int w, input logic [21:0] tag);
    int e;
    int generation;
    e          = int'(tag[11:0]);
    generation = int'(tag[19:12]);

    // check that the entry is not held
    if (holder[e] >= 0) begin
      string held;
      held = writes[holder[e]].state < ACK_TAKEN ? "not acknowledged" : "no done report yet";
      live_failures++;
      check(0, $sformatf("entry %0d handed to write %0d while write %0d holds it (%s)", e, w, holder[e], held));
    end else begin
      int first;
      void'(free_by_ticket.first(first));
      if (ticket_of[e] != first) begin
        order_failures++;
        if (first_order_failure < 0) first_order_failure = allocations;
        check(0, $sformatf("pool order: allocation %0d (write %0d) took entry %0d, freed as ticket %0d, but entry %0d freed as ticket %0d is older",
                           allocations, w, e, ticket_of[e], free_by_ticket[first], first));
      end else begin
        passed++;
      end
      free_by_ticket.delete(ticket_of[e]);
      ticket_of[e] = -1;
    end

    // check that the generation advances by one
    if (last_generation[e] >= 0) begin
      generation_checks++;
      if (generation != (last_generation[e] + 1) % 256) generation_failures++;
      check(generation == (last_generation[e] + 1) % 256,
            $sformatf("entry %0d generation %0d after %0d", e, generation, last_generation[e]));
      writes[w].old_tag_valid = 1;
      writes[w].old_tag       = {epoch, 8'(last_generation[e]), 12'(e)};
    end
    last_generation[e] = generation;
    holder[e]          = w;
    writes[w].tag      = tag;
    allocations++;
  endtask

  task automatic free_write(input int w);
    int e;
    e = int'(writes[w].tag[11:0]);
    if (holder[e] == w) begin
      holder[e] = -1;
      free_by_ticket[next_ticket] = e;
      ticket_of[e] = next_ticket;
      next_ticket++;
    end
    bucket_busy[writes[w].bucket] = 0;
    frees++;
  endtask

  initial begin : monitor
    forever begin
      @(negedge clk);
      #2;
      if (fwd_valid && fwd_ready) begin
        int w;
        w = write_of(fwd_requester, fwd_seq);
        last_progress = cycle;
        if (fwd_kind != KIND_WRITE || w >= total_writes || writes[w].state != ACCEPTED) begin
          check(0, $sformatf("forward of kind %0d, requester %0d, seq %0d that is not an accepted write",
                             fwd_kind, fwd_requester, fwd_seq));
        end else begin
          // A write that waits at issue can be passed by writes of other buckets, never by
          // a later write of its own bucket.
          check(!last_of_bucket.exists(writes[w].bucket) || last_of_bucket[writes[w].bucket] < w,
                $sformatf("write %0d forwarded after a later write of its bucket", w));
          last_of_bucket[writes[w].bucket] = w;
          if (w != forwards_seen) passed_writes++;
          check(fwd_line == writes[w].line && fwd_slot == 6'(w * 7) && fwd_class == CLASS_WRITE,
                $sformatf("forward fields of write %0d", w));
          check(fwd_tag[21:20] == epoch, $sformatf("write %0d tag epoch %0d", w, fwd_tag[21:20]));
          allocate(w, fwd_tag);
          writes[w].state = FORWARDED;
          known.push_back(w);
        end
        forwards_seen++;
      end

      if (stall_valid && stall_ready) begin
        stalls_seen++;
        check(0, $sformatf("write requester %0d seq %0d stalled on a line of its own", stall_requester, stall_seq));
      end

      if (done_valid && done_ready) begin
        int w;
        w = write_of(done_requester, done_seq);
        last_progress = cycle;
        if (w >= total_writes || writes[w].state != ACK_TAKEN) begin
          check(0, $sformatf("done of requester %0d seq %0d, which is not an acknowledged write (state %0d)",
                             done_requester, done_seq, w < total_writes ? int'(writes[w].state) : -1));
        end else begin
          passed++;
          free_write(w);
          writes[w].state = DONE;
          if (writes[w].survivor) survivors_completed++;
        end
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Stimulus

  int issued = 0;

  task automatic issue_write();
    int bucket;
    do bucket = $urandom_range(0, BUCKETS - 1); while (bucket_busy[bucket]);
    bucket_busy[bucket]     = 1;
    writes[issued].state    = QUEUED;
    writes[issued].bucket   = 11'(bucket);
    writes[issued].line     = line_in_bucket(11'(bucket), 28'h0100000 + 28'(issued));
    writes[issued].survivor = 0;
    request_queue.push_back(issued);
    issued++;
  endtask

  task automatic ack_random();
    int i;
    int w;
    i = $urandom_range(0, known.size() - 1);
    w = known[i];
    known[i] = known[known.size() - 1];
    void'(known.pop_back());
    writes[w].state = ACK_QUEUED;
    ack_queue.push_back('{tag: writes[w].tag, w: w});
    real_acks++;
  endtask

  // Send one stale acknowledgment and wait for the slice to count it. The live write it
  // names is then acknowledged with its own tag and must complete on the done port.
  task automatic stale_ack(input logic [21:0] tag, input int w, input string what);
    int limit;
    stale_sent++;
    ack_queue.push_back('{tag: tag, w: -1});
    limit = 0;
    while (int'(count_stale_acks - base_stale) < stale_sent && limit < 2000) begin
      @(posedge clk);
      limit++;
    end
    check(int'(count_stale_acks - base_stale) == stale_sent,
          $sformatf("%s (tag %h) counted as stale, %0d of %0d", what, tag, count_stale_acks - base_stale, stale_sent));
    if (w >= 0) begin
      check(writes[w].state == FORWARDED, $sformatf("write %0d still live after %s", w, what));
      begin
        int where[$];
        where = known.find_first_index(x) with (x == w);
        if (where.size() != 0) known.delete(where[0]);
      end
      writes[w].survivor = 1;
      survivors++;
      writes[w].state = ACK_QUEUED;
      ack_queue.push_back('{tag: writes[w].tag, w: w});
      real_acks++;
    end
  endtask

  // pick a live write, one whose entry was used before if asked
  function automatic int live_write(input bit reused);
    int candidates[$];
    foreach (known[i]) if (!reused || writes[known[i]].old_tag_valid) candidates.push_back(known[i]);
    if (candidates.size() == 0) return -1;
    return candidates[$urandom_range(0, candidates.size() - 1)];
  endfunction

  int last_done_write = -1;
  int epoch_tests = 0;
  int reuse_tests = 0;
  int repeat_tests = 0;

  // Run the stale acknowledgment tests that are due at this point of the run.
  task automatic stale_tests();
    int w;
    if (issued >= 1024 + 2048 * epoch_tests && known.size() != 0) begin
      logic [1:0] other;
      w     = live_write(0);
      other = epoch + 2'(1 + epoch_tests % 3);
      epoch_tests++;
      stale_ack({other, writes[w].tag[19:0]}, w, $sformatf("acknowledgment of write %0d with epoch %0d", w, other));
    end
    if (issued >= 4608 + 2048 * reuse_tests) begin
      w = live_write(1);
      if (w >= 0) begin
        reuse_tests++;
        stale_ack(writes[w].old_tag, w, $sformatf("old tag of the entry of write %0d", w));
      end
    end
    if (issued >= 1536 + 2048 * repeat_tests) begin
      w = -1;
      for (int i = issued - 1; i >= 0 && w < 0; i--) if (writes[i].state == DONE) w = i;
      if (w >= 0) begin
        repeat_tests++;
        stale_ack(writes[w].tag, -1, $sformatf("second acknowledgment of completed write %0d", w));
      end
    end
  endtask

  task automatic wait_for_progress(output bit stuck);
    stuck = cycle - last_progress > 20000;
    if (stuck) begin
      check(0, $sformatf("no forward or done for 20000 cycles: %0d issued, %0d forwarded, %0d freed, %0d queued, %0d acks queued",
                         issued, forwards_seen, frees, request_queue.size(), ack_queue.size()));
      $display("%0d passed, %0d failed", passed, failed);
      $fatal(1, "tracker pool test stopped");
    end
  endtask

  // ---------------------------------------------------------------------------

  initial begin : watchdog
    #(200_000_000);
    $display("FAIL: time-out");
    $display("%0d passed, %0d failed", passed, failed + 1);
    $fatal(1, "time-out");
  end

  initial begin : main
    int seed;
    int limit;
    bit stuck;
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("writes=%d", total_writes)) total_writes = 4 * ENTRIES;
    void'($urandom(seed));
    $display("tracker pool order test, seed %0d, %0d writes", seed, total_writes);
    writes = new[total_writes];

    // start the model with the sweep order
    for (int e = 0; e < ENTRIES; e++) begin
      free_by_ticket[next_ticket] = e;
      ticket_of[e]       = next_ticket;
      holder[e]          = -1;
      last_generation[e] = -1;
      next_ticket++;
    end

    // reset and wait for the sweep
    repeat (4) @(posedge clk);
    reset = 1'b0;
    limit = 0;
    while (!(req_ready && ack_ready) && limit < 20000) begin
      @(posedge clk);
      limit++;
    end
    check(limit < 20000, "slice ready after the reset sweep");
    $display("  slice ready %0d cycles after reset", limit);
    check(entries_in_use == 0, "no entries in use after reset");
    base_inserts  = count_inserts;
    base_deletes  = count_deletes;
    base_stale    = count_stale_acks;
    last_progress = cycle;

    // Keep a few hundred writes outstanding and acknowledge a random forwarded one
    // whenever the level is reached.
    limit = $urandom_range(200, 400);
    while (issued < total_writes) begin
      @(posedge clk);
      if (issued - frees < limit && request_queue.size() < 2) begin
        issue_write();
        if (issued % 1024 == 0) limit = $urandom_range(200, 400);
        if (issued % 2048 == 0)
          $display("  %0d writes issued, %0d allocated, %0d freed, %0d outstanding, %0d entries in use, %0d failed",
                   issued, allocations, frees, issued - frees, entries_in_use, failed);
      end
      if (issued - real_acks >= limit - 8 && known.size() != 0 && ack_queue.size() < 2) ack_random();
      stale_tests();
      wait_for_progress(stuck);
    end

    // acknowledge everything left
    while (frees < total_writes) begin
      @(posedge clk);
      if (known.size() != 0 && ack_queue.size() < 2) ack_random();
      wait_for_progress(stuck);
    end
    repeat (50) @(posedge clk);
    $display("  %0d writes allocated and freed, %0d stale acknowledgments sent (%0d wrong epoch, %0d old generation, %0d repeated)",
             allocations, stale_sent, epoch_tests, reuse_tests, repeat_tests);

    // final counts
    $display("  %0d writes forwarded out of arrival order, behind writes of other buckets", passed_writes);
    check(allocations == total_writes && forwards_seen == total_writes,
          $sformatf("%0d allocations and %0d forwards for %0d writes", allocations, forwards_seen, total_writes));
    check(stalls_seen == 0, "no write stalled");
    check(entries_in_use == 0, $sformatf("%0d entries in use at the end", entries_in_use));
    check(int'(count_inserts - base_inserts) == total_writes, $sformatf("%0d inserts counted", count_inserts - base_inserts));
    check(int'(count_deletes - base_deletes) == real_acks,
          $sformatf("%0d deletes counted for %0d acknowledgments of live writes", count_deletes - base_deletes, real_acks));
    check(int'(count_stale_acks - base_stale) == stale_sent,
          $sformatf("%0d stale acknowledgments counted of %0d sent", count_stale_acks - base_stale, stale_sent));
    check(survivors_completed == survivors && survivors == epoch_tests + reuse_tests,
          $sformatf("%0d of %0d writes named by a stale acknowledgment completed later", survivors_completed, survivors));
    check(epoch_tests >= 6 && reuse_tests >= 4 && repeat_tests >= 6,
          $sformatf("stale tests run: %0d wrong epoch, %0d old generation, %0d repeated", epoch_tests, reuse_tests, repeat_tests));
    check(generation_checks >= total_writes - ENTRIES,
          $sformatf("%0d generation checks for %0d reallocations", generation_checks, total_writes - ENTRIES));

    $display("  pool order: %0d of %0d allocations out of order%s", order_failures, allocations,
             first_order_failure >= 0 ? $sformatf(", first at allocation %0d", first_order_failure) : "");
    $display("  entries handed out while held: %0d, generation errors: %0d of %0d", live_failures,
             generation_failures, generation_checks);
    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0) $fatal(1, "tracker pool test failed");
    $finish;
  end

endmodule
