// Stall queue unit testbench
module tb_stall_queue;
  import bridge_pkg::*;

  logic clk = 1'b0;
  logic reset = 1'b1;

  always #5 clk = !clk;

  logic             record_valid = 1'b0;
  logic             record_ready;
  logic [1:0]       record_kind = '0;
  logic [5:0]       record_requester = '0;
  logic [15:0]      record_seq = '0;
  logic [39:0]      record_line = '0;
  logic [5:0]       record_slot = '0;
  logic [21:0]      record_tag = '0;
  logic [11:0]      record_node = '0;
  logic             idle;
  logic [7:0]       free_count;
  logic             copy_request;
  logic [8:0]       copy_address;
  logic             copy_grant = 1'b1;
  logic [1:0][31:0] copy_data;
  logic             copy_free_valid;
  logic [5:0]       copy_free_slot;
  logic             copy_free_grant = 1'b1;
  logic [63:0]      slot_filled = '1;
  logic             examine_start = 1'b0;
  logic [11:0]      examine_node = '0;
  logic             examine_end = 1'b0;
  logic             head_ready;
  logic             head_empty;
  logic             head_last;
  logic [1:0]       head_kind;
  logic [5:0]       head_requester;
  logic [15:0]      head_seq;
  logic [39:0]      head_line;
  logic [21:0]      head_tag;
  logic [6:0]       head_index;
  logic             head_pop = 1'b0;
  logic [10:0]      payload_address = '0;
  logic [31:0]      payload_data;
  logic             payload_free_valid = 1'b0;
  logic [6:0]       payload_free_index = '0;

  stall_queue dut (.*);

  int passed = 0;
  int failed = 0;

  task automatic check(input bit condition, input string what);
    if (condition) begin
      passed++;
    end else begin
      failed++;
      $display("FAIL at %0t: %s", $time, what);
    end
  endtask

  // Classifier payload slots: word w of slot s on link k holds {k, s, w} and a marker
  logic [31:0] slot_word [2][512];
  int          copy_reads;
  int          unfilled_reads = 0;
  int          copy_frees;
  logic [5:0]  freed_slot;

  initial begin
    for (int k = 0; k < 2; k++)
      for (int a = 0; a < 512; a++) slot_word[k][a] = {8'hC0 + 8'(k), 15'd0, 9'(a)};
  end

  always_ff @(posedge clk) begin
    copy_data[0] <= slot_word[0][copy_address];
    copy_data[1] <= slot_word[1][copy_address];
    if (copy_request && copy_grant) copy_reads++;
    if (copy_request && copy_grant && !slot_filled[dut.intake_slot]) unfilled_reads++;
    if (copy_free_valid && copy_free_grant) begin
      copy_frees++;
      freed_slot <= copy_free_slot;
    end
  end

  // Drive one record and wait for it to be taken
  task automatic put(input logic [1:0] kind, input logic [11:0] node, input logic [15:0] seq,
                     input logic [5:0] slot);
    @(negedge clk);
    record_valid     = 1'b1;
    record_kind      = kind;
    record_requester = 6'(seq % 64);
    record_seq       = seq;
    record_line      = {28'h1234567, node};
    record_slot      = slot;
    record_tag       = {2'd1, 8'(seq), node};
    record_node      = node;
    while (!record_ready) @(negedge clk);
    @(negedge clk);
    record_valid = 1'b0;
  endtask

  task automatic settle();
    int limit;
    limit = 0;
    do begin
      @(posedge clk);
      limit++;
    end while ((!idle || record_valid) && limit < 1000);
    check(limit < 1000, "intake goes idle");
  endtask

  task automatic start(input logic [11:0] node);
    @(negedge clk);
    examine_start = 1'b1;
    examine_node  = node;
    @(negedge clk);
    examine_start = 1'b0;
    while (!head_ready) @(negedge clk);
  endtask

  // Pop the head, waiting for the next one, and return its sequence
  task automatic pop(output logic [15:0] seq, output logic last, output logic [6:0] index, output logic [1:0] kind);
    while (!head_ready) @(negedge clk);
    seq   = head_seq;
    last  = head_last;
    index = head_index;
    kind  = head_kind;
    head_pop = 1'b1;
    @(negedge clk);
    head_pop = 1'b0;
    while (!head_ready) @(negedge clk);
  endtask

  task automatic finish();
    examine_end = 1'b1;
    @(negedge clk);
    examine_end = 1'b0;
  endtask

  initial begin : main
    logic [15:0] seq;
    logic        last;
    logic [6:0]  index;
    logic [1:0]  kind;
    logic [6:0]  write_index;

    repeat (4) @(negedge clk);
    reset = 1'b0;
    repeat (4100) @(negedge clk);
    check(record_ready && free_count == 8'd128, "ready with 128 free records after the sweep");

    $display("test: two lines interleaved leave in arrival order");
    put(KIND_READ, 12'd7, 16'd1, 6'd0);
    put(KIND_WRITE, 12'd9, 16'd2, 6'd35);
    put(KIND_WRITE, 12'd7, 16'd3, 6'd4);
    put(KIND_FLUSH, 12'd9, 16'd4, 6'd0);
    put(KIND_READ, 12'd7, 16'd5, 6'd0);
    settle();
    check(copy_reads == 32 && copy_frees == 2, $sformatf("two payloads copied (%0d reads, %0d frees)", copy_reads,
                                                          copy_frees));
    check(free_count == 8'd123, "five records in use");

    start(12'd7);
    check(!head_empty && head_seq == 16'd1 && head_kind == KIND_READ && !head_last, "first head of node 7");
    pop(seq, last, index, kind);
    check(head_seq == 16'd3 && head_kind == KIND_WRITE && !head_last, "second head is the write");
    write_index = head_index;
    finish();
    check(free_count == 8'd124, "a popped read frees its record");

    // a later record of the node goes behind the ones left
    put(KIND_WRITE, 12'd7, 16'd6, 6'd40);
    settle();
    check(freed_slot == 6'd40, "classifier slot of the copied write freed");
    start(12'd7);
    pop(seq, last, index, kind);
    check(seq == 16'd3 && kind == KIND_WRITE, "write still at the head");
    pop(seq, last, index, kind);
    check(seq == 16'd5 && !last, "then the read");
    check(head_seq == 16'd6 && head_last, "appended write last");
    pop(seq, last, index, kind);
    check(head_empty, "list empty after the last pop");
    finish();

    $display("test: payload of a copied write");
    for (int w = 0; w < 16; w++) begin
      @(negedge clk);
      payload_address = {write_index, 4'(w)};
      @(negedge clk);
      check(payload_data == slot_word[0][{5'd4, 4'(w)}], $sformatf("payload word %0d of the released write", w));
    end
    payload_free_valid = 1'b1;
    payload_free_index = write_index;
    @(negedge clk);
    payload_free_valid = 1'b0;
    @(negedge clk);
    check(free_count == 8'd125, "payload free returns the write's record");

    start(12'd9);
    check(head_seq == 16'd2 && !head_last, "node 9 head");
    pop(seq, last, index, kind);
    check(head_seq == 16'd4 && head_last, "node 9 flush last");
    pop(seq, last, index, kind);
    check(head_empty, "node 9 empty");
    finish();

    start(12'd100);
    check(head_empty, "node without records examines empty");
    finish();

    $display("test: copy waits for the read port and the slot free");
    copy_grant = 1'b0;
    copy_reads = 0;
    fork
      put(KIND_WRITE, 12'd11, 16'd20, 6'd9);
    join_none
    repeat (20) @(negedge clk);
    check(copy_reads == 0 && !idle, "no copy read without the port");
    copy_grant      = 1'b1;
    copy_free_grant = 1'b0;
    repeat (40) @(negedge clk);
    check(copy_reads == 16 && !idle, "copy waits for the slot free");
    copy_free_grant = 1'b1;
    settle();
    check(freed_slot == 6'd9, "slot freed once allowed");

    $display("test: copy waits for the classifier to fill the slot");
    slot_filled[6'd37] = 1'b0;
    copy_reads = 0;
    fork
      put(KIND_WRITE, 12'd13, 16'd21, 6'd37);
    join_none
    repeat (30) @(negedge clk);
    check(copy_reads == 0 && !idle, "no copy read of a slot not yet filled");
    slot_filled[6'd37] = 1'b1;
    settle();
    check(copy_reads == 16 && freed_slot == 6'd37, "copy runs once the slot is filled");
    check(unfilled_reads == 0, $sformatf("no read of an unfilled slot (%0d reads)", unfilled_reads));
    start(12'd13);
    check(!head_empty && head_seq == 16'd21 && head_last, "write of the late slot listed");
    for (int w = 0; w < 16; w++) begin
      @(negedge clk);
      payload_address = {head_index, 4'(w)};
      @(negedge clk);
      check(payload_data == slot_word[1][{5'd5, 4'(w)}], $sformatf("payload word %0d of the late slot", w));
    end
    pop(seq, last, index, kind);
    finish();
    payload_free_valid = 1'b1;
    payload_free_index = index;
    @(negedge clk);
    payload_free_valid = 1'b0;

    $display("test: full queue refuses records");
    while (free_count != 0) put(KIND_READ, 12'd12, 16'd100, 6'd0);
    @(negedge clk);
    record_valid = 1'b1;
    record_kind  = KIND_READ;
    record_node  = 12'd12;
    repeat (4) @(negedge clk);
    check(!record_ready, "no record taken while the queue is full");
    record_valid = 1'b0;
    start(12'd12);
    pop(seq, last, index, kind);
    finish();
    check(free_count == 8'd1 && record_ready, "one popped read makes room");

    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0) $fatal(1, "stall queue test failed");
    $finish;
  end

  initial begin
    #10ms;
    $display("FAIL: time-out");
    $fatal(1, "stall queue test timed out");
  end

endmodule
