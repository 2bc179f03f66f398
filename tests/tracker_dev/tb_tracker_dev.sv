// Tracker slice development testbench
module tb_tracker_dev;
  import bridge_pkg::*;

  localparam int PORT = 0;

  localparam logic [1:0] TEST_EPOCH = 2'd1;
  localparam int QUARANTINE_TICK = 5760;

  `include "tracker_slice_harness.svh"

  // ---------------------------------------------------------------------------
  // Bookkeeping

  int passed = 0;
  int failed = 0;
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

  // Model of the slice as seen from its ports. Every request carries a unique
  // (requester, seq) pair that names it in the model.
  typedef struct {
    logic [1:0]  kind;
    logic [39:0] line;
    int          expect_code;   // 0 forward new, 1 stall, 2 forward write
    longint      accept_cycle;
  } pending_t;

  typedef struct {
    logic [21:0] key;
    logic [21:0] tag;
    bit          tag_known;
  } write_t;

  typedef struct {
    write_t queue[$];
    logic [21:0] stall_list[$];
    bit     stalled;
    int     in_flight;
    bit     node_known;
    logic [11:0] node;
  } line_state_t;

  pending_t    pending   [logic [21:0]];
  line_state_t lines     [logic [39:0]];
  int          expected_done [logic [21:0]];
  int          live_entry    [logic [11:0]];
  logic [21:0] tag_owner     [logic [21:0]];
  int          acks_sent = 0;
  int          acks_base = 0;
  int          deletes_expected = 0;
  int          last_delete_of [logic [39:0]];
  int          stalled_writes = 0;
  int          forwards_seen = 0;
  int          stalls_seen = 0;
  int          releases_seen = 0;
  int          expect_release [logic [21:0]];
  logic [21:0] stall_tag_of   [logic [21:0]];
  int          dones_seen = 0;
  int          supersedes_checked = 0;
  int          supersedes_named = 0;
  longint      last_latency = 0;
  int          next_seq = 0;
  int          reads_forwarded = 0;

  function automatic logic [21:0] key_of(input logic [5:0] requester, input logic [15:0] seq);
    return {requester, seq};
  endfunction

  function automatic void new_line(input logic [39:0] line);
    line_state_t state;
    state.stalled    = 0;
    state.in_flight  = 0;
    state.node_known = 0;
    state.node       = '0;
    lines[line]      = state;
  endfunction

  // The write that a forwarded write supersedes is the one ahead of it in its line's
  // queue, which holds only live writes.
  task automatic check_supersede(input logic [39:0] line, input logic [21:0] key);
    int position;
    position = -1;
    foreach (lines[line].queue[i]) if (lines[line].queue[i].key == key) position = i;
    if (position < 0) begin
      check(0, $sformatf("forwarded write %h not in its line's queue", key));
    end else if (position == 0) begin
      check(!fwd_supersede_valid && fwd_supersede_entry == '0,
            $sformatf("write %h to a line with no live write supersedes nothing", key));
    end else begin
      write_t older;
      older = lines[line].queue[position - 1];
      check(older.tag_known && fwd_supersede_valid && fwd_supersede_entry == older.tag[11:0],
            $sformatf("write %h supersedes entry %0d (valid %b, entry %0d)", key, older.tag[11:0],
                      fwd_supersede_valid, fwd_supersede_entry));
    end
    supersedes_checked++;
    if (fwd_supersede_valid) supersedes_named++;
  endtask

  function automatic bit has_node(input logic [39:0] line);
    if (!lines.exists(line)) return 0;
    return lines[line].stalled || lines[line].queue.size() != 0;
  endfunction

  // Update the model for a request at the moment it enters the slice.
  function automatic int predict(input logic [1:0] kind, input logic [39:0] line, input logic [21:0] key);
    int code;
    if (!lines.exists(line)) new_line(line);
    if (kind != KIND_WRITE) begin
      code = has_node(line) ? 1 : 0;
      if (code == 1) begin
        lines[line].stalled = 1;
        lines[line].stall_list.push_back(key);
      end
    end else if (lines[line].stalled) begin
      code = 1;
      stalled_writes++;
      lines[line].stall_list.push_back(key);
    end else begin
      code = 2;
      lines[line].queue.push_back('{key: key, tag: '0, tag_known: 0});
    end
    return code;
  endfunction

  // ---------------------------------------------------------------------------
  // Drivers, all changing inputs at the falling edge

  logic [21:0] request_queue[$];   // keys of requests to send, details in pending
  logic [39:0] request_line [logic [21:0]];
  logic [1:0]  request_kind [logic [21:0]];
  logic [5:0]  request_slot [logic [21:0]];
  logic [21:0] ack_queue[$];

  logic [21:0] last_key;
  longint      forward_cycle [logic [21:0]];
  longint      stall_cycle   [logic [21:0]];

  task automatic queue_request(input logic [1:0] kind, input logic [39:0] line);
    logic [21:0] key;
    key = key_of(6'($urandom_range(0, 63)), 16'(next_seq));
    last_key = key;
    next_seq++;
    request_queue.push_back(key);
    request_line[key] = line;
    request_kind[key] = kind;
    request_slot[key] = 6'($urandom_range(0, 63));
    if (!lines.exists(line)) new_line(line);
    lines[line].in_flight++;
  endtask

  initial begin : request_driver
    forever begin
      @(negedge clk);
      if (request_queue.size() != 0 && !reset) begin
        logic [21:0] key;
        key           = request_queue[0];
        req_valid     = 1'b1;
        req_kind      = request_kind[key];
        req_requester = key[21:16];
        req_seq       = key[15:0];
        req_line      = request_line[key];
        req_slot      = request_slot[key];
        #1;
        if (req_ready) begin
          void'(request_queue.pop_front());
          pending[key] = '{kind: req_kind, line: req_line, expect_code: predict(req_kind, req_line, key),
                           accept_cycle: cycle};
        end
      end else begin
        req_valid = 1'b0;
      end
    end
  end

  // output back-pressure, changed at the falling edge like every input
  bit random_ready = 0;
  bit hold_stall   = 0;
  bit hold_forward = 0;

  initial begin : ready_driver
    forever begin
      @(negedge clk);
      fwd_ready   = !hold_forward && (!random_ready || $urandom_range(0, 3) != 0);
      rd_ready    = !random_ready || $urandom_range(0, 3) != 0;
      stall_ready = !hold_stall && (!random_ready || $urandom_range(0, 3) != 0);
      done_ready  = !random_ready || $urandom_range(0, 3) != 0;
    end
  end

  longint ack_taken_cycle = 0;

  initial begin : ack_driver
    forever begin
      @(negedge clk);
      if (ack_queue.size() != 0 && !reset) begin
        ack_valid = 1'b1;
        ack_tag   = ack_queue[0];
        #1;
        if (ack_ready) begin
          void'(ack_queue.pop_front());
          ack_taken_cycle = cycle;
        end
      end else begin
        ack_valid = 1'b0;
      end
    end
  end

  // Release the longest prefix of a line's stalled requests: writes always, reads and
  // flushes only while the line has no outstanding write.
  function automatic void release_line(input logic [39:0] line);
    while (lines[line].stall_list.size() != 0) begin
      logic [21:0] key;
      key = lines[line].stall_list[0];
      if (request_kind[key] == KIND_WRITE) begin
        lines[line].queue.push_back('{key: key, tag: stall_tag_of[key], tag_known: 1});
        tag_owner[stall_tag_of[key]] = key;
        stalled_writes--;
      end else if (lines[line].queue.size() != 0) begin
        break;
      end
      expect_release[key] = 1;
      void'(lines[line].stall_list.pop_front());
    end
    lines[line].stalled = lines[line].stall_list.size() != 0;
  endfunction

  // Apply an acknowledgment to the model when it is handed to the driver. The caller
  // makes sure no request of the same line is in flight.
  task automatic queue_ack(input logic [21:0] tag);
    bit found;
    found = 0;
    if (tag[21:20] == epoch && tag_owner.exists(tag)) begin
      foreach (lines[line]) begin
        for (int i = 0; i < lines[line].queue.size(); i++) begin
          if (!found && lines[line].queue[i].tag_known && lines[line].queue[i].tag == tag) begin
            for (int j = 0; j <= i; j++) begin
              write_t w;
              w = lines[line].queue.pop_front();
              expected_done[w.key] = int'(w.tag[11:0]);
              live_entry.delete(w.tag[11:0]);
            end
            found = 1;
            last_delete_of[line] = deletes_expected;
            deletes_expected++;
            release_line(line);
            // a line left with nothing frees its node, and a later stall may get another
            if (!lines[line].stalled && lines[line].queue.size() == 0) lines[line].node_known = 0;
          end
        end
      end
    end
    ack_queue.push_back(tag);
    acks_sent++;
  endtask

  // ---------------------------------------------------------------------------
  // Monitors, sampling at the falling edge the transfers of the next rising edge

  initial begin : monitor
    forever begin
      @(negedge clk);
      #2;
      if (fwd_valid && fwd_ready && fwd_released) begin
        logic [21:0] key;
        key = key_of(fwd_requester, fwd_seq);
        releases_seen++;
        forward_cycle[key] = cycle;
        check(expect_release.exists(key), $sformatf("unexpected release of %h", key));
        check(fwd_line == request_line[key] && fwd_kind == request_kind[key], $sformatf("release fields of %h", key));
        check(fwd_class == (fwd_kind == KIND_WRITE ? CLASS_WRITE : CLASS_RELEASED), "release class");
        if (fwd_kind == KIND_WRITE) begin
          check(fwd_tag == stall_tag_of[key], $sformatf("released write %h keeps its tag", key));
          check_supersede(fwd_line, key);
        end else begin
          check(fwd_tag == '0, "released read carries no tag");
          check(!fwd_supersede_valid && fwd_supersede_entry == '0, "released read supersedes nothing");
        end
        expect_release.delete(key);
      end else if (fwd_valid && fwd_ready) begin
        logic [21:0] key;
        key = key_of(fwd_requester, fwd_seq);
        forwards_seen++;
        forward_cycle[key] = cycle;
        check(fwd_kind == KIND_WRITE, $sformatf("new read or flush %h leaves on the write forward port", key));
        if (!pending.exists(key)) begin
          check(0, $sformatf("forward of unknown request %h", key));
        end else begin
          pending_t p;
          p = pending[key];
          last_latency = cycle - p.accept_cycle;
          check(p.expect_code == (fwd_kind == KIND_WRITE ? 2 : 0),
                $sformatf("request %h forwarded, expected outcome %0d", key, p.expect_code));
          check(fwd_line == p.line && fwd_kind == p.kind && fwd_slot == request_slot[key],
                $sformatf("forward fields of %h", key));
          check(fwd_class == (fwd_kind == KIND_WRITE ? CLASS_WRITE : CLASS_NEW), "forward class");
          if (fwd_kind == KIND_WRITE) begin
            check(fwd_tag[21:20] == epoch, "tag epoch");
            check(!live_entry.exists(fwd_tag[11:0]), $sformatf("entry %0d given twice", fwd_tag[11:0]));
            live_entry[fwd_tag[11:0]] = 1;
            tag_owner[fwd_tag] = key;
            foreach (lines[p.line].queue[i])
              if (lines[p.line].queue[i].key == key) begin
                lines[p.line].queue[i].tag       = fwd_tag;
                lines[p.line].queue[i].tag_known = 1;
              end
            check_supersede(p.line, key);
          end else begin
            check(fwd_tag == '0, "read forward carries no tag");
            check(!fwd_supersede_valid && fwd_supersede_entry == '0, "read forward supersedes nothing");
          end
          lines[p.line].in_flight--;
          pending.delete(key);
        end
      end
      if (rd_valid && rd_ready) begin
        logic [21:0] key;
        key = key_of(rd_requester, rd_seq);
        forwards_seen++;
        reads_forwarded++;
        forward_cycle[key] = cycle;
        if (!pending.exists(key)) begin
          check(0, $sformatf("read forward of unknown request %h", key));
        end else begin
          pending_t p;
          p = pending[key];
          last_latency = cycle - p.accept_cycle;
          check(p.expect_code == 0, $sformatf("read or flush %h forwarded, expected outcome %0d", key, p.expect_code));
          check(rd_line == p.line && rd_kind == p.kind && rd_kind != KIND_WRITE, $sformatf("read forward fields of %h", key));
          lines[p.line].in_flight--;
          pending.delete(key);
        end
      end
      if (stall_valid && stall_ready) begin
        logic [21:0] key;
        key = key_of(stall_requester, stall_seq);
        stalls_seen++;
        stall_cycle[key] = cycle;
        if (!pending.exists(key)) begin
          check(0, $sformatf("stall of unknown request %h", key));
        end else begin
          pending_t p;
          p = pending[key];
          last_latency = cycle - p.accept_cycle;
          check(p.expect_code == 1, $sformatf("request %h stalled, expected outcome %0d", key, p.expect_code));
          check(stall_line == p.line && stall_kind == p.kind && stall_slot == request_slot[key],
                $sformatf("stall fields of %h", key));
          if (lines[p.line].node_known)
            check(lines[p.line].node == stall_node, $sformatf("node of line %h changed", p.line));
          // a record held back until after its release leaves the line without a node
          lines[p.line].node_known = lines[p.line].stalled;
          lines[p.line].node       = stall_node;
          stall_records[stall_node].push_back('{kind: stall_kind, requester: stall_requester, seq: stall_seq,
                                                line: stall_line, tag: stall_tag});
          if (stall_kind == KIND_WRITE) begin
            stall_tag_of[key] = stall_tag;
            check(stall_tag[21:20] == epoch, "stalled write tag epoch");
            check(!live_entry.exists(stall_tag[11:0]), "stalled write entry given twice");
            live_entry[stall_tag[11:0]] = 1;
          end
          lines[p.line].in_flight--;
          pending.delete(key);
        end
      end
      if (done_valid && done_ready) begin
        logic [21:0] key;
        key = key_of(done_requester, done_seq);
        dones_seen++;
        if (!expected_done.exists(key)) begin
          check(0, $sformatf("unexpected done %h", key));
        end else begin
          check(int'(done_entry) == expected_done[key],
                $sformatf("done %h frees entry %0d, expected %0d", key, done_entry, expected_done[key]));
          expected_done.delete(key);
        end
      end
    end
  end

  // The slice counts the writes that still need an entry from the ready queue. They
  // are the request at issue, the side queue, the walks and results of writes (operation kind 0, a probe),
  // and the write at C1.
  int pending_mismatches = 0;

  always @(negedge clk) begin
    if (!reset) begin
      int expected;
      expected = (dut.held_pending && dut.held_fresh && dut.held_request.kind == KIND_WRITE) + dut.c1_write;
      for (int i = 0; i < 4; i++) expected += dut.side_valid[i] && dut.side_request[i].kind == KIND_WRITE;
      for (int i = 0; i < 2; i++) begin
        expected += dut.walk_busy[i] && dut.walk_operation[i].kind == 0 && dut.walk_operation[i].request.kind == KIND_WRITE;
        expected += dut.finished_valid[i] && dut.finished_operation[i].kind == 0
                    && dut.finished_operation[i].request.kind == KIND_WRITE;
      end
      if (int'(dut.writes_pending) + int'(dut.write_taken) != expected) begin
        if (pending_mismatches < 5)
          $display("FAIL at cycle %0d: %0d writes counted as pending, %0d in flight", cycle, dut.writes_pending, expected);
        pending_mismatches++;
      end
    end
  end

  // Every read pushed into the read forward queue has its decide pulse in the next
  // cycle, the first in which it can be visible on rd_*.
  longint decides_total = 0;
  longint pushes_total  = 0;
  longint pushes_before = 0;
  int     decide_misses = 0;
  longint decide_cycle = -1;
  longint push_cycle = -1;
  longint read_visible_cycle = -1;
  bit     read_was_visible = 0;

  always @(negedge clk) begin
    if (reset) begin
      decides_total   = 0;
      pushes_total    = 0;
      pushes_before   = 0;
      reads_forwarded = 0;
    end else begin
      pushes_before  = pushes_total;
      decides_total += rd_decide;
      pushes_total  += dut.u_forward_read.push;
      if (rd_decide) decide_cycle = cycle;
      if (dut.u_forward_read.push) push_cycle = cycle;
      if (rd_valid && !read_was_visible) read_visible_cycle = cycle;
      read_was_visible = rd_valid;
      if (decides_total != pushes_before) begin
        if (decide_misses < 5)
          $display("FAIL at cycle %0d: %0d decide pulses against %0d reads pushed before this cycle", cycle,
                   decides_total, pushes_before);
        decide_misses++;
      end
    end
  end

  // A freed node leaves the slice's free queue for reuse no sooner than 64 cycles after
  // it entered it, and the side queue is watched for its fill.
  longint node_freed_at [logic [11:0]];
  int     node_reuses = 0;
  int     early_reuses = 0;
  int     side_full_refusals = 0;
  int     side_peak = 0;

  always @(negedge clk) begin
    if (!reset) begin
      if (dut.u_node_free.push) node_freed_at[dut.u_node_free.push_data[23:12]] = cycle;
      if (dut.u_node_free.pop) begin
        logic [11:0] node;
        node = dut.node_free_head[23:12];
        node_reuses++;
        if (!node_freed_at.exists(node) || cycle - node_freed_at[node] < 64) begin
          if (early_reuses < 5)
            $display("FAIL at cycle %0d: node %0d released for reuse %0d cycles after its free", cycle, node,
                     node_freed_at.exists(node) ? cycle - node_freed_at[node] : -1);
          early_reuses++;
        end
      end
      if (int'(dut.side_count) > side_peak) side_peak = int'(dut.side_count);
      if (req_valid && !req_ready && dut.side_count == 3'd4) side_full_refusals++;
    end
  end

  // A write never enters a walk context while the other context holds a read or flush
  // of its line, and every push into the write forward queue is timed.
  int     write_beside_read = 0;
  longint write_push_cycle [logic [21:0]];

  always @(negedge clk) begin
    if (!reset) begin
      for (int i = 0; i < 2; i++)
        if (dut.walk_load[i] && dut.issue_operation.kind == 2'd0 && dut.issue_operation.request.kind == KIND_WRITE
            && dut.walk_busy[1 - i] && dut.walk_operation[1 - i].kind == 2'd0
            && dut.walk_operation[1 - i].request.kind != KIND_WRITE
            && dut.walk_operation[1 - i].request.line == dut.issue_operation.request.line) begin
          if (write_beside_read < 5)
            $display("FAIL at cycle %0d: write of line %h enters a walk beside a read of its line", cycle,
                     dut.issue_operation.request.line);
          write_beside_read++;
        end
      if (dut.u_forward_write.push)
        write_push_cycle[key_of(dut.store_forward_data.requester, dut.store_forward_data.seq)] = cycle;
    end
  end

  // ---------------------------------------------------------------------------
  // Stand-in for the stall queue: the records of each node in arrival order, and the
  // head of the node under examination

  typedef struct {
    logic [1:0]  kind;
    logic [5:0]  requester;
    logic [15:0] seq;
    logic [39:0] line;
    logic [21:0] tag;
  } record_t;

  record_t     stall_records [logic [11:0]][$];
  bit          examining = 0;
  logic [11:0] examined_node;
  int          stall_capacity = 128;

  initial begin : stall_queue_model
    forever begin
      @(negedge clk);
      #3;
      if (reset) begin
        examining = 0;
        stall_records.delete();
      end else begin
        if (examine_start) begin
          examining     = 1;
          examined_node = examine_node;
        end else if (examining && head_pop) begin
          check(stall_records.exists(examined_node) && stall_records[examined_node].size() != 0,
                "pop of an empty list");
          void'(stall_records[examined_node].pop_front());
        end
        if (examine_end) examining = 0;
      end
      begin
        int held;
        held = 0;
        foreach (stall_records[n]) held += stall_records[n].size();
        stall_free_count = 8'(stall_capacity - held);
      end
      head_ready = examining && !examine_start;
      head_empty = !stall_records.exists(examined_node) || stall_records[examined_node].size() == 0;
      head_last  = !head_empty && stall_records[examined_node].size() == 1;
      if (!head_empty) begin
        record_t r;
        r = stall_records[examined_node][0];
        {head_kind, head_requester, head_seq, head_line, head_tag} = {r.kind, r.requester, r.seq, r.line, r.tag};
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Helpers

  task automatic wait_cycles(input int n);
    repeat (n) @(posedge clk);
  endtask

  function automatic int acks_finished();
    return int'(count_deletes + count_stale_acks) - acks_base;
  endfunction

  task automatic drain(input string what);
    int limit;
    limit = 0;
    while ((request_queue.size() != 0 || pending.size() != 0 || ack_queue.size() != 0
            || acks_finished() != acks_sent || expected_done.size() != 0 || expect_release.size() != 0)
           && limit < 200000) begin
      @(posedge clk);
      limit++;
    end
    check(limit < 200000, $sformatf("%s drains", what));
    if (limit >= 200000)
    begin
      $display("  pending %0d, queued %0d, acks %0d of %0d, dones missing %0d", pending.size(),
               request_queue.size(), acks_finished(), acks_sent, expected_done.size());
      $display("  walk busy %b %b results %b %b side %0d held %b ack state %0d reinsert %b overflow %0d pressure %b",
               dut.walk_busy[0], dut.walk_busy[1], dut.finished_valid[0], dut.finished_valid[1], dut.side_count,
               dut.held_pending, dut.ack_state, dut.reinsert_valid, dut.u_overflow.count, dut.overflow_pressure);
      $display("  allowed %b %b entry ready %0d node ready %0d reclaim %0d segments %0d free %0d fwd %0d stall %0d",
               dut.context_allowed[0], dut.context_allowed[1], dut.entry_ready_count, dut.node_ready_count,
               dut.reclaim_state, dut.segment_reserved, dut.free_reserved,
               dut.forward_read_count + dut.forward_write_reserved, dut.stall_reserved);
      $display("  entry pool %0d reserved %0d node list %0d refill %b in use %0d", dut.pool_tail - dut.pool_head,
               dut.pool_reserved, dut.node_list_count, dut.node_refill_busy, entries_in_use);
    end
    wait_cycles(20);
  endtask

  task automatic restart();
    reset = 1'b1;
    wait_cycles(4);
    reset = 1'b0;
    pending.delete();
    lines.delete();
    expected_done.delete();
    live_entry.delete();
    tag_owner.delete();
    request_queue.delete();
    ack_queue.delete();
    acks_sent      = 0;
    acks_base      = int'(count_deletes + count_stale_acks);
    deletes_expected = 0;
    last_delete_of.delete();
    stalled_writes = 0;
    forwards_seen  = 0;
    stalls_seen    = 0;
    releases_seen  = 0;
    dones_seen     = 0;
    expect_release.delete();
    stall_tag_of.delete();
    while (!req_ready) @(posedge clk);
  endtask

  // writes of a line in the model, oldest first
  function automatic int known_writes(input logic [39:0] line);
    int n;
    n = 0;
    if (lines.exists(line)) foreach (lines[line].queue[i]) n += lines[line].queue[i].tag_known;
    return n;
  endfunction

  // Flip one bit of a table word in its block RAM slice.
  task automatic flip_bucket(input int address, input int b);
    case (b / 9)
      0: dut.u_bucket_table.u_ram.g_slice[0].memory[address][b % 9] = !dut.u_bucket_table.u_ram.g_slice[0].memory[address][b % 9];
      1: dut.u_bucket_table.u_ram.g_slice[1].memory[address][b % 9] = !dut.u_bucket_table.u_ram.g_slice[1].memory[address][b % 9];
      2: dut.u_bucket_table.u_ram.g_slice[2].memory[address][b % 9] = !dut.u_bucket_table.u_ram.g_slice[2].memory[address][b % 9];
      3: dut.u_bucket_table.u_ram.g_slice[3].memory[address][b % 9] = !dut.u_bucket_table.u_ram.g_slice[3].memory[address][b % 9];
      4: dut.u_bucket_table.u_ram.g_slice[4].memory[address][b % 9] = !dut.u_bucket_table.u_ram.g_slice[4].memory[address][b % 9];
      5: dut.u_bucket_table.u_ram.g_slice[5].memory[address][b % 9] = !dut.u_bucket_table.u_ram.g_slice[5].memory[address][b % 9];
      default: check(0, $sformatf("bit %0d outside the bucket word", b));
    endcase
  endtask

  task automatic flip_link(input int address, input int b);
    case (b / 4)
      0: dut.u_link_table.u_ram.g_slice[0].memory[address][b % 4] = !dut.u_link_table.u_ram.g_slice[0].memory[address][b % 4];
      1: dut.u_link_table.u_ram.g_slice[1].memory[address][b % 4] = !dut.u_link_table.u_ram.g_slice[1].memory[address][b % 4];
      2: dut.u_link_table.u_ram.g_slice[2].memory[address][b % 4] = !dut.u_link_table.u_ram.g_slice[2].memory[address][b % 4];
      3: dut.u_link_table.u_ram.g_slice[3].memory[address][b % 4] = !dut.u_link_table.u_ram.g_slice[3].memory[address][b % 4];
      4: dut.u_link_table.u_ram.g_slice[4].memory[address][b % 4] = !dut.u_link_table.u_ram.g_slice[4].memory[address][b % 4];
      5: dut.u_link_table.u_ram.g_slice[5].memory[address][b % 4] = !dut.u_link_table.u_ram.g_slice[5].memory[address][b % 4];
      6: dut.u_link_table.u_ram.g_slice[6].memory[address][b % 4] = !dut.u_link_table.u_ram.g_slice[6].memory[address][b % 4];
      7: dut.u_link_table.u_ram.g_slice[7].memory[address][b % 4] = !dut.u_link_table.u_ram.g_slice[7].memory[address][b % 4];
      8: dut.u_link_table.u_ram.g_slice[8].memory[address][b % 4] = !dut.u_link_table.u_ram.g_slice[8].memory[address][b % 4];
      9: dut.u_link_table.u_ram.g_slice[9].memory[address][b % 4] = !dut.u_link_table.u_ram.g_slice[9].memory[address][b % 4];
      10: dut.u_link_table.u_ram.g_slice[10].memory[address][b % 4] = !dut.u_link_table.u_ram.g_slice[10].memory[address][b % 4];
      11: dut.u_link_table.u_ram.g_slice[11].memory[address][b % 4] = !dut.u_link_table.u_ram.g_slice[11].memory[address][b % 4];
      default: check(0, $sformatf("bit %0d outside the link word", b));
    endcase
  endtask

  task automatic flip_node(input int address, input int b);
    case (b / 4)
      0: dut.u_node_table.u_ram.g_slice[0].memory[address][b % 4] = !dut.u_node_table.u_ram.g_slice[0].memory[address][b % 4];
      1: dut.u_node_table.u_ram.g_slice[1].memory[address][b % 4] = !dut.u_node_table.u_ram.g_slice[1].memory[address][b % 4];
      2: dut.u_node_table.u_ram.g_slice[2].memory[address][b % 4] = !dut.u_node_table.u_ram.g_slice[2].memory[address][b % 4];
      3: dut.u_node_table.u_ram.g_slice[3].memory[address][b % 4] = !dut.u_node_table.u_ram.g_slice[3].memory[address][b % 4];
      4: dut.u_node_table.u_ram.g_slice[4].memory[address][b % 4] = !dut.u_node_table.u_ram.g_slice[4].memory[address][b % 4];
      5: dut.u_node_table.u_ram.g_slice[5].memory[address][b % 4] = !dut.u_node_table.u_ram.g_slice[5].memory[address][b % 4];
      6: dut.u_node_table.u_ram.g_slice[6].memory[address][b % 4] = !dut.u_node_table.u_ram.g_slice[6].memory[address][b % 4];
      7: dut.u_node_table.u_ram.g_slice[7].memory[address][b % 4] = !dut.u_node_table.u_ram.g_slice[7].memory[address][b % 4];
      8: dut.u_node_table.u_ram.g_slice[8].memory[address][b % 4] = !dut.u_node_table.u_ram.g_slice[8].memory[address][b % 4];
      9: dut.u_node_table.u_ram.g_slice[9].memory[address][b % 4] = !dut.u_node_table.u_ram.g_slice[9].memory[address][b % 4];
      10: dut.u_node_table.u_ram.g_slice[10].memory[address][b % 4] = !dut.u_node_table.u_ram.g_slice[10].memory[address][b % 4];
      11: dut.u_node_table.u_ram.g_slice[11].memory[address][b % 4] = !dut.u_node_table.u_ram.g_slice[11].memory[address][b % 4];
      12: dut.u_node_table.u_ram.g_slice[12].memory[address][b % 4] = !dut.u_node_table.u_ram.g_slice[12].memory[address][b % 4];
      13: dut.u_node_table.u_ram.g_slice[13].memory[address][b % 4] = !dut.u_node_table.u_ram.g_slice[13].memory[address][b % 4];
      14: dut.u_node_table.u_ram.g_slice[14].memory[address][b % 4] = !dut.u_node_table.u_ram.g_slice[14].memory[address][b % 4];
      default: check(0, $sformatf("bit %0d outside the node word", b));
    endcase
  endtask

  task automatic flip_entry(input int address, input int b);
    case (b / 4)
      0: dut.u_entry_table.u_ram.g_slice[0].memory[address][b % 4] = !dut.u_entry_table.u_ram.g_slice[0].memory[address][b % 4];
      1: dut.u_entry_table.u_ram.g_slice[1].memory[address][b % 4] = !dut.u_entry_table.u_ram.g_slice[1].memory[address][b % 4];
      2: dut.u_entry_table.u_ram.g_slice[2].memory[address][b % 4] = !dut.u_entry_table.u_ram.g_slice[2].memory[address][b % 4];
      3: dut.u_entry_table.u_ram.g_slice[3].memory[address][b % 4] = !dut.u_entry_table.u_ram.g_slice[3].memory[address][b % 4];
      4: dut.u_entry_table.u_ram.g_slice[4].memory[address][b % 4] = !dut.u_entry_table.u_ram.g_slice[4].memory[address][b % 4];
      5: dut.u_entry_table.u_ram.g_slice[5].memory[address][b % 4] = !dut.u_entry_table.u_ram.g_slice[5].memory[address][b % 4];
      6: dut.u_entry_table.u_ram.g_slice[6].memory[address][b % 4] = !dut.u_entry_table.u_ram.g_slice[6].memory[address][b % 4];
      7: dut.u_entry_table.u_ram.g_slice[7].memory[address][b % 4] = !dut.u_entry_table.u_ram.g_slice[7].memory[address][b % 4];
      8: dut.u_entry_table.u_ram.g_slice[8].memory[address][b % 4] = !dut.u_entry_table.u_ram.g_slice[8].memory[address][b % 4];
      9: dut.u_entry_table.u_ram.g_slice[9].memory[address][b % 4] = !dut.u_entry_table.u_ram.g_slice[9].memory[address][b % 4];
      10: dut.u_entry_table.u_ram.g_slice[10].memory[address][b % 4] = !dut.u_entry_table.u_ram.g_slice[10].memory[address][b % 4];
      11: dut.u_entry_table.u_ram.g_slice[11].memory[address][b % 4] = !dut.u_entry_table.u_ram.g_slice[11].memory[address][b % 4];
      12: dut.u_entry_table.u_ram.g_slice[12].memory[address][b % 4] = !dut.u_entry_table.u_ram.g_slice[12].memory[address][b % 4];
      13: dut.u_entry_table.u_ram.g_slice[13].memory[address][b % 4] = !dut.u_entry_table.u_ram.g_slice[13].memory[address][b % 4];
      14: dut.u_entry_table.u_ram.g_slice[14].memory[address][b % 4] = !dut.u_entry_table.u_ram.g_slice[14].memory[address][b % 4];
      15: dut.u_entry_table.u_ram.g_slice[15].memory[address][b % 4] = !dut.u_entry_table.u_ram.g_slice[15].memory[address][b % 4];
      16: dut.u_entry_table.u_ram.g_slice[16].memory[address][b % 4] = !dut.u_entry_table.u_ram.g_slice[16].memory[address][b % 4];
      17: dut.u_entry_table.u_ram.g_slice[17].memory[address][b % 4] = !dut.u_entry_table.u_ram.g_slice[17].memory[address][b % 4];
      18: dut.u_entry_table.u_ram.g_slice[18].memory[address][b % 4] = !dut.u_entry_table.u_ram.g_slice[18].memory[address][b % 4];
      default: check(0, $sformatf("bit %0d outside the entry word", b));
    endcase
  endtask

  // ---------------------------------------------------------------------------
  // SECDED exhaustive check at the table widths

  logic [44:0] code_data_45;
  logic [51:0] code_word_45;
  logic [51:0] code_bad_45;
  logic [5:0]  code_syndrome_45;
  logic        code_parity_45;
  logic [44:0] code_fixed_45;
  logic        code_corrected_45;
  logic        code_uncorrectable_45;

  secded_encode   #(.DATA(45)) u_encode_45   (.data(code_data_45), .code(code_word_45));
  secded_syndrome #(.DATA(45)) u_syndrome_45 (.code(code_bad_45), .syndrome(code_syndrome_45), .parity(code_parity_45));
  secded_correct  #(.DATA(45)) u_correct_45  (.received(code_bad_45[44:0]), .syndrome(code_syndrome_45),
                                              .parity(code_parity_45), .data(code_fixed_45),
                                              .corrected(code_corrected_45), .uncorrectable(code_uncorrectable_45));

  logic [66:0] code_data_67;
  logic [74:0] code_word_67;
  logic [74:0] code_bad_67;
  logic [6:0]  code_syndrome_67;
  logic        code_parity_67;
  logic [66:0] code_fixed_67;
  logic        code_corrected_67;
  logic        code_uncorrectable_67;

  secded_encode   #(.DATA(67)) u_encode_67   (.data(code_data_67), .code(code_word_67));
  secded_syndrome #(.DATA(67)) u_syndrome_67 (.code(code_bad_67), .syndrome(code_syndrome_67), .parity(code_parity_67));
  secded_correct  #(.DATA(67)) u_correct_67  (.received(code_bad_67[66:0]), .syndrome(code_syndrome_67),
                                              .parity(code_parity_67), .data(code_fixed_67),
                                              .corrected(code_corrected_67), .uncorrectable(code_uncorrectable_67));

  task automatic test_secded();
    int bad;
    bad = 0;
    for (int trial = 0; trial < 4; trial++) begin
      code_data_45 = {13'($urandom), $urandom};
      code_data_67 = {3'($urandom), $urandom, $urandom};
      #1;
      code_bad_45 = code_word_45;
      code_bad_67 = code_word_67;
      #1;
      if (code_fixed_45 != code_data_45 || code_corrected_45 || code_uncorrectable_45) bad++;
      if (code_fixed_67 != code_data_67 || code_corrected_67 || code_uncorrectable_67) bad++;
      for (int i = 0; i < 52; i++) begin
        code_bad_45 = code_word_45 ^ (52'd1 << i);
        #1;
        if (code_fixed_45 != code_data_45 || !code_corrected_45 || code_uncorrectable_45) bad++;
        for (int j = i + 1; j < 52; j++) begin
          code_bad_45 = code_word_45 ^ (52'd1 << i) ^ (52'd1 << j);
          #1;
          if (!code_uncorrectable_45 || code_corrected_45) bad++;
        end
      end
      for (int i = 0; i < 75; i++) begin
        code_bad_67 = code_word_67 ^ (75'd1 << i);
        #1;
        if (code_fixed_67 != code_data_67 || !code_corrected_67 || code_uncorrectable_67) bad++;
        for (int j = i + 1; j < 75; j++) begin
          code_bad_67 = code_word_67 ^ (75'd1 << i) ^ (75'd1 << j);
          #1;
          if (!code_uncorrectable_67 || code_corrected_67) bad++;
        end
      end
    end
    check(bad == 0, $sformatf("SECDED corrects every single and flags every double error (%0d misses)", bad));
  endtask

  // ---------------------------------------------------------------------------
  // Directed tests

  task automatic test_basic();
    logic [39:0] line;
    logic [21:0] tag;
    $display("test: basic read, write, stall and acknowledgment");
    line = line_in_bucket(11'd5, 28'h0000123);
    queue_request(KIND_READ, line);
    drain("read of an empty table");
    check(forwards_seen == 1 && count_lookups == 1, "read of an empty table is forwarded");
    check(last_latency <= 6, $sformatf("read latency on an empty bucket is %0d cycles", last_latency));
    $display("  latency of a read on an empty bucket: %0d cycles", last_latency);
    $display("  decide pulse in cycle %0d, push in cycle %0d, read visible on rd_* in cycle %0d", decide_cycle,
             push_cycle, read_visible_cycle);
    check(decide_cycle >= 0 && decide_cycle == push_cycle + 1 && decide_cycle <= read_visible_cycle,
          "decide pulse comes in the cycle after the push and no later than the read is visible");

    queue_request(KIND_WRITE, line);
    drain("first write");
    check(count_inserts == 1 && entries_in_use == 1, "write takes an entry");
    tag = lines[line].queue[0].tag;

    queue_request(KIND_FLUSH, line);
    drain("flush behind a write");
    check(stalls_seen == 1, "flush behind an outstanding write is stalled");

    queue_ack(tag);
    drain("acknowledgment");
    check(count_deletes == 1 && dones_seen == 1 && entries_in_use == 0, "acknowledgment frees the entry");
    check(releases_seen == 1, "acknowledgment releases the stalled flush");

    queue_ack(tag);
    queue_ack({epoch + 2'd1, tag[19:0]});
    queue_ack({epoch, 8'h55, 12'd3000});
    drain("stale acknowledgments");
    check(count_stale_acks == 3, $sformatf("three stale acknowledgments counted (%0d)", count_stale_acks));

    // the release emptied the line and freed its node, so a new write goes straight out
    queue_request(KIND_WRITE, line);
    drain("write after the release");
    check(stalls_seen == 1 && entries_in_use == 1, "write after the release is forwarded");
  endtask

  // A line's stalled requests leave in arrival order: writes always, reads only while
  // the line has no outstanding write.
  task automatic test_release();
    logic [39:0] line;
    logic [39:0] other;
    $display("test: release of stalled requests in arrival order");
    restart();
    line  = line_in_bucket(11'd900, 28'h0000456);
    other = line_in_bucket(11'd900, 28'h0000457);
    queue_request(KIND_WRITE, line);
    drain("first write");
    queue_request(KIND_READ, line);
    queue_request(KIND_WRITE, line);
    queue_request(KIND_FLUSH, line);
    queue_request(KIND_WRITE, line);
    queue_request(KIND_WRITE, line);
    queue_request(KIND_READ, other);
    drain("requests behind the write");
    check(stalls_seen == 5 && entries_in_use == 4, "read, write, flush and two writes stalled behind the write");

    queue_ack(lines[line].queue[0].tag);
    drain("first acknowledgment");
    check(releases_seen == 2 && lines[line].stall_list.size() == 3, "read and write released, flush waits");

    queue_ack(lines[line].queue[0].tag);
    drain("second acknowledgment");
    check(releases_seen == 5 && !lines[line].stalled, "flush and both writes released");

    queue_request(KIND_READ, line);
    drain("read behind the released writes");
    check(stalls_seen == 6, "read behind the released writes is stalled");
    queue_ack(lines[line].queue[1].tag);
    drain("acknowledgment of the youngest write");
    check(releases_seen == 6 && entries_in_use == 0, "youngest acknowledgment releases the read and frees all");

    queue_request(KIND_READ, line);
    drain("read of the emptied line");
    check(stalls_seen == 6 && forwards_seen == 3, "read of the emptied line is forwarded");

    // A stall record still in the slice's stall output queue when the acknowledgment
    // deletes the line's last write must be released all the same.
    queue_request(KIND_WRITE, line);
    drain("write before a held stall");
    hold_stall = 1;
    queue_request(KIND_READ, line);
    wait_cycles(40);
    check(stall_valid && pending.size() == 1, "stall record held in the stall output queue");
    queue_ack(lines[line].queue[0].tag);
    wait_cycles(60);
    check(releases_seen == 6 && dut.engine_active, "release waits for the held stall record");
    hold_stall = 0;
    drain("acknowledgment with a held stall record");
    check(stalls_seen == 7 && releases_seen == 7 && entries_in_use == 0, "held stall record released");

    // With few free records left the slice stops taking requests, of any line, and
    // resumes when the release frees them.
    stall_capacity = 12;
    queue_request(KIND_WRITE, line);
    drain("write before the reads");
    for (int i = 0; i < 12; i++) queue_request(KIND_READ, line);
    queue_request(KIND_READ, other);
    wait_cycles(300);
    $display("  %0d reads stalled with 12 places, %0d requests waiting", stalls_seen - 7, request_queue.size());
    check(request_queue.size() != 0 && stalls_seen > 7, "requests wait while the stall queue is nearly full");
    check(stall_free_count >= 8'd1 && stall_free_count <= 8'd12, "stall records stay within the stall queue's places");
    queue_ack(lines[line].queue[0].tag);
    drain("reads behind a nearly full stall queue");
    check(releases_seen == stalls_seen && request_queue.size() == 0, "requests resume after the release");
    stall_capacity = 128;
  endtask

  task automatic test_forty_writes();
    logic [39:0] line;
    logic [21:0] tags[$];
    int base_done;
    int base_stale;
    $display("test: forty writes to one line acknowledged youngest first");
    restart();
    line = line_in_bucket(11'd77, 28'h00ABCDE);
    for (int i = 0; i < 40; i++) queue_request(KIND_WRITE, line);
    drain("forty writes");
    check(entries_in_use == 40, "forty entries in use");
    foreach (lines[line].queue[i]) tags.push_back(lines[line].queue[i].tag);
    base_done  = dones_seen;
    base_stale = int'(count_stale_acks);
    queue_ack(tags[39]);
    drain("youngest acknowledgment");
    check(dones_seen - base_done == 40, $sformatf("one acknowledgment completes forty writes (%0d)", dones_seen - base_done));
    check(entries_in_use == 0, "all forty entries freed");
    for (int i = 38; i >= 0; i--) queue_ack(tags[i]);
    drain("older acknowledgments");
    check(int'(count_stale_acks) - base_stale == 39, "the older thirty-nine acknowledgments are stale");
    queue_request(KIND_READ, line);
    drain("read after completion");
    check(lines[line].queue.size() == 0 && stalls_seen == 0, "read after completion is forwarded");
  endtask

  function automatic bit on_overflow(input logic [39:0] line);
    for (int i = 0; i < OVERFLOW_LINES; i++)
      if (dut.u_overflow.slot_valid[i] && dut.u_overflow.slot_line[i] == line) return 1'b1;
    return 1'b0;
  endfunction

  task automatic test_full_bucket();
    logic [39:0] chain[$];
    logic [39:0] extra[$];
    logic [39:0] probe_line;
    longint      worst;
    int          waits;
    int          long_probes;
    $display("test: full bucket, overflow list, reinsertion and probe bound");
    restart();
    for (int i = 0; i < 8; i++) chain.push_back(line_in_bucket(11'd300, 28'h1000 + 28'(i)));
    for (int i = 0; i < 16; i++) extra.push_back(line_in_bucket(11'd300, 28'h2000 + 28'(i)));
    foreach (chain[i]) queue_request(KIND_WRITE, chain[i]);
    drain("eight chain writes");
    check(dut.u_overflow.count == 0, "eight lines fill the chain without overflow");
    check(!overflow_list_full, "overflow list not reported full while empty");

    // the probe of a new line walks all eight nodes
    worst = 0;
    long_probes = int'(count_long_probes);
    for (int i = 0; i < 8; i++) begin
      probe_line = line_in_bucket(11'd300, 28'h3000 + 28'(i));
      queue_request(KIND_READ, probe_line);
      drain("probe of a full chain");
      if (last_latency > worst) worst = last_latency;
    end
    check(worst <= 18, $sformatf("probe of a chain of eight takes %0d cycles", worst));
    $display("  probe latency at a chain of eight: %0d cycles", worst);
    check(int'(count_long_probes) - long_probes == 8,
          $sformatf("eight probes of a chain of eight counted as long (%0d)", int'(count_long_probes) - long_probes));
    long_probes = int'(count_long_probes);
    queue_request(KIND_READ, line_in_bucket(11'd299, 28'h3100));
    drain("probe of an empty bucket");
    check(count_long_probes == 32'(long_probes), "probe of an empty bucket not counted as long");

    // a read right behind a write to another line of its bucket overtakes it
    begin
      logic [21:0] write_key;
      logic [21:0] read_key;
      queue_request(KIND_WRITE, chain[0]);
      write_key = last_key;
      queue_request(KIND_READ, line_in_bucket(11'd300, 28'h3200));
      read_key = last_key;
      drain("read behind a write of its bucket");
      $display("  read behind a write to another line of its bucket forwarded %0d cycles before the write",
               forward_cycle[write_key] - forward_cycle[read_key]);
      check(forward_cycle.exists(read_key) && forward_cycle.exists(write_key)
            && forward_cycle[read_key] < forward_cycle[write_key],
            "read overtakes an older write to another line of its bucket");
    end

    // a corrected link word on the walk costs one more slot
    begin
      logic [11:0] head;
      head = {dut.u_bucket_table.u_ram.g_slice[1].memory[300][2:0], dut.u_bucket_table.u_ram.g_slice[0].memory[300]};
      flip_link(int'(head), 5);
      queue_request(KIND_READ, line_in_bucket(11'd300, 28'h3100));
      drain("probe over a corrected link word");
      flip_link(int'(head), 5);
      check(last_latency <= 20, $sformatf("probe with one corrected word takes %0d cycles", last_latency));
      $display("  probe latency at a chain of eight with one corrected link word: %0d cycles", last_latency);
    end

    waits = int'(count_overflow_waits);
    queue_request(KIND_WRITE, extra[0]);
    drain("ninth line");
    check(dut.u_overflow.count == 1, "ninth line goes to the overflow list");
    check(int'(count_overflow_waits) == waits + 1, "write put on the overflow list counted once");
    check(!overflow_list_full, "overflow list of one line not reported full");
    queue_request(KIND_READ, extra[0]);
    drain("read of an overflow line");
    check(stalls_seen == 1, "read of an overflow line is stalled");

    // freeing a chain node brings the overflow line back into the bucket
    queue_ack(lines[chain[3]].queue[0].tag);
    drain("acknowledgment of a chain line");
    wait_cycles(40);
    check(dut.u_overflow.count == 0, "overflow line reinserted after a chain node is freed");
    queue_request(KIND_READ, extra[0]);
    queue_request(KIND_READ, chain[3]);
    drain("reads after reinsertion");
    check(stalls_seen == 2, "reinserted line keeps its state, freed line is forwarded");

    // fill the chain again and then the overflow list
    waits = int'(count_overflow_waits);
    queue_request(KIND_WRITE, chain[3]);
    for (int i = 1; i < OVERFLOW_LINES; i++) queue_request(KIND_WRITE, extra[i]);
    drain($sformatf("%0d overflow writes", OVERFLOW_LINES));
    check(dut.u_overflow.count == OVERFLOW_LINES, $sformatf("%0d lines fill the overflow list", OVERFLOW_LINES));
    check(int'(count_overflow_waits) == waits + OVERFLOW_LINES,
          $sformatf("%0d writes put on the overflow list counted, %0d expected", int'(count_overflow_waits) - waits,
                    OVERFLOW_LINES));
    waits = int'(count_overflow_waits);
    queue_request(KIND_WRITE, line_in_bucket(11'd300, 28'h4000));
    queue_request(KIND_READ, line_in_bucket(11'd301, 28'h4001));
    wait_cycles(200);
    check(int'(count_overflow_waits) == waits, "write held back by the full overflow list not counted");
    check(pending.size() == 0 && request_queue.size() == 2, "no request taken while the overflow list is full");
    check(overflow_list_full, "overflow list reported full while it takes no request");

    // a freed chain node takes back the oldest overflow line, and its place takes the write
    queue_ack(lines[chain[1]].queue[0].tag);
    wait_cycles(200);
    check(!on_overflow(chain[3]) && on_overflow(extra[OVERFLOW_LINES - 1]),
          "the oldest overflow line goes back into its bucket first");
    check(request_queue.size() == 1 && dut.u_overflow.count == OVERFLOW_LINES,
          "the write is taken once a reinsertion frees a place, and fills the list again");
    check(int'(count_overflow_waits) == waits + 1, "write that takes the freed place counted once");
    for (int i = 1; i < OVERFLOW_LINES; i++) queue_ack(lines[extra[i]].queue[0].tag);
    drain("overflow acknowledgments");
    check(request_queue.size() == 0, "requests resume once the overflow list drains");
    check(!overflow_list_full, "overflow list no longer reported full once it drains");
  endtask

  // The write forward queue holds far more than the 16 entries of the read forward
  // queue, so writes keep being taken while port transmit takes nothing.
  task automatic test_write_queue();
    int inserts;
    $display("test: write forward queue holds writes while the port is stopped");
    restart();
    hold_forward = 1;
    inserts = int'(count_inserts);
    for (int i = 0; i < 100; i++) queue_request(KIND_WRITE, line_in_bucket(11'(20 * i), 28'h0D0000 + 28'(i)));
    wait_cycles(1500);
    $display("  %0d writes taken with the write forward port stopped", int'(count_inserts) - inserts);
    check(int'(count_inserts) - inserts == 100 && request_queue.size() == 0,
          "a hundred writes taken while the write forward port is stopped");
    hold_forward = 0;
    drain("writes held in the write forward queue");
    check(forwards_seen == 100, $sformatf("every held write forwarded once (%0d)", forwards_seen));
  endtask

  // Issue rules: reads wait only for their own line, writers of one bucket keep their
  // order, the side queue takes what must wait and fills, and freed nodes wait 64 cycles.
  task automatic test_issue_rules();
    logic [39:0] line;
    logic [39:0] other;
    logic [21:0] keys[$];
    logic [21:0] read_key;
    int          reuses;
    int          stalls;
    $display("test: issue rules, side queue and node reuse delay");
    restart();

    // a read right behind a write of its own line stalls behind it
    for (int i = 0; i < 6; i++) queue_request(KIND_WRITE, line_in_bucket(11'd402, 28'hE000 + 28'(i)));
    drain("six lines of bucket 402");
    line = line_in_bucket(11'd402, 28'hE100);
    queue_request(KIND_WRITE, line);
    keys.push_back(last_key);
    queue_request(KIND_READ, line);
    read_key = last_key;
    drain("read behind a write of its own line");
    check(stall_cycle.exists(read_key) && !forward_cycle.exists(read_key), "read behind a write of its line stalls");
    check(forward_cycle.exists(keys[0]) && stall_cycle.exists(read_key) && stall_cycle[read_key] > forward_cycle[keys[0]] - 4,
          "read stalls after the write of its line is committed");
    queue_ack(lines[line].queue[0].tag);
    drain("acknowledgment releases the read");
    check(forward_cycle.exists(read_key), "read of the line released by the acknowledgment");

    // two new lines written back to back into one bucket both get their nodes
    keys.delete();
    line  = line_in_bucket(11'd403, 28'hE200);
    other = line_in_bucket(11'd403, 28'hE201);
    queue_request(KIND_WRITE, line);
    keys.push_back(last_key);
    queue_request(KIND_WRITE, other);
    keys.push_back(last_key);
    drain("two writers of one bucket");
    check(forward_cycle.exists(keys[0]) && forward_cycle.exists(keys[1]) && forward_cycle[keys[0]] < forward_cycle[keys[1]],
          "writes of one bucket forwarded in arrival order");
    stalls = stalls_seen;
    queue_request(KIND_READ, line);
    queue_request(KIND_READ, other);
    drain("reads of the two new lines");
    check(stalls_seen == stalls + 2, $sformatf("both new lines keep their nodes (%0d of 2 reads stalled)",
                                               stalls_seen - stalls));

    // writers of one bucket fill the side queue, which then holds the requests behind
    keys.delete();
    side_peak          = 0;
    side_full_refusals = 0;
    for (int i = 0; i < 7; i++) begin
      queue_request(KIND_WRITE, line_in_bucket(11'd404, 28'hE300 + 28'(i)));
      keys.push_back(last_key);
    end
    queue_request(KIND_READ, line_in_bucket(11'd405, 28'hE400));
    read_key = last_key;
    drain("seven writers of one bucket");
    $display("  side queue peak %0d, %0d cycles refused while it was full", side_peak, side_full_refusals);
    check(side_peak == 4 && side_full_refusals > 0, "side queue fills to four and the slice then stops taking requests");
    for (int i = 1; i < 7; i++)
      check(forward_cycle[keys[i - 1]] < forward_cycle[keys[i]], $sformatf("write %0d of the bucket in order", i));

    // with room in the side queue a read of another bucket passes the waiting writers
    keys.delete();
    for (int i = 0; i < 3; i++) begin
      queue_request(KIND_WRITE, line_in_bucket(11'd406, 28'hE500 + 28'(i)));
      keys.push_back(last_key);
    end
    queue_request(KIND_READ, line_in_bucket(11'd407, 28'hE600));
    read_key = last_key;
    drain("read behind waiting writers");
    check(forward_cycle[read_key] < forward_cycle[keys[2]], "read passes writers that wait in the side queue");

    // nodes freed by acknowledgments and taken again at once by new lines
    reuses = node_reuses;
    foreach (lines[l]) if (lines[l].queue.size() != 0) queue_ack(lines[l].queue[lines[l].queue.size() - 1].tag);
    drain("acknowledgments of every line");
    for (int i = 0; i < 40; i++) queue_request(KIND_WRITE, line_in_bucket(11'(500 + i), 28'hE700 + 28'(i)));
    drain("new lines after the frees");
    $display("  %0d freed nodes released for reuse", node_reuses - reuses);
    check(node_reuses > reuses && early_reuses == 0,
          $sformatf("freed nodes reused only after 64 cycles (%0d early)", early_reuses));
  endtask

  // The release engine examines a line while other lines keep stalling, and steps
  // through a long list at about one record every three cycles.
  task automatic test_release_engine();
    logic [39:0] line;
    logic [39:0] other;
    logic [21:0] read_key;
    logic [21:0] keys[$];
    longint      start;
    int          other_stalls;
    $display("test: release engine snapshot and step rate");
    restart();
    line  = line_in_bucket(11'd600, 28'hF000);
    other = line_in_bucket(11'd601, 28'hF001);
    queue_request(KIND_WRITE, line);
    queue_request(KIND_WRITE, other);
    drain("writes of two lines");
    queue_request(KIND_READ, line);
    read_key = last_key;
    drain("read stalled behind its write");

    // Reads of the other line stall throughout the examination. The stall queue takes
    // nothing for a while, so that eight of their records are still on their way when
    // the engine starts and more follow them.
    hold_stall = 1;
    for (int i = 0; i < 8; i++) queue_request(KIND_READ, other);
    while (request_queue.size() != 0) @(posedge clk);
    queue_ack(lines[line].queue[0].tag);
    for (int i = 0; i < 20; i++) queue_request(KIND_READ, other);
    while (ack_queue.size() != 0) @(posedge clk);
    wait_cycles(30);
    hold_stall = 0;
    start = cycle;
    while (!forward_cycle.exists(read_key) && cycle - start < 2000) @(posedge clk);
    other_stalls = 0;
    foreach (stall_cycle[k]) if (stall_cycle[k] > start && stall_cycle[k] < forward_cycle[read_key]) other_stalls++;
    $display("  read released %0d cycles after the stall queue resumed, %0d stalls of another line meanwhile",
             forward_cycle[read_key] - start, other_stalls);
    check(forward_cycle.exists(read_key) && forward_cycle[read_key] - start <= 60 && other_stalls > 0,
          "examination ends while another line keeps stalling");
    drain("reads of the other line");

    // a list of twelve reads released one after another
    queue_ack(lines[other].queue[0].tag);
    drain("release of the other line");
    line = line_in_bucket(11'd602, 28'hF002);
    queue_request(KIND_WRITE, line);
    drain("write of a third line");
    for (int i = 0; i < 12; i++) begin
      queue_request(KIND_READ, line);
      keys.push_back(last_key);
    end
    drain("twelve reads stalled");
    queue_ack(lines[line].queue[0].tag);
    drain("release of twelve reads");
    start = forward_cycle[keys[0]];
    $display("  twelve released reads in %0d cycles after the first", forward_cycle[keys[11]] - start);
    check(forward_cycle[keys[11]] - start <= 11 * 3 + 3, "released reads follow at about one every three cycles");
    for (int i = 1; i < 12; i++) check(forward_cycle[keys[i - 1]] < forward_cycle[keys[i]], "releases in arrival order");
  endtask

  // Rules that the pipeline and ordering models found: a write waits while a read or
  // flush of its line walks, the release engine waits for the stall records of its line
  // that are still on their way, and a core reset empties the write forward queue.
  function automatic int chain_next(input int node);
    return {dut.u_link_table.u_ram.g_slice[2].memory[node], dut.u_link_table.u_ram.g_slice[1].memory[node],
            dut.u_link_table.u_ram.g_slice[0].memory[node]};
  endfunction

  task automatic test_model_rules();
    logic [39:0] line;
    logic [21:0] read_key;
    logic [21:0] write_key;
    logic [21:0] second_key;
    int          nodes[$];
    int          limit;
    int          inserts;
    $display("test: rules found by the pipeline and ordering models");
    restart();

    // a write right behind a read of its line, the read's walk correcting four words
    for (int i = 0; i < 4; i++) queue_request(KIND_WRITE, line_in_bucket(11'd710, 28'h5000 + 28'(i)));
    drain("four lines of bucket 710");
    nodes.push_back({dut.u_bucket_table.u_ram.g_slice[1].memory[710][2:0], dut.u_bucket_table.u_ram.g_slice[0].memory[710]});
    for (int i = 1; i < 3; i++) nodes.push_back(chain_next(nodes[i - 1]));
    flip_bucket(710, 20);
    foreach (nodes[i]) flip_link(nodes[i], 20);
    line = line_in_bucket(11'd710, 28'h5100);
    queue_request(KIND_READ, line);
    read_key = last_key;
    queue_request(KIND_WRITE, line);
    write_key = last_key;
    drain("write right behind a read of its line");
    flip_bucket(710, 20);
    foreach (nodes[i]) flip_link(nodes[i], 20);
    $display("  read decided in cycle %0d, the write of its line pushed in cycle %0d", decide_cycle,
             write_push_cycle.exists(write_key) ? write_push_cycle[write_key] : -1);
    check(write_beside_read == 0, $sformatf("no write walks beside a read of its line (%0d did)", write_beside_read));
    check(forward_cycle.exists(read_key) && write_push_cycle.exists(write_key) && decide_cycle < write_push_cycle[write_key],
          "read decided before the write of its line is pushed");

    // records of the examined line held before the stall queue when the engine starts
    line = line_in_bucket(11'd711, 28'h5200);
    queue_request(KIND_WRITE, line);
    drain("write of line 5200");
    hold_stall = 1;
    queue_request(KIND_READ, line);
    read_key = last_key;
    queue_request(KIND_WRITE, line);
    second_key = last_key;
    limit = 0;
    while (dut.u_stall.count != 5'd2 && limit < 200) begin
      @(posedge clk);
      limit++;
    end
    check(limit < 200, "read and write of the line wait in the stall output queue");
    queue_ack(lines[line].queue[0].tag);
    wait_cycles(80);
    check(dut.engine_active && !forward_cycle.exists(read_key),
          "release engine waits for the records of its line held before the stall queue");
    hold_stall = 0;
    drain("release of the held records");
    check(forward_cycle.exists(read_key) && forward_cycle.exists(second_key) && !dut.engine_active,
          "held read and write released after the acknowledgment");

    // a read right behind an acknowledgment of another line of its bucket waits only
    // for the acknowledgment's walk
    line = line_in_bucket(11'd712, 28'h5280);
    queue_request(KIND_WRITE, line);
    drain("write of line 5280");
    queue_ack(lines[line].queue[0].tag);
    limit = 0;
    while (!dut.ack_hold_pending && limit < 200) begin
      @(posedge clk);
      limit++;
    end
    queue_request(KIND_READ, line_in_bucket(11'd712, 28'h5281));
    read_key = last_key;
    drain("read behind an acknowledgment of its bucket");
    $display("  read taken behind an acknowledgment of another line of its bucket forwarded after %0d cycles",
             last_latency);
    check(limit < 200 && forward_cycle.exists(read_key) && last_latency <= 9,
          "read waits only for the walk of an acknowledgment of another line");

    // a core reset empties the write forward queue
    hold_forward = 1;
    inserts = int'(count_inserts);
    for (int i = 0; i < 20; i++) queue_request(KIND_WRITE, line_in_bucket(11'(720 + i), 28'h5300 + 28'(i)));
    limit = 0;
    while (int'(count_inserts) - inserts != 20 && limit < 2000) begin
      @(posedge clk);
      limit++;
    end
    wait_cycles(20);
    check(fwd_valid && dut.u_forward_write.count == 10'd20, "twenty writes wait in the write forward queue");
    restart();
    hold_forward = 0;
    wait_cycles(100);
    check(forwards_seen == 0 && !fwd_valid, "core reset empties the write forward queue");
    queue_request(KIND_WRITE, line_in_bucket(11'd740, 28'h5400));
    drain("write after the reset");
    check(forwards_seen == 1 && entries_in_use == 1, "first write after the reset forwarded");
  endtask

  // A read that leaves on rd in the cycle before a core reset starts keeps its lookup
  task automatic test_lookup_before_reset();
    logic [21:0] read_key;
    int          lookups;
    int          limit;
    $display("test: lookup of a read that leaves just before a core reset");

    // start from an empty table with rd always ready
    random_ready = 0;
    restart();

    // run a core reset that keeps the counters
    core_reset_only = 1;
    lookups = int'(count_lookups);
    queue_request(KIND_READ, line_in_bucket(11'd760, 28'h5500));
    read_key = last_key;

    // start the reset two cycles after the read's push, while its lookup is still registered
    limit = 0;
    do begin
      @(negedge clk);
      #2;
      limit++;
    end while (!dut.forward_now && limit < 200);
    @(negedge clk);
    restart();
    core_reset_only = 0;

    check(limit < 200 && forward_cycle.exists(read_key), "read pushed just before a core reset leaves on rd");
    check(int'(count_lookups) == lookups + 1,
          $sformatf("lookup of that read counted across the core reset (%0d, expected %0d)", int'(count_lookups) - lookups, 1));
  endtask

  task automatic test_latency_and_rate();
    longint start;
    int      n;
    $display("test: lookup rate on short chains");
    restart();
    // a few writes give short chains in some buckets
    for (int i = 0; i < 200; i++) queue_request(KIND_WRITE, line_in_bucket(11'($urandom_range(0, 2047)), 28'($urandom)));
    drain("writes for short chains");
    n = 3000;
    for (int i = 0; i < n; i++) queue_request(KIND_READ, line_in_bucket(11'($urandom_range(0, 2047)), 28'($urandom)));
    start = cycle;
    while (request_queue.size() != 0) @(posedge clk);
    $display("  %0d reads taken in %0d cycles, %0.2f cycles a lookup", n, cycle - start,
             real'(cycle - start) / real'(n));
    check(real'(cycle - start) / real'(n) <= 3.0, "lookups on short chains take at most three cycles each");
    drain("reads for rate");
  endtask

  // Insert, delete and mixed rates. The mixed stream keeps the proportions of the
  // lookup, insert and delete budgets (30, 6 and 6 million a second).
  task automatic test_rates();
    logic [21:0] tags[$];
    longint      start;
    longint      cycles;
    longint      requests_done;
    longint      acks_done;
    int          n;
    $display("test: insert, delete and mixed rates");
    requests_done = 0;
    acks_done     = 0;
    restart();
    n = 1000;
    for (int i = 0; i < n; i++) queue_request(KIND_WRITE, line_in_bucket(11'($urandom_range(0, 2047)), 28'h100000 + 28'(i)));
    start = cycle;
    while (request_queue.size() != 0) @(posedge clk);
    cycles = cycle - start;
    $display("  %0d writes to new lines taken in %0d cycles, %0.2f cycles an insert", n, cycles, real'(cycles) / real'(n));
    check(real'(cycles) / real'(n) <= 15.0, "inserts within the budget of 15 cycles each");
    drain("writes for rates");
    foreach (lines[line]) if (lines[line].queue.size() != 0) tags.push_back(lines[line].queue[0].tag);
    tags.shuffle();
    for (int i = 0; i < 500; i++) queue_ack(tags.pop_front());
    start = cycle;
    while (ack_queue.size() != 0) @(posedge clk);
    cycles = cycle - start;
    $display("  500 acknowledgments taken in %0d cycles, %0.2f cycles a delete", cycles, real'(cycles) / 500.0);
    check(real'(cycles) / 500.0 <= 15.0, "deletes within the budget of 15 cycles each");
    drain("acknowledgments for rates");

    // 5 lookups, 1 insert and 1 delete in each group
    start = cycle;
    for (int g = 0; g < 500; g++) begin
      for (int i = 0; i < 5; i++) queue_request(KIND_READ, line_in_bucket(11'($urandom_range(0, 2047)), 28'h200000 + 28'(g * 5 + i)));
      queue_request(KIND_WRITE, line_in_bucket(11'($urandom_range(0, 2047)), 28'h300000 + 28'(g)));
      queue_ack(tags.pop_front());
      while (request_queue.size() > 12) @(posedge clk);
    end
    while (request_queue.size() != 0 || ack_queue.size() != 0) begin
      @(posedge clk);
      if (request_queue.size() == 0 && requests_done == 0) requests_done = cycle - start;
      if (ack_queue.size() == 0 && acks_done == 0) acks_done = cycle - start;
    end
    cycles = cycle - start;
    $display("  requests taken after %0d cycles, acknowledgments after %0d", requests_done, acks_done);
    $display("  mixed stream of 2500 lookups, 500 inserts and 500 deletes in %0d cycles", cycles);
    $display("  at 90 MHz: %0.1f M lookups, %0.1f M inserts and %0.1f M deletes a second",
             2500.0 * 90.0 / real'(cycles), 500.0 * 90.0 / real'(cycles), 500.0 * 90.0 / real'(cycles));
    check(2500.0 * 90.0 / real'(cycles) >= 30.0, "mixed stream meets 30 M lookups a second");
    drain("mixed stream");
  endtask

  task automatic test_ecc();
    logic [39:0] line;
    logic [39:0] chain[$];
    logic [11:0] node;
    logic [21:0] tag;
    logic [31:0] corrected;
    logic [31:0] uncorrectable;
    $display("test: single and double bit errors in every table");
    restart();
    for (int i = 0; i < 4; i++) chain.push_back(line_in_bucket(11'd900, 28'h5000 + 28'(i)));
    foreach (chain[i]) queue_request(KIND_WRITE, chain[i]);
    drain("chain of four");

    // bucket word and a link word on the walk
    corrected = count_ecc_corrected;
    flip_bucket(900, 7);
    queue_request(KIND_READ, line_in_bucket(11'd900, 28'h6000));
    drain("probe over a bad bucket word");
    check(count_ecc_corrected > corrected, "bucket word error corrected");
    check(stalls_seen == 0, "probe over a corrected bucket word still misses");
    flip_bucket(900, 7);

    // the newest line heads the chain, so its link word is read by every miss
    line = chain[3];
    queue_request(KIND_READ, line);
    drain("read of the chain head");
    node = lines[line].node;
    check(lines[line].node_known, "node of the line learnt");
    corrected = count_ecc_corrected;
    for (int b = 0; b < 48; b += 7) begin
      flip_link(node, b);
      queue_request(KIND_READ, line_in_bucket(11'd900, 28'h7000 + 28'(b)));
      drain("probe over a bad link word");
      flip_link(node, b);
    end
    check(count_ecc_corrected == corrected + 7, $sformatf("seven link word errors corrected (%0d)",
                                                            count_ecc_corrected - corrected));
    check(stalls_seen == 1, "probes over corrected link words still miss");

    // node word and entry word on an acknowledgment
    tag = lines[chain[1]].queue[0].tag;
    corrected = count_ecc_corrected;
    flip_entry(int'(tag[11:0]), 20);
    queue_request(KIND_READ, chain[1]);
    drain("read to learn a node");
    flip_node(int'(lines[chain[1]].node), 3);
    queue_ack(tag);
    drain("acknowledgment over bad words");
    check(count_ecc_corrected >= corrected + 2, "entry and node word errors corrected");
    check(count_deletes >= 1, "acknowledgment over corrected words deletes");

    // a double error is flagged
    uncorrectable = count_ecc_uncorrectable;
    flip_bucket(901, 1);
    flip_bucket(901, 9);
    queue_request(KIND_READ, line_in_bucket(11'd901, 28'h8000));
    drain("probe over a double error");
    check(count_ecc_uncorrectable == uncorrectable + 1, "double error counted as uncorrectable");
  endtask

  // Random traffic on a small set of lines with many collisions. An acknowledgment
  // of a line is sent only when no request of the line is in flight, and a request
  // only when no acknowledgment of the line is waiting. Lines of the two crowded
  // buckets are never read while they have a node, so their nodes come and go, and a
  // line elsewhere that gets stalled is replaced by a fresh one.
  task automatic test_random(input int operations);
    logic [39:0] pool[$];
    bit          crowded[$];
    $display("test: random traffic, %0d operations", operations);
    restart();
    for (int i = 0; i < 12; i++) begin
      pool.push_back(line_in_bucket(11'd1234, 28'h9000 + 28'(i)));
      crowded.push_back(1);
    end
    for (int i = 0; i < 6; i++) begin
      pool.push_back(line_in_bucket(11'd77, 28'hA000 + 28'(i)));
      crowded.push_back(1);
    end
    for (int i = 0; i < 32; i++) begin
      pool.push_back(line_in_bucket(11'($urandom_range(0, 2047)), 28'($urandom)));
      crowded.push_back(0);
    end
    foreach (pool[i]) new_line(pool[i]);
    random_ready = 1;
    for (int op = 0; op < operations; op++) begin
      logic [39:0] line;
      int          index;
      int          choice;
      bit          ack_waiting;
      index  = $urandom_range(0, pool.size() - 1);
      line   = pool[index];
      choice = $urandom_range(0, 99);
      ack_waiting = 0;
      // Deletes are counted in acknowledgment order, but a stale acknowledgment can be
      // counted ahead of a checked one that still waits for issue.
      if (last_delete_of.exists(line) && int'(count_deletes) <= last_delete_of[line]) ack_waiting = 1;
      if (lines[line].stalled && lines[line].in_flight == 0 && !ack_waiting) begin
        pool[index] = line_in_bucket(11'($urandom_range(0, 2047)), 28'($urandom));
        new_line(pool[index]);
      end else if (choice < 40) begin
        if (!ack_waiting && (!lines[line].stalled || $urandom_range(0, 9) == 0)) queue_request(KIND_WRITE, line);
      end else if (choice < 65) begin
        if (!ack_waiting && (!has_node(line) || (!crowded[index] && $urandom_range(0, 9) == 0)))
          queue_request($urandom_range(0, 1) ? KIND_READ : KIND_FLUSH, line);
      end else begin
        int n;
        n = known_writes(line);
        if (lines[line].in_flight == 0 && n != 0 && lines[line].queue.size() == n) begin
          queue_ack(lines[line].queue[$urandom_range(0, n - 1)].tag);
        end else if (choice > 97) begin
          queue_ack({epoch, 8'($urandom), 12'($urandom)});
        end
      end
      if ($urandom_range(0, 3) == 0) @(posedge clk);
      while (request_queue.size() > 6 || ack_queue.size() > 3) @(posedge clk);
      if (op % 5000 == 4999) $display("  %0d operations, %0d entries in use", op + 1, entries_in_use);
    end
    random_ready = 0;
    drain("random traffic");
    // acknowledge what is left, again for writes that the acknowledgments release, and
    // check that only stalled writes keep entries
    for (int round = 0; round < 20; round++) begin
      bit any;
      any = 0;
      foreach (lines[line]) begin
        if (lines[line].queue.size() != 0) begin
          queue_ack(lines[line].queue[lines[line].queue.size() - 1].tag);
          any = 1;
        end
      end
      if (!any) break;
      drain("final acknowledgments");
    end
    check(expected_done.size() == 0, "every completed write reported once");
    check(int'(entries_in_use) == stalled_writes,
          $sformatf("entries in use %0d equal the stalled writes %0d", entries_in_use, stalled_writes));
    begin
      int leftover;
      leftover = 0;
      for (int i = 0; i < 16; i++) begin
        logic [39:0] l;
        l = dut.u_overflow.slot_line[i];
        if (dut.u_overflow.slot_valid[i] && (!lines.exists(l) || !lines[l].stalled)) leftover++;
      end
      check(leftover == 0, $sformatf("overflow list keeps only stalled lines (%0d others)", leftover));
    end
    $display("  %0d forwards, %0d stalls, %0d releases, %0d dones, %0d stale, %0d deletes", forwards_seen,
             stalls_seen, releases_seen, dones_seen, count_stale_acks, count_deletes);
    check(releases_seen > 0, "random traffic releases stalled requests");
  endtask

  // ---------------------------------------------------------------------------

  initial begin : watchdog
    #(100_000_000);
    $display("FAIL: time-out");
    $display("  walk busy %b %b results %b %b side %0d/%b pick %b held %b ack %0d hold %b/%b flying %b engine %0d unlink %b/%b",
             dut.walk_busy[0], dut.walk_busy[1], dut.finished_valid[0], dut.finished_valid[1], dut.side_count,
             dut.side_valid, dut.side_pick_valid, dut.held_pending, dut.ack_state, dut.ack_hold_valid,
             dut.ack_hold_pending, dut.ack_flying, dut.engine_state, dut.unlink_valid, dut.unlink_pending);
    $display("  side conflicts %b behind %b %b %b %b, commit %b%b%b%b%b%b%b, stall pushed %0d popped %0d snapshot %0d",
             dut.side_conflict, dut.side_behind[0], dut.side_behind[1], dut.side_behind[2], dut.side_behind[3],
             dut.commit_valid[1], dut.commit_valid[2], dut.commit_valid[3], dut.commit_valid[4], dut.commit_valid[5],
             dut.commit_valid[6], dut.commit_valid[7], dut.stall_pushed, dut.stall_popped, dut.engine_snapshot);
    $display("  allowed %b %b classes %b %b, room write %b hit %b ack %b release %b, pressure %b %b, req_valid %b",
             dut.context_allowed[0], dut.context_allowed[1], dut.finished_class[0], dut.finished_class[1],
             dut.write_room, dut.hit_room, dut.ack_room, dut.release_room, dut.take_pressure, dut.entry_pressure,
             req_valid);
    $display("%0d passed, %0d failed", passed, failed + 1);
    $fatal(1, "time-out");
  end

  initial begin : main
    int seed;
    int operations;
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    void'($urandom(seed));
    $display("tracker development test, seed %0d", seed);

    test_secded();

    wait_cycles(4);
    reset = 1'b0;
    while (!req_ready) @(posedge clk);
    check(entries_in_use == 0, "no entries in use after reset");

    test_basic();
    test_release();
    test_forty_writes();
    test_full_bucket();
    test_ecc();
    test_write_queue();
    test_issue_rules();
    test_release_engine();
    test_latency_and_rate();
    test_rates();
    test_model_rules();
    if (!$value$plusargs("operations=%d", operations)) operations = 4000;
    test_random(operations);

    check(decide_misses == 0 && decides_total == pushes_total && pushes_total == reads_forwarded,
          $sformatf("one decide pulse for each read pushed, in the cycle after its push (%0d misses, %0d pulses, %0d pushes)",
                    decide_misses, decides_total, pushes_total));
    check(pending_mismatches == 0, $sformatf("count of writes waiting for an entry right in every cycle (%0d misses)",
                                             pending_mismatches));
    $display("supersede fields of %0d forwarded writes checked, %0d naming an older write", supersedes_checked,
             supersedes_named);
    check(supersedes_named > 0 && supersedes_named < supersedes_checked,
          "forwarded writes with and without an older live write seen");

    test_lookup_before_reset();

    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0) $fatal(1, "tracker development test failed");
    $finish;
  end

endmodule
