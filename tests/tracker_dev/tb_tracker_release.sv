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
  int          new_writes = 0;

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
        new_writes++;
        payload_free_valid <= 1'b0;
      end
    end else begin
      payload_free_valid <= 1'b0;
    end
  end

  task automatic send(input logic [1:0] kind, input logic [39:0] line, input logic [15:0] seq);
    @(negedge clk);
    req_valid     = 1'b1;
    req_kind      = kind;
    req_requester = 6'(seq % 64);
    req_seq       = seq;
    req_line      = line;
    req_slot      = 6'(seq % 64);
    #1;
    while (!req_ready) begin
      @(negedge clk);
      #1;
    end
    @(negedge clk);
    req_valid = 1'b0;
  endtask

  task automatic acknowledge(input logic [21:0] tag);
    @(negedge clk);
    ack_valid = 1'b1;
    ack_tag   = tag;
    #1;
    while (!ack_ready) begin
      @(negedge clk);
      #1;
    end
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

    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0) $fatal(1, "tracker release test failed");
    $finish;
  end

endmodule
