// Tracker slice at the write-credit limit
module tb_tracker_full
  import bridge_pkg::*;
#(
  // A short quarantine lets the table refill at its limit within the run.
  parameter int QUARANTINE_TICK = 64
);

  localparam int PORT    = 0;
  localparam int BUCKETS = 2048;

  localparam logic [1:0] TEST_EPOCH = 2'd2;

  `include "tracker_slice_harness.svh"

  // Results
  int passed = 0;
  int failed = 0;

  task automatic check(input bit condition, input string what);
    if (condition) begin
      passed++;
    end else begin
      failed++;
      $display("FAIL: %s", what);
    end
  endtask

  // Settings
  int limit = 4094;
  int total = 12000;
  int per_bucket = 2;
  int watchdog = 20000;

  // Write w is sent as requester w mod 64 and seq w div 64, each to a line of its own.
  logic [39:0] line_of[];
  int          bucket_of[];
  logic [21:0] tag_of[];
  bit          forwarded[];
  bit          acknowledged[];
  bit          completed[];
  int          bucket_count[BUCKETS];

  int issued = 0;
  int accepted = 0;
  int forwards = 0;
  int dones = 0;
  int acks_sent = 0;
  int most_in_use = 0;
  longint cycle = 0;
  longint last_progress = 0;
  int unacknowledged[$];

  // Pick a bucket below the chain length of the test
  function automatic int pick_bucket();
    int bucket;
    do bucket = $urandom_range(0, BUCKETS - 1); while (bucket_count[bucket] >= per_bucket);
    return bucket;
  endfunction

  // Drive a write while the credit allows one more outstanding
  int acks_taken = 0;

  always @(negedge clk) begin
    if (reset) begin
      req_valid <= 1'b0;
    end else if (!req_valid || accepted == issued) begin
      if (issued < total && issued - dones < limit) begin
        bucket_of[issued] = pick_bucket();
        bucket_count[bucket_of[issued]]++;
        line_of[issued]   = line_in_bucket(bucket_of[issued], issued + 1);
        req_valid     <= 1'b1;
        req_kind      <= KIND_WRITE;
        req_requester <= 6'(issued % 64);
        req_seq       <= 16'(issued / 64);
        req_line      <= line_of[issued];
        req_slot      <= 6'(issued);
        issued++;
      end else begin
        req_valid <= 1'b0;
      end
    end
  end

  // Acknowledge a random forwarded write while the table is at the limit, or with
  // +free_acks at any time once it has reached the limit.
  bit free_acks = 0;
  bit filled = 0;

  always @(negedge clk) begin
    if (!reset && issued - dones >= limit) filled = 1;
    if (!reset && (!ack_valid || acks_taken == acks_sent)) begin
      if (unacknowledged.size() != 0 && (issued - dones >= limit || issued == total || (free_acks && filled))
          && $urandom_range(0, 3) == 0) begin
        int pick;
        int w;
        pick = $urandom_range(0, unacknowledged.size() - 1);
        w    = unacknowledged[pick];
        unacknowledged.delete(pick);
        acknowledged[w] = 1'b1;
        ack_valid <= 1'b1;
        ack_tag   <= tag_of[w];
        acks_sent++;
      end else begin
        ack_valid <= 1'b0;
      end
    end
  end

  // Watch the transfers
  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (!reset) begin
      if (req_valid && req_ready) accepted++;
      if (ack_valid && ack_ready) acks_taken++;

      if (fwd_valid && fwd_ready) begin
        int w;
        w = int'(fwd_seq) * 64 + int'(fwd_requester);
        last_progress = cycle;
        if (w >= issued || forwarded[w] || fwd_kind != KIND_WRITE || fwd_class != CLASS_WRITE) begin
          check(0, $sformatf("forward of requester %0d seq %0d is not a new write", fwd_requester, fwd_seq));
        end else begin
          forwarded[w] = 1'b1;
          tag_of[w]    = fwd_tag;
          unacknowledged.push_back(w);
          forwards++;
        end
      end

      if (stall_valid && stall_ready)
        check(0, $sformatf("write requester %0d seq %0d stalled on a line of its own", stall_requester, stall_seq));

      if (done_valid && done_ready) begin
        int w;
        w = int'(done_seq) * 64 + int'(done_requester);
        last_progress = cycle;
        if (w >= issued || !acknowledged[w] || completed[w]) begin
          check(0, $sformatf("done of requester %0d seq %0d is not an acknowledged write", done_requester, done_seq));
        end else begin
          completed[w] = 1'b1;
          bucket_count[bucket_of[w]]--;
          dones++;
        end
      end

      if (int'(entries_in_use) > most_in_use) most_in_use = int'(entries_in_use);
    end
  end

  initial begin
    void'($value$plusargs("limit=%d", limit));
    void'($value$plusargs("writes=%d", total));
    void'($value$plusargs("per_bucket=%d", per_bucket));
    void'($value$plusargs("watchdog=%d", watchdog));
    free_acks = $test$plusargs("free_acks");
    line_of      = new[total];
    bucket_of    = new[total];
    tag_of       = new[total];
    forwarded    = new[total];
    acknowledged = new[total];
    completed    = new[total];
    foreach (bucket_count[b]) bucket_count[b] = 0;
    $display("tracker full-table test: %0d writes, at most %0d outstanding, %0d lines a bucket, quarantine tick %0d",
             total, limit, per_bucket, QUARANTINE_TICK);

    // Reset and sweep
    repeat (4) @(posedge clk);
    reset = 1'b0;
    wait (req_ready);
    $display("  slice ready after reset at cycle %0d", cycle);
    last_progress = cycle;

    // Run until every write completes or nothing moves
    while (dones < total && cycle - last_progress < longint'(watchdog)) begin
      repeat (1000) @(posedge clk);
      if (cycle % 100000 < 1000)
        $display("  cycle %0d: %0d writes issued, %0d forwarded, %0d acknowledged, %0d completed, %0d entries in use",
                 cycle, issued, forwards, acks_sent, dones, entries_in_use);
    end

    check(dones == total, $sformatf("%0d of %0d writes completed, none moved for %0d cycles with %0d outstanding",
                                    dones, total, cycle - last_progress, issued - dones));
    check(most_in_use >= limit - 1, $sformatf("table filled to %0d entries of the limit %0d", most_in_use, limit));
    check(entries_in_use == 0, $sformatf("%0d entries in use at the end", entries_in_use));
    check(count_inserts == 32'(total) && count_deletes == 32'(total) && count_stale_acks == 0,
          $sformatf("counters: %0d inserts, %0d deletes, %0d stale", count_inserts, count_deletes, count_stale_acks));
    $display("  most entries in use %0d, %0d cycles", most_in_use, cycle);
    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0) $fatal(1, "tracker full-table test failed");
    $finish;
  end

  // Stop a run that hangs outside the watchdog
  initial begin
    #(200_000_000);
    $display("FAIL: time limit");
    $display("%0d passed, %0d failed", passed, failed + 1);
    $fatal(1, "time limit");
  end

endmodule
