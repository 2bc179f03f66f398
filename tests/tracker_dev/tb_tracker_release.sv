// Release rate with the real stall queue
module tb_tracker_release;
  import bridge_pkg::*;

  localparam logic [1:0] TEST_EPOCH = 2'd1;
  localparam int         RECORDS    = 12;

  logic clk = 1'b0;
  logic reset = 1'b1;

  always #5 clk = !clk;

  // slice ports
  logic        req_valid = 1'b0;
  logic        req_ready;
  logic [1:0]  req_kind = '0;
  logic [5:0]  req_requester = '0;
  logic [15:0] req_seq = '0;
  logic [39:0] req_line = '0;
  logic [5:0]  req_slot = '0;
  logic        ack_valid = 1'b0;
  logic        ack_ready;
  logic [21:0] ack_tag = '0;

  logic        fwd_valid;
  logic [1:0]  fwd_kind;
  logic [5:0]  fwd_requester;
  logic [15:0] fwd_seq;
  logic [39:0] fwd_line;
  logic [5:0]  fwd_slot;
  logic [21:0] fwd_tag;
  logic [1:0]  fwd_class;
  logic        fwd_released;
  logic [6:0]  fwd_stall_index;
  logic        fwd_supersede_valid;
  logic [11:0] fwd_supersede_entry;
  logic        rd_valid;
  logic [1:0]  rd_kind;
  logic [5:0]  rd_requester;
  logic [15:0] rd_seq;
  logic [39:0] rd_line;
  logic        rd_decide;
  logic        done_valid;
  logic [5:0]  done_requester;
  logic [15:0] done_seq;
  logic [11:0] done_entry;
  logic        delete_valid;
  logic [11:0] delete_entry;
  logic [31:0] counts [8];
  logic [12:0] entries_in_use;
  logic        tables_ready;

  // slice to stall queue
  logic        stall_valid;
  logic        stall_ready;
  logic [1:0]  stall_kind;
  logic [5:0]  stall_requester;
  logic [15:0] stall_seq;
  logic [39:0] stall_line;
  logic [5:0]  stall_slot;
  logic [21:0] stall_tag;
  logic [11:0] stall_node;
  logic [7:0]  stall_free_count;
  logic        stall_idle;
  logic        examine_start;
  logic [11:0] examine_node;
  logic        examine_end;
  logic        head_ready;
  logic        head_empty;
  logic        head_last;
  logic [1:0]  head_kind;
  logic [5:0]  head_requester;
  logic [15:0] head_seq;
  logic [39:0] head_line;
  logic [21:0] head_tag;
  logic [6:0]  head_index;
  logic        head_pop;

  // classifier slots and port transmit stand-ins
  logic [8:0]       copy_address;
  logic [1:0][31:0] copy_data;
  logic             copy_free_valid;
  logic [5:0]       copy_free_slot;
  logic [31:0]      payload_data;
  logic             payload_free_valid = 1'b0;
  logic [6:0]       payload_free_index = '0;

  always_ff @(posedge clk) copy_data <= {23'd0, copy_address, 23'd0, copy_address};

  tracker_slice #(.PORT(0)) dut (
    .clk, .reset, .counter_reset(reset), .epoch(TEST_EPOCH),
    .req_valid, .req_ready, .req_kind, .req_requester, .req_seq, .req_line, .req_slot,
    .ack_valid, .ack_ready, .ack_tag,
    .fwd_valid, .fwd_ready(1'b1), .fwd_kind, .fwd_requester, .fwd_seq, .fwd_line, .fwd_slot, .fwd_tag, .fwd_class,
    .fwd_released, .fwd_stall_index, .fwd_supersede_valid, .fwd_supersede_entry,
    .rd_valid, .rd_ready(1'b1), .rd_kind, .rd_requester, .rd_seq, .rd_line, .rd_decide,
    .stall_valid, .stall_ready, .stall_kind, .stall_requester, .stall_seq, .stall_line, .stall_slot, .stall_tag,
    .stall_node, .stall_free_count, .stall_idle,
    .examine_start, .examine_node, .examine_end, .head_ready, .head_empty, .head_last, .head_kind,
    .head_requester, .head_seq, .head_line, .head_tag, .head_index, .head_pop,
    .done_valid, .done_ready(1'b1), .done_requester, .done_seq, .done_entry,
    .delete_valid, .delete_entry,
    .count_lookups(counts[0]), .count_inserts(counts[1]), .count_deletes(counts[2]), .count_stale_acks(counts[3]),
    .count_overflow_waits(counts[4]), .count_ecc_corrected(counts[5]), .count_ecc_uncorrectable(counts[6]),
    .count_long_probes(counts[7]), .entries_in_use, .overflow_list_full(), .tables_ready
  );

  stall_queue u_stall_queue (
    .clk, .reset,
    .record_valid(stall_valid), .record_ready(stall_ready), .record_kind(stall_kind),
    .record_requester(stall_requester), .record_seq(stall_seq), .record_line(stall_line), .record_slot(stall_slot),
    .record_tag(stall_tag), .record_node(stall_node), .idle(stall_idle), .free_count(stall_free_count),
    .copy_request(), .copy_address, .copy_grant(1'b1), .copy_data, .copy_free_valid, .copy_free_slot,
    .copy_free_grant(1'b1), .slot_filled('1),
    .examine_start, .examine_node, .examine_end, .head_ready, .head_empty, .head_last, .head_kind,
    .head_requester, .head_seq, .head_line, .head_tag, .head_index, .head_pop,
    .payload_address(11'd0), .payload_data, .payload_free_valid, .payload_free_index
  );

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

  // forwards and releases as they leave
  longint      release_cycle [$];
  logic [15:0] release_seq [$];
  logic [21:0] write_tag;
  logic [21:0] tag_of_seq [int];
  int          new_writes = 0;
  int          dones = 0;

  always @(posedge clk) if (!reset && done_valid) dones <= dones + 1;

  always @(negedge clk) begin
    if (!reset && fwd_valid) begin
      if (fwd_released) begin
        release_cycle.push_back(cycle);
        release_seq.push_back(fwd_seq);
        // free the stall slot as port transmit would after the payload
        payload_free_valid <= fwd_kind == KIND_WRITE;
        payload_free_index <= fwd_stall_index;
      end else begin
        write_tag = fwd_tag;
        tag_of_seq[int'(fwd_seq)] = fwd_tag;
        new_writes++;
        payload_free_valid <= 1'b0;
      end
    end else begin
      payload_free_valid <= 1'b0;
    end
  end

  // A request or acknowledgment that the slice does not take within 5,000 cycles is
  // withdrawn and fails.
  localparam int TAKE_LIMIT = 5000;

  task automatic send(input logic [1:0] kind, input logic [39:0] line, input logic [15:0] seq);
    int waited;
    @(negedge clk);
    req_valid     = 1'b1;
    req_kind      = kind;
    req_requester = 6'(seq % 64);
    req_seq       = seq;
    req_line      = line;
    req_slot      = 6'(seq % 64);
    #1;
    waited = 0;
    while (!req_ready && waited < TAKE_LIMIT) begin
      @(negedge clk);
      #1;
      waited++;
    end
    if (!req_ready) check(0, $sformatf("request %0d taken within %0d cycles", seq, TAKE_LIMIT));
    @(negedge clk);
    req_valid = 1'b0;
  endtask

  task automatic acknowledge(input logic [21:0] tag);
    int waited;
    @(negedge clk);
    ack_valid = 1'b1;
    ack_tag   = tag;
    #1;
    waited = 0;
    while (!ack_ready && waited < TAKE_LIMIT) begin
      @(negedge clk);
      #1;
      waited++;
    end
    if (!ack_ready) check(0, $sformatf("acknowledgment taken within %0d cycles", TAKE_LIMIT));
    @(negedge clk);
    ack_valid = 1'b0;
  endtask

  task automatic wait_quiet();
    int limit;
    limit = 0;
    do begin
      @(posedge clk);
      limit++;
    end while ((!stall_idle || stall_valid || dut.engine_active || fwd_valid) && limit < 5000);
    repeat (40) @(posedge clk);
  endtask

  // a line of port 0 with the given upper bits
  function automatic logic [39:0] port_line(input logic [27:0] upper);
    logic [39:0] line;
    line        = {upper, 12'h2A6};
    line[0]     = 1'b0;
    line[0]     = port_of(line);
    return line;
  endfunction

  // a line of port 0 in the given bucket
  function automatic logic [39:0] bucket_line(input logic [10:0] bucket, input logic [27:0] upper);
    logic [39:0] line;
    line[39:12] = upper;
    line[11:1]  = bucket ^ line[22:12] ^ line[33:23] ^ {5'b0, line[39:34]};
    line[0]     = 1'b0;
    line[0]     = port_of(line);
    return line;
  endfunction

  // Wait until the writes of the given requests have been forwarded.
  task automatic wait_writes(input int first, input int count, input string what);
    int waited;
    int missing;
    waited = 0;
    do begin
      @(posedge clk);
      waited++;
      missing = 0;
      for (int i = first; i < first + count; i++) if (!tag_of_seq.exists(i)) missing++;
    end while (missing != 0 && waited < 2000);
    check(missing == 0, $sformatf("%s: %0d of %0d writes forwarded", what, count - missing, count));
  endtask

  // Wait until the given number of writes is done.
  task automatic wait_dones(input int earlier, input int count, input string what);
    int waited;
    waited = 0;
    while (dones - earlier < count && waited < 2000) begin
      @(posedge clk);
      waited++;
    end
    check(dones - earlier == count, $sformatf("%s: %0d of %0d acknowledged writes done", what, dones - earlier, count));
  endtask

  // Stall reads of a line with a live write on an empty stall queue, and clear the
  // release log.
  task automatic stall_reads(input logic [39:0] line, input int count, input int first, input string what);
    for (int i = 0; i < count; i++) send(KIND_READ, line, 16'(first + i));
    wait_quiet();
    check(u_stall_queue.free_count == 8'(128 - count),
          $sformatf("%0d reads of %s stalled, %0d expected", 128 - int'(u_stall_queue.free_count), what, count));
    release_cycle.delete();
    release_seq.delete();
  endtask

  // Wait until the engine is idle and the given number of releases has left.
  task automatic wait_released(input int count, input int limit, input string what);
    int waited;
    waited = 0;
    while ((release_cycle.size() < count || dut.engine_active) && waited < limit) begin
      @(posedge clk);
      waited++;
    end
    check(release_cycle.size() == count && !dut.engine_active,
          $sformatf("%s: %0d of %0d records released and the engine idle within %0d cycles (%0d waited)", what,
                    release_cycle.size(), count, limit, waited));
  endtask

  // Stall a read and then a list of records behind one write, acknowledge the write and
  // time the releases from the first to the last.
  task automatic measure(input string what, input logic [1:0] kind, input logic [39:0] line, input int base);
    int  writes;
    int  limit;
    int  total;
    real per_record;
    bit  in_order;
    $display("test: a read and %0d %ss stalled, then released through the stall queue", RECORDS, what);
    total  = RECORDS + 1;
    writes = new_writes;
    send(KIND_WRITE, line, 16'(base));
    wait_quiet();
    check(new_writes == writes + 1, "write of the line forwarded");
    for (int i = 1; i <= total; i++) send(i == 1 ? KIND_READ : kind, line, 16'(base + i));
    wait_quiet();
    check(u_stall_queue.free_count == 8'(128 - total),
          $sformatf("%0d records in the stall queue", 128 - int'(u_stall_queue.free_count)));
    release_cycle.delete();
    release_seq.delete();
    acknowledge(write_tag);
    limit = 0;
    while (!dut.engine_active && limit < 500) begin
      @(posedge clk);
      limit++;
    end
    check(limit < 500, "acknowledgment starts the release engine");
    wait_quiet();
    check(release_cycle.size() == total, $sformatf("%0d of %0d records released", release_cycle.size(), total));
    if (release_cycle.size() == total) begin
      in_order = 1;
      for (int i = 0; i < total; i++) if (release_seq[i] != 16'(base + 1 + i)) in_order = 0;
      check(in_order, "records released in arrival order");
      per_record = real'(release_cycle[total - 1] - release_cycle[0]) / real'(total - 1);
      $display("  %0d releases in %0d cycles after the first, %0.2f cycles a record", total,
               release_cycle[total - 1] - release_cycle[0], per_record);
      check(release_cycle[total - 1] - release_cycle[0] <= 3 * (total - 1) + 3,
            "records released at about one every three cycles");
    end
    check(u_stall_queue.free_count == 8'd128, "every record freed after its release");
  endtask

  // A full bucket has its ninth line on the overflow list with stalled reads. A chain
  // line and the listed line are acknowledged back to back, so the listed line's
  // examination holds it while its reinsertion waits and turns urgent, and the
  // examination ends with the unlink of the listed node.
  localparam int LISTED_READS = 16;

  task automatic test_listed_release();
    logic [39:0] chain [8];
    logic [39:0] listed;
    int          base;
    int          done_before;
    int          entries_before;
    $display("test: a listed line with %0d stalled reads acknowledged while its reinsertion waits", LISTED_READS);
    base = 300;
    entries_before = int'(entries_in_use);
    for (int i = 0; i < 8; i++) begin
      chain[i] = bucket_line(11'd900, 28'h0009000 + 28'(i));
      send(KIND_WRITE, chain[i], 16'(base + i));
    end
    listed = bucket_line(11'd900, 28'h0009100);
    send(KIND_WRITE, listed, 16'(base + 8));
    wait_writes(base, 9, "nine lines of one bucket");
    wait_quiet();
    check(dut.u_overflow.count == 1, "ninth line of the bucket on the overflow list");
    stall_reads(listed, LISTED_READS, base + 10, "the listed line");
    acknowledge(tag_of_seq[base]);
    acknowledge(tag_of_seq[base + 8]);
    wait_released(LISTED_READS, 2000, "listed line");
    wait_quiet();
    check(dut.u_overflow.count == 0, "listed node freed after its reads");
    check(!dut.reinsert_valid, "reinsertion of the freed listed line dropped");

    // the slice goes on taking requests and acknowledgments
    send(KIND_WRITE, chain[0], 16'(base + 40));
    send(KIND_READ, bucket_line(11'd901, 28'h0009200), 16'(base + 41));
    wait_writes(base + 40, 1, "write of the freed chain line");
    wait_quiet();
    check(tag_of_seq.exists(base + 40), "write of the freed chain line forwarded after the release");
    done_before = dones;
    for (int i = 1; i < 8; i++) acknowledge(tag_of_seq[base + i]);
    acknowledge(tag_of_seq[base + 40]);
    wait_dones(done_before, 8, "later acknowledgments");
    check(int'(entries_in_use) == entries_before, $sformatf("%0d entries in use at the end, %0d before", entries_in_use,
                                                            entries_before));
  endtask

  // While the engine examines a long list, reads of another line with a live write
  // stall behind it and their records wait in the held stall output queue until the
  // walk contexts fill with probes that wait for its room. The examination then ends
  // with an unlink, which needs an idle context.
  localparam int LONG_READS  = 40;
  localparam int OTHER_READS = 24;

  task automatic test_unlink_with_held_records();
    logic [39:0] line;
    logic [39:0] other;
    int          base;
    int          limit;
    int          done_before;
    int          entries_before;
    $display("test: %0d reads of another line stall while the engine examines %0d reads", OTHER_READS, LONG_READS);
    base  = 400;
    entries_before = int'(entries_in_use);
    line  = bucket_line(11'd950, 28'h0009500);
    other = bucket_line(11'd960, 28'h0009600);
    send(KIND_WRITE, line, 16'(base));
    send(KIND_WRITE, other, 16'(base + 1));
    wait_writes(base, 2, "two lines");
    wait_quiet();
    stall_reads(line, LONG_READS, base + 10, "the examined line");
    acknowledge(tag_of_seq[base]);
    limit = 0;
    while (!dut.engine_active && limit < 500) begin
      @(posedge clk);
      limit++;
    end
    check(dut.engine_active, "acknowledgment starts the release engine");
    for (int i = 0; i < OTHER_READS; i++) send(KIND_READ, other, 16'(base + 60 + i));
    wait_released(LONG_READS, 4000, "examined line");
    wait_quiet();
    check(u_stall_queue.free_count == 8'(128 - OTHER_READS),
          $sformatf("%0d reads of the other line stalled, %0d expected", 128 - int'(u_stall_queue.free_count),
                    OTHER_READS));

    release_cycle.delete();
    release_seq.delete();
    done_before = dones;
    acknowledge(tag_of_seq[base + 1]);
    wait_released(OTHER_READS, 4000, "other line");
    wait_dones(done_before, 1, "other line");
    wait_quiet();
    check(u_stall_queue.free_count == 8'd128, "every record freed after its release");
    check(int'(entries_in_use) == entries_before, $sformatf("%0d entries in use at the end, %0d before", entries_in_use,
                                                            entries_before));
  endtask

  initial begin : watchdog
    #(20_000_000);
    $display("FAIL: time-out");
    $display("%0d passed, %0d failed", passed, failed + 1);
    $fatal(1, "time-out");
  end

  initial begin : main
    $display("tracker release test with the stall queue");
    repeat (4) @(posedge clk);
    reset = 1'b0;
    while (!tables_ready || !stall_idle || !req_ready) @(posedge clk);
    repeat (4100) @(posedge clk);

    measure("read", KIND_READ, port_line(28'h123_4567), 100);
    measure("write", KIND_WRITE, port_line(28'h123_4568), 200);
    test_listed_release();
    test_unlink_with_held_records();

    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0) $fatal(1, "tracker release test failed");
    $finish;
  end

endmodule
