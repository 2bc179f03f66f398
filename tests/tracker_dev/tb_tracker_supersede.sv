// Tracker slice supersede and done entry testbench
module tb_tracker_supersede;
  import bridge_pkg::*;

  localparam int PORT = 0;

  localparam logic [1:0] TEST_EPOCH = 2'd3;
  // A short quarantine lets freed entries come back within the run.
  localparam int QUARANTINE_TICK = 64;

  `include "tracker_slice_harness.svh"

  // ---------------------------------------------------------------------------
  // Results

  int     passed = 0;
  int     failed = 0;
  longint cycle;

  initial cycle = 0;

  always @(posedge clk) cycle <= cycle + 1;

  function automatic void check(input bit condition, input string what);
    if (condition) begin
      passed++;
    end else begin
      failed++;
      $display("  FAIL at cycle %0d: %s", cycle, what);
    end
  endfunction

  // ---------------------------------------------------------------------------
  // Model. Every request is named by its (requester, seq) key. The live writes of a
  // line are kept in the order in which they were forwarded, new or released, and an
  // acknowledgment detaches its write and every older one.

  typedef struct {
    logic [21:0] key;
    logic [21:0] tag;
  } write_t;

  logic [1:0]  kind_of [logic [21:0]];
  logic [39:0] line_of [logic [21:0]];
  logic [21:0] tag_of [logic [21:0]];
  write_t      live_writes [logic [39:0]][$];
  int          expected_done [logic [21:0]];
  bit          named_valid [logic [21:0]];
  logic [11:0] named_entry [logic [21:0]];
  longint      forward_cycle [logic [21:0]];
  longint      done_cycle [logic [21:0]];

  logic [21:0] request_queue [$];
  logic [21:0] ack_queue [$];
  int          unresolved = 0;
  int          acks_sent = 0;
  int          acks_base = 0;
  int          next_seq = 0;
  int          write_forwards = 0;
  int          writes_named = 0;
  int          released_writes = 0;
  int          released_named = 0;
  int          dones_seen = 0;

  function automatic logic [21:0] send(input logic [1:0] kind, input logic [39:0] line);
    logic [21:0] key;
    key = {6'($urandom_range(0, 63)), 16'(next_seq)};
    next_seq++;
    kind_of[key] = kind;
    line_of[key] = line;
    request_queue.push_back(key);
    return key;
  endfunction

  function automatic int live_count(input logic [39:0] line);
    return live_writes.exists(line) ? live_writes[line].size() : 0;
  endfunction

  // Send an acknowledgment, with the detach applied to the model at once. The caller
  // makes sure no request of the line is on its way.
  function automatic void acknowledge(input logic [21:0] tag);
    bit found;
    found = 0;
    foreach (live_writes[line]) begin
      for (int i = 0; i < live_writes[line].size(); i++) begin
        if (!found && live_writes[line][i].tag == tag) begin
          for (int j = 0; j <= i; j++) begin
            write_t w;
            w = live_writes[line].pop_front();
            expected_done[w.key] = int'(w.tag[11:0]);
          end
          found = 1;
        end
      end
    end
    ack_queue.push_back(tag);
    acks_sent++;
  endfunction

  // ---------------------------------------------------------------------------
  // Drivers, changing inputs at the falling edge

  initial begin : request_driver
    forever begin
      @(negedge clk);
      if (request_queue.size() != 0 && !reset) begin
        logic [21:0] key;
        key           = request_queue[0];
        req_valid     = 1'b1;
        req_kind      = kind_of[key];
        req_requester = key[21:16];
        req_seq       = key[15:0];
        req_line      = line_of[key];
        req_slot      = 6'(key[5:0]);
        #1;
        if (req_ready) begin
          void'(request_queue.pop_front());
          unresolved++;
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
        if (ack_ready) void'(ack_queue.pop_front());
      end else begin
        ack_valid = 1'b0;
      end
    end
  end

  bit random_ready = 0;
  bit hold_done    = 0;

  initial begin : ready_driver
    forever begin
      @(negedge clk);
      fwd_ready   = !random_ready || $urandom_range(0, 3) != 0;
      rd_ready    = !random_ready || $urandom_range(0, 3) != 0;
      stall_ready = !random_ready || $urandom_range(0, 3) != 0;
      done_ready  = !hold_done && (!random_ready || $urandom_range(0, 3) != 0);
    end
  end

  // ---------------------------------------------------------------------------
  // Stall queue stand-in: the records of every node in arrival order, and the head of
  // the node under examination

  typedef struct {
    logic [1:0]  kind;
    logic [5:0]  requester;
    logic [15:0] seq;
    logic [39:0] line;
    logic [21:0] tag;
  } record_t;

  record_t     records [logic [11:0]][$];
  bit          examining = 0;
  logic [11:0] examined_node = '0;
  longint      last_examine = 0;

  initial begin : stall_queue_model
    forever begin
      @(negedge clk);
      #3;
      if (reset) begin
        examining = 0;
        records.delete();
      end else begin
        if (examine_start) begin
          examining     = 1;
          examined_node = examine_node;
        end else if (examining && head_pop) begin
          check(records.exists(examined_node) && records[examined_node].size() != 0, "pop of an empty list");
          if (records.exists(examined_node) && records[examined_node].size() != 0)
            void'(records[examined_node].pop_front());
        end
        if (examine_end) examining = 0;
        if (examining) last_examine = cycle;
      end
      begin
        int held;
        held = 0;
        foreach (records[n]) held += records[n].size();
        stall_free_count = 8'(128 - held);
      end
      head_ready = examining && !examine_start;
      head_empty = !records.exists(examined_node) || records[examined_node].size() == 0;
      head_last  = !head_empty && records[examined_node].size() == 1;
      if (!head_empty) begin
        record_t r;
        r = records[examined_node][0];
        {head_kind, head_requester, head_seq, head_line, head_tag} = {r.kind, r.requester, r.seq, r.line, r.tag};
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Monitor, sampling at the falling edge the transfers of the next rising edge

  initial begin : monitor
    forever begin
      @(negedge clk);
      #2;
      if (!reset && fwd_valid && fwd_ready) begin
        logic [21:0] key;
        string       origin;
        key = {fwd_requester, fwd_seq};
        forward_cycle[key] = cycle;
        if (!fwd_released) unresolved--;
        origin = fwd_released ? "released" : "new";
        if (fwd_kind == KIND_WRITE) begin
          bit          expect_valid;
          logic [11:0] expect_entry;
          string       expected;
          expect_valid = live_count(fwd_line) != 0;
          expect_entry = expect_valid ? live_writes[fwd_line][live_count(fwd_line) - 1].tag[11:0] : 12'd0;
          expected     = expect_valid ? $sformatf("entry %0d", expect_entry) : "nothing";
          check(fwd_supersede_valid == expect_valid && fwd_supersede_entry == expect_entry,
                $sformatf("%s write %h of line %h supersedes %s, seen valid %b entry %0d", origin, key, fwd_line,
                          expected, fwd_supersede_valid, fwd_supersede_entry));
          check(fwd_class == CLASS_WRITE, "a forwarded write is class 2");
          named_valid[key] = fwd_supersede_valid;
          named_entry[key] = fwd_supersede_entry;
          tag_of[key]      = fwd_tag;
          live_writes[fwd_line].push_back('{key: key, tag: fwd_tag});
          write_forwards++;
          writes_named += int'(fwd_supersede_valid);
          if (fwd_released) begin
            released_writes++;
            released_named += int'(fwd_supersede_valid);
          end
        end else begin
          check(!fwd_supersede_valid && fwd_supersede_entry == '0,
                $sformatf("%s read or flush %h supersedes nothing (valid %b, entry %0d)", origin, key,
                          fwd_supersede_valid, fwd_supersede_entry));
        end
      end
      if (!reset && rd_valid && rd_ready) begin
        logic [21:0] key;
        key = {rd_requester, rd_seq};
        forward_cycle[key] = cycle;
        unresolved--;
      end
      if (!reset && stall_valid && stall_ready) begin
        logic [21:0] key;
        key = {stall_requester, stall_seq};
        unresolved--;
        if (stall_kind == KIND_WRITE) tag_of[key] = stall_tag;
        records[stall_node].push_back('{kind: stall_kind, requester: stall_requester, seq: stall_seq,
                                        line: stall_line, tag: stall_tag});
      end
      if (!reset && done_valid && done_ready) begin
        logic [21:0] key;
        key = {done_requester, done_seq};
        dones_seen++;
        done_cycle[key] = cycle;
        if (!expected_done.exists(key)) begin
          check(0, $sformatf("done of %h (entry %0d) that no acknowledgment detached", key, done_entry));
        end else begin
          check(int'(done_entry) == expected_done[key],
                $sformatf("done of %h frees entry %0d, expected %0d", key, done_entry, expected_done[key]));
          expected_done.delete(key);
        end
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Helpers

  int case_passed = 0;
  int case_failed = 0;

  task automatic wait_cycles(input int n);
    repeat (n) @(posedge clk);
  endtask

  function automatic int acks_finished();
    return int'(count_deletes + count_stale_acks) - acks_base;
  endfunction

  function automatic bit busy();
    return request_queue.size() != 0 || unresolved != 0 || ack_queue.size() != 0 || acks_finished() != acks_sent
           || expected_done.size() != 0 || examining || cycle - last_examine < 20;
  endfunction

  task automatic drain(input string what);
    int waited;
    waited = 0;
    while (busy() && waited < 100000) begin
      @(posedge clk);
      waited++;
    end
    check(waited < 100000, $sformatf("%s drains", what));
    if (waited >= 100000)
      $display("    queued %0d, unresolved %0d, acks %0d of %0d, dones owed %0d, examining %b", request_queue.size(),
               unresolved, acks_finished(), acks_sent, expected_done.size(), examining);
    wait_cycles(10);
  endtask

  task automatic begin_case(input string name);
    $display("tracker supersede test: %s", name);
    case_passed = passed;
    case_failed = failed;
  endtask

  task automatic end_case(input string name);
    $display("  %s: %0d checks, %0d failed", name, passed - case_passed + failed - case_failed, failed - case_failed);
  endtask

  task automatic restart();
    reset = 1'b1;
    wait_cycles(4);
    reset = 1'b0;
    request_queue.delete();
    ack_queue.delete();
    live_writes.delete();
    expected_done.delete();
    unresolved = 0;
    acks_sent  = 0;
    acks_base  = 0;
    while (!req_ready) @(posedge clk);
  endtask

  function automatic bit names(input logic [21:0] newer, input logic [21:0] older);
    return named_valid.exists(newer) && named_valid[newer] && tag_of.exists(older)
           && named_entry[newer] == tag_of[older][11:0];
  endfunction

  function automatic bit names_nothing(input logic [21:0] key);
    return named_valid.exists(key) && !named_valid[key] && named_entry[key] == '0;
  endfunction

  // ---------------------------------------------------------------------------
  // Cases

  task automatic test_chain();
    logic [39:0] line;
    logic [21:0] w1, w2, w3, w4, read;
    begin_case("writes to a line with and without live writes");
    line = line_in_bucket(11'd10, 28'h0001);
    w1 = send(KIND_WRITE, line);
    drain("first write");
    check(names_nothing(w1), "the first write of a line supersedes nothing");
    w2 = send(KIND_WRITE, line);
    w3 = send(KIND_WRITE, line);
    drain("two more writes");
    check(names(w2, w1) && names(w3, w2), "each write supersedes the one before it");
    read = send(KIND_READ, line);
    drain("read behind the writes");
    check(!forward_cycle.exists(read), "read of a line with live writes is stalled");
    acknowledge(tag_of[w3]);
    drain("acknowledgment of the youngest write");
    check(done_cycle.exists(w1) && done_cycle.exists(w2) && done_cycle.exists(w3),
          "the youngest acknowledgment frees all three entries");
    check(forward_cycle.exists(read), "the stalled read is released");
    w4 = send(KIND_WRITE, line);
    drain("write after the acknowledgment");
    check(names_nothing(w4), "a write after every live write was detached supersedes nothing");
    acknowledge(tag_of[w4]);
    drain("last acknowledgment");
    end_case("chain");
  endtask

  task automatic test_partial_detach();
    logic [39:0] line;
    logic [21:0] w1, w2, w3, w4, w5;
    int          stale;
    begin_case("acknowledgment of an older write");
    line = line_in_bucket(11'd20, 28'h0002);
    w1 = send(KIND_WRITE, line);
    w2 = send(KIND_WRITE, line);
    w3 = send(KIND_WRITE, line);
    drain("three writes");
    acknowledge(tag_of[w2]);
    drain("acknowledgment of the middle write");
    check(done_cycle.exists(w1) && done_cycle.exists(w2) && !done_cycle.exists(w3),
          "the middle acknowledgment frees it and the older write only");
    w4 = send(KIND_WRITE, line);
    drain("write after a partial detach");
    check(names(w4, w3), "the next write supersedes the write that is still live");
    stale = int'(count_stale_acks);
    acknowledge(tag_of[w1]);
    drain("stale acknowledgment");
    check(int'(count_stale_acks) == stale + 1, "an acknowledgment of a detached write is stale");
    acknowledge(tag_of[w4]);
    drain("acknowledgment of the youngest");
    check(done_cycle.exists(w3) && done_cycle.exists(w4), "the youngest acknowledgment frees the rest");
    w5 = send(KIND_WRITE, line);
    drain("write after the rest");
    check(names_nothing(w5), "a write after the line emptied supersedes nothing");
    acknowledge(tag_of[w5]);
    drain("last acknowledgment");
    end_case("partial detach");
  endtask

  // Detached entries are freed later, so for a while they are neither live nor free.
  task automatic test_detached_not_freed();
    logic [39:0] line;
    logic [21:0] w1, w2, w3, w4;
    longint      base;
    int          waited;
    begin_case("writes while detached entries wait to be freed");
    line = line_in_bucket(11'd30, 28'h0003);
    w1 = send(KIND_WRITE, line);
    drain("first write");
    hold_done = 1;
    base = longint'(count_deletes);
    acknowledge(tag_of[w1]);
    waited = 0;
    while (longint'(count_deletes) == base && waited < 2000) begin
      @(posedge clk);
      waited++;
    end
    check(waited < 2000, "the acknowledgment is taken while the done port waits");
    w2 = send(KIND_WRITE, line);
    waited = 0;
    while (!forward_cycle.exists(w2) && waited < 300) begin
      @(posedge clk);
      waited++;
    end
    if (forward_cycle.exists(w2)) $display("  write forwarded while its line's detached entry waited to be freed");
    else                          $display("  write not forwarded while its line's detached entry waited to be freed");
    hold_done = 0;
    drain("write behind a detached entry");
    check(names_nothing(w2), "a write behind a detached, not yet freed entry supersedes nothing");

    w3 = send(KIND_WRITE, line);
    drain("second write");
    hold_done = 1;
    base = longint'(count_deletes);
    acknowledge(tag_of[w2]);
    waited = 0;
    while (longint'(count_deletes) == base && waited < 4000) begin
      @(posedge clk);
      waited++;
    end
    w4 = send(KIND_WRITE, line);
    wait_cycles(300);
    hold_done = 0;
    drain("write behind a partly detached line");
    check(names(w4, w3), "a write behind a partly detached line supersedes its live write");
    acknowledge(tag_of[w4]);
    drain("last acknowledgment");
    end_case("detached entries");
  endtask

  // Stalled writes are released in arrival order, so each names the one released before it.
  task automatic test_released();
    logic [39:0] line;
    logic [21:0] w1, read, w2, w3, flush, w4, w5;
    begin_case("released writes");
    line = line_in_bucket(11'd40, 28'h0004);
    w1 = send(KIND_WRITE, line);
    drain("write ahead of the stall");
    read  = send(KIND_READ, line);
    w2    = send(KIND_WRITE, line);
    w3    = send(KIND_WRITE, line);
    flush = send(KIND_FLUSH, line);
    w4    = send(KIND_WRITE, line);
    drain("stalled requests");
    check(!forward_cycle.exists(read) && !forward_cycle.exists(w2) && !forward_cycle.exists(w4),
          "read, writes and flush stalled behind the write");
    acknowledge(tag_of[w1]);
    drain("first release");
    check(forward_cycle.exists(read) && forward_cycle.exists(w2) && forward_cycle.exists(w3)
          && !forward_cycle.exists(flush), "read and two writes released, flush waits");
    check(names_nothing(w2), "the first released write supersedes nothing");
    check(names(w3, w2), "the second released write supersedes the first");
    acknowledge(tag_of[w3]);
    drain("second release");
    check(forward_cycle.exists(flush) && forward_cycle.exists(w4), "flush and last write released");
    check(names_nothing(w4), "a write released after every live write was detached supersedes nothing");
    w5 = send(KIND_WRITE, line);
    drain("new write after the releases");
    check(names(w5, w4), "a new write supersedes the released write");
    acknowledge(tag_of[w5]);
    drain("last acknowledgment");
    end_case("released writes");
  endtask

  task automatic test_overflow();
    logic [39:0] chain[8];
    logic [21:0] chain_write[8];
    logic [39:0] line;
    logic [21:0] w1, w2, w3, w4, read;
    begin_case("writes of an overflow line");
    foreach (chain[i]) begin
      chain[i]       = line_in_bucket(11'd50, 28'h0100 + 28'(i));
      chain_write[i] = send(KIND_WRITE, chain[i]);
    end
    drain("full bucket");
    line = line_in_bucket(11'd50, 28'h0200);
    w1 = send(KIND_WRITE, line);
    drain("overflow write");
    check(names_nothing(w1), "the first write of an overflow line supersedes nothing");
    w2 = send(KIND_WRITE, line);
    drain("second overflow write");
    check(names(w2, w1), "the second write of an overflow line supersedes the first");
    read = send(KIND_READ, line);
    drain("read of the overflow line");
    acknowledge(tag_of[w1]);
    drain("acknowledgment of the older overflow write");
    check(!forward_cycle.exists(read), "the read still waits for the younger write");
    w3 = send(KIND_WRITE, line);
    drain("write behind the stalled read");
    acknowledge(tag_of[w2]);
    drain("acknowledgment of the younger overflow write");
    check(forward_cycle.exists(read) && forward_cycle.exists(w3), "read and write released");
    check(names_nothing(w3), "the released overflow write supersedes nothing");

    // a freed node of the bucket takes the overflow line back
    acknowledge(tag_of[chain_write[2]]);
    drain("acknowledgment of a chain line");
    wait_cycles(40);
    w4 = send(KIND_WRITE, line);
    drain("write after reinsertion");
    check(names(w4, w3), "after reinsertion a write supersedes the line's live write");
    acknowledge(tag_of[w4]);
    foreach (chain_write[i]) if (i != 2) acknowledge(tag_of[chain_write[i]]);
    drain("last acknowledgments");
    end_case("overflow");
  endtask

  // Random traffic on a few crowded lines. An acknowledgment is sent only when its line
  // is quiet, and the test waits for its releases before the next request.
  task automatic test_random(input int operations);
    logic [39:0] pool[$];
    begin_case($sformatf("random traffic, %0d operations", operations));
    for (int i = 0; i < 10; i++) pool.push_back(line_in_bucket(11'd600, 28'h1000 + 28'(i)));
    for (int i = 0; i < 6; i++) pool.push_back(line_in_bucket(11'($urandom_range(0, 2047)), 28'($urandom)));
    random_ready = 1;
    for (int op = 0; op < operations; op++) begin
      logic [39:0] line;
      int          choice;
      line   = pool[$urandom_range(0, pool.size() - 1)];
      choice = $urandom_range(0, 99);
      if (choice < 50) begin
        void'(send(KIND_WRITE, line));
      end else if (choice < 70) begin
        // keep the stall queue well below its limit, which only acknowledgments relieve
        if (stall_free_count > 8'd96) void'(send($urandom_range(0, 1) != 0 ? KIND_READ : KIND_FLUSH, line));
      end else begin
        drain("requests before an acknowledgment");
        if (live_count(line) != 0)
          acknowledge(live_writes[line][$urandom_range(0, 1) != 0 ? live_count(line) - 1
                                                                  : $urandom_range(0, live_count(line) - 1)].tag);
        else if (choice > 95) acknowledge({epoch, 8'($urandom), 12'($urandom)});
        drain("acknowledgment");
      end
      begin
        int waited;
        waited = 0;
        while (request_queue.size() > 6 && waited < 20000) begin
          @(posedge clk);
          waited++;
        end
        if (waited >= 20000) check(0, "requests taken by the slice");
      end
      if (op % 500 == 499)
        $display("  %0d operations, %0d writes forwarded, %0d naming an older write", op + 1, write_forwards,
                 writes_named);
    end
    drain("random traffic");
    for (int round = 0; round < 20; round++) begin
      bit any;
      any = 0;
      foreach (live_writes[line]) begin
        if (live_count(line) != 0) begin
          acknowledge(live_writes[line][live_count(line) - 1].tag);
          any = 1;
        end
      end
      if (!any) break;
      drain("final acknowledgments");
    end
    random_ready = 0;
    check(expected_done.size() == 0, "every detached write freed once");
    check(entries_in_use == 0, $sformatf("no entry left in use (%0d)", entries_in_use));
    end_case("random");
  endtask

  // ---------------------------------------------------------------------------

  initial begin : watchdog
    #(100_000_000);
    $display("  FAIL: time-out");
    $display("%0d passed, %0d failed", passed, failed + 1);
    $fatal(1, "time-out");
  end

  initial begin : main
    int seed;
    int operations;
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("operations=%d", operations)) operations = 3000;
    void'($urandom(seed));
    $display("tracker supersede test, seed %0d", seed);
    restart();

    test_chain();
    test_partial_detach();
    test_detached_not_freed();
    test_released();
    test_overflow();
    test_random(operations);

    $display("  %0d writes forwarded, %0d naming an older write, %0d released (%0d naming one), %0d dones",
             write_forwards, writes_named, released_writes, released_named, dones_seen);
    check(writes_named > 0 && writes_named < write_forwards && released_named > 0 && released_named < released_writes,
          "writes with and without an older live write seen, new and released");
    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0) $fatal(1, "tracker supersede test failed");
    $finish;
  end

endmodule
