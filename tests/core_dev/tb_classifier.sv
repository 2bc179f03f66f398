// Classifier development test
`timescale 1ns/1ps

module tb_classifier;
  import bridge_pkg::*;
  `include "tb_common.svh"

  localparam logic LINK = 1'b1;

  logic clk = 1'b0;
  logic rst = 1'b1;
  wire  counter_reset = rst;
  always #5 clk = !clk;

  logic [2:0]       rxq_valid;
  logic [2:0]       rxq_ready;
  logic [2:0][31:0] rxq_data;
  logic [2:0]       rxq_last;
  logic [1:0]       request_valid;
  logic [1:0]       request_ready;
  logic [1:0][1:0]  request_kind;
  logic [1:0][5:0]  request_requester;
  logic [1:0][15:0] request_seq;
  logic [1:0][39:0] request_line;
  logic [1:0][5:0]  request_slot;
  logic [1:0][8:0]  payload_read_address;
  logic [1:0][31:0] payload_read_data;
  logic [1:0]       slot_free_valid;
  logic [1:0][5:0]  slot_free_slot;
  logic [4:0]       query_requester;
  logic [15:0]      query_seq;
  logic             query_in_window;
  logic             query_set;
  logic             fence_valid;
  logic             fence_ready;
  logic             fence_set;
  logic [4:0]       fence_requester;
  logic [15:0]      fence_seq;
  logic [2:0]       credit_return;
  logic             protocol_error;
  logic [1:0]       write_dropped;
  logic [31:0]      count_reads, count_flushes, count_writes, count_fences, count_frontier_sets;
  logic [31:0]      count_dropped, count_window_errors, count_slot_waits;
  logic [1:0]       epoch = 2'd0;

  classifier #(.LINK(LINK)) dut (.*);

  // Stream models
  for (genvar q = 0; q < 3; q++) begin : g_queue
    tb_source #(.W(33)) source (.clk, .valid(rxq_valid[q]), .ready(rxq_ready[q]),
                                .payload({rxq_last[q], rxq_data[q]}));
  end

  for (genvar p = 0; p < 2; p++) begin : g_port
    tb_sink #(.W(70)) sink (.clk, .valid(request_valid[p]), .ready(request_ready[p]),
                            .payload({request_kind[p], request_requester[p], request_seq[p],
                                      request_line[p], request_slot[p]}));
  end

  tb_sink #(.W(22)) fence_sink (.clk, .valid(fence_valid), .ready(fence_ready),
                                .payload({fence_set, fence_requester, fence_seq}));

  // Frontier model
  logic [15:0] model_frontier [32];
  logic        model_set      [32];

  assign query_in_window = 16'(query_seq - model_frontier[query_requester]) < 16'd1024;
  assign query_set       = model_set[query_requester];

  // Pulse counts
  int credits [3];
  int interrupts;
  logic [31:0] drops_before;
  int dropped_credits [2];

  always @(posedge clk) begin
    for (int i = 0; i < 3; i++) if (credit_return[i]) credits[i]++;
    if (protocol_error) interrupts++;
    for (int p = 0; p < 2; p++) if (write_dropped[p]) dropped_credits[p]++;
  end

  // Sample the queue readies after the sinks have moved, to catch a combinational path
  // from a request or fence ready
  int ready_changes = 0;

  always @(posedge clk) begin
    logic [2:0] settled;
    logic       settled_in_reset;
    #1 settled = rxq_ready;
    settled_in_reset = rst;
    @(negedge clk);
    #2 if (!settled_in_reset && rxq_ready != settled) ready_changes++;
  end

  task automatic send(input int queue, input word_queue_t words);
    foreach (words[i]) begin
      unique case (queue)
        0: g_queue[0].source.items.push_back(words[i]);
        1: g_queue[1].source.items.push_back(words[i]);
        default: g_queue[2].source.items.push_back(words[i]);
      endcase
    end
  endtask

  function automatic logic [69:0] expect_request(input logic [1:0] kind, input logic [5:0] requester,
                                                 input logic [15:0] seq, input logic [39:0] line,
                                                 input logic [5:0] slot);
    return {kind, requester, seq, line, slot};
  endfunction

  // Read back one payload slot through the transmit read port
  task automatic check_payload(input int port, input logic [4:0] slot, input logic [15:0] seed);
    int errors;
    errors = 0;
    for (int w = 0; w < 16; w++) begin
      payload_read_address[port] = {slot, 4'(w)};
      @(negedge clk);
      if (payload_read_data[port] != {seed, 16'(w)}) errors++;
    end
    `CHECK(errors == 0, $sformatf("payload of port %0d slot %0d", port, slot))
  endtask

  task automatic free_slot(input int port, input logic [5:0] slot);
    slot_free_valid[port] = 1'b1;
    slot_free_slot[port]  = slot;
    @(negedge clk);
    slot_free_valid[port] = 1'b0;
  endtask

  // Put the epoch that the host last saw into H[5:4]
  function automatic word_queue_t mark_epoch(input word_queue_t words, input logic [1:0] value);
    word_queue_t result;
    result = words;
    result[0][5:4] = value;
    return result;
  endfunction

  logic [69:0] got;
  logic [39:0] line0;
  logic [39:0] line1;
  int          expected_credits [3];

  initial begin
    payload_read_address = '0;
    slot_free_valid      = '0;
    slot_free_slot       = '0;
    for (int r = 0; r < 32; r++) begin
      model_frontier[r] = '0;
      model_set[r]      = 1'b0;
    end
    line0 = line_on_port(1'b0, 11);
    line1 = line_on_port(1'b1, 12);

    $display("classifier: reset holds the queues");
    send(0, make_message(MSG_READ, 6'd33, 16'h1234, line0, '0, 0, '0));
    repeat (4) @(negedge clk);
    `CHECK(rxq_ready == 3'b000, "no queue ready in reset")
    `CHECK(g_queue[0].source.items.size() == 3, "nothing popped in reset")
    rst = 1'b0;

    $display("classifier: read and flush");
    send(1, make_message(MSG_FLUSH, 6'd40, 16'h0042, line1, '0, 0, '0));
    `WAIT_UNTIL(g_port[0].sink.items.size() == 1 && g_port[1].sink.items.size() == 1, 50)
    `CHECK(g_port[0].sink.items.size() == 1 &&
           g_port[0].sink.items[0] == expect_request(KIND_READ, 6'd33, 16'h1234, line0, '0), "read request")
    `CHECK(g_port[1].sink.items.size() == 1 &&
           g_port[1].sink.items[0] == expect_request(KIND_FLUSH, 6'd40, 16'h0042, line1, '0), "flush request")
    expected_credits[0] += 1;
    expected_credits[1] += 1;

    $display("classifier: write inside the window");
    model_set[3] = 1'b1;
    model_frontier[3] = 16'd65500;
    send(0, make_message(MSG_WRITE, 6'd35, 16'd100, line0, '0, 16, 16'hA5A5));
    `WAIT_UNTIL(g_port[0].sink.items.size() == 2, 80)
    got = g_port[0].sink.items[1];
    `CHECK(got[69:6] == expect_request(KIND_WRITE, 6'd35, 16'd100, line0, '0)[69:6] && got[5] == LINK,
           "write request fields")
    check_payload(0, got[4:0], 16'hA5A5);
    expected_credits[0] += 1;

    $display("classifier: writes outside the window or unset");
    send(0, make_message(MSG_WRITE, 6'd35, 16'd65500 + 16'd1024, line0, '0, 16, 16'h0001));
    send(0, make_message(MSG_WRITE, 6'd35, 16'd65499, line0, '0, 16, 16'h0002));
    send(1, make_message(MSG_WRITE, 6'd36, 16'd0, line1, '0, 16, 16'h0003));
    send(0, make_message(MSG_WRITE, 6'd35, 16'd65500 + 16'd1023, line0, '0, 16, 16'h0004));
    `WAIT_UNTIL(g_port[0].sink.items.size() == 3, 200)
    repeat (10) @(negedge clk);
    `CHECK(count_window_errors == 3, "three window errors counted")
    `CHECK(interrupts == 3, "three interrupt pulses")
    `CHECK(dropped_credits[0] == 2 && dropped_credits[1] == 1, "dropped writes return their entry credits")
    `CHECK(g_port[0].sink.items.size() == 3 && g_port[1].sink.items.size() == 1, "only the last write forwarded")
    `CHECK(g_port[0].sink.items[2][61:46] == 16'd987, "last window sequence accepted")
    expected_credits[0] += 3;
    expected_credits[1] += 1;

    $display("classifier: dropped messages");
    send(0, make_message(MSG_READ_RESP, 6'd33, 16'd1, line0, '0, 16, '0));
    send(0, make_message(MSG_READ, 6'd1, 16'd2, line0, '0, 0, '0));
    send(0, make_message(MSG_READ, 6'd33, 16'd3, line1, '0, 0, '0));
    send(1, reshape(make_message(MSG_READ, 6'd33, 16'd4, line1, '0, 0, '0), 2));
    send(1, reshape(make_message(MSG_WRITE, 6'd33, 16'd5, line1, '0, 16, '0), 12));
    send(1, reshape(make_message(MSG_WRITE, 6'd33, 16'd6, line1, '0, 16, '0), 3));
    send(1, reshape(make_message(MSG_WRITE, 6'd33, 16'd7, line1, '0, 16, '0), 22));
    send(1, reshape(make_message(MSG_FLUSH, 6'd33, 16'd8, line1, '0, 0, '0), 5));
    send(1, make_message(MSG_FLUSH, 6'd34, 16'd9, line1, '0, 0, '0));
    model_set[1] = 1'b1;
    model_frontier[1] = 16'd0;
    `WAIT_UNTIL(g_port[1].sink.items.size() == 2, 300)
    repeat (5) @(negedge clk);
    `CHECK(count_dropped == 8, $sformatf("eight messages dropped (%0d)", count_dropped))
    `CHECK(g_port[1].sink.items.size() == 2 && g_port[1].sink.items[1][61:46] == 16'd9,
           "well-formed flush after malformed frames")
    `CHECK(g_port[0].sink.items.size() == 3, "nothing forwarded from dropped frames")
    expected_credits[0] += 3;
    expected_credits[1] += 6;

    $display("classifier: fence queue");
    fence_sink.stall_percent = 50;
    send(2, make_message(MSG_FRONTIER_SET, 6'd37, 16'd500, '0, '0, 0, '0));
    send(2, make_message(MSG_FENCE, 6'd37, 16'd600, '0, '0, 0, '0));
    send(2, make_message(MSG_READ, 6'd37, 16'd700, '0, '0, 0, '0));
    send(2, make_message(MSG_FENCE, 6'd5, 16'd800, '0, '0, 0, '0));
    send(2, make_message(MSG_FENCE, 6'd63, 16'd900, '0, '0, 0, '0));
    `WAIT_UNTIL(fence_sink.items.size() == 3, 100)
    `CHECK(fence_sink.items.size() == 3 && fence_sink.items[0] == {1'b1, 5'd5, 16'd500} &&
           fence_sink.items[1] == {1'b0, 5'd5, 16'd600} && fence_sink.items[2] == {1'b0, 5'd31, 16'd900},
           "fence and frontier setting forwarded in order")
    expected_credits[2] += 5;

    $display("classifier: overlong frame on the fence queue");
    drops_before = count_dropped;
    send(2, make_message(MSG_FENCE, 6'd38, 16'd610, '0, '0, 16, 16'h0BAD));
    send(2, make_message(MSG_FENCE, 6'd38, 16'd620, '0, '0, 0, '0));
    `WAIT_UNTIL(fence_sink.items.size() == 4, 300)
    repeat (30) @(negedge clk);
    `CHECK(fence_sink.items.size() == 4 && fence_sink.items[3] == {1'b0, 5'd6, 16'd620},
           "only the well-formed fence after an overlong frame")
    `CHECK(count_dropped == drops_before + 1, "the overlong frame dropped once")
    expected_credits[2] += 2;

    $display("classifier: payload slots run out and are freed");
    model_set[10] = 1'b1;
    model_frontier[10] = 16'd0;
    for (int i = 0; i < 33; i++)
      send(1, make_message(MSG_WRITE, 6'd42, 16'(i), line1, '0, 16, 16'(16'h100 + i)));
    `WAIT_UNTIL(g_port[1].sink.items.size() == 34, 2000)
    repeat (40) @(negedge clk);
    `CHECK(g_port[1].sink.items.size() == 34, "32 writes take every slot")
    `CHECK(count_slot_waits == 1, "the 33rd write waits for a slot")
    free_slot(1, {LINK, 5'd7});
    `WAIT_UNTIL(g_port[1].sink.items.size() == 35, 100)
    `CHECK(g_port[1].sink.items.size() == 35 && g_port[1].sink.items[34][5:0] == {LINK, 5'd7},
           "the waiting write takes the freed slot")
    check_payload(1, 5'd7, 16'h120);
    free_slot(1, {!LINK, 5'd8});
    send(1, make_message(MSG_WRITE, 6'd42, 16'd40, line1, '0, 16, 16'h200));
    repeat (40) @(negedge clk);
    `CHECK(g_port[1].sink.items.size() == 35, "a free for the other link's slot is ignored")
    `CHECK(count_slot_waits == 2, "the next write waits again")
    expected_credits[1] += 33;

    $display("classifier: stalls on every stream");
    g_port[0].sink.stall_percent = 60;
    g_queue[0].source.gap_percent = 40;
    for (int i = 0; i < 20; i++)
      send(0, make_message(i % 2 == 0 ? MSG_READ : MSG_FLUSH, 6'd50, 16'(1000 + i), line0, '0, 0, '0));
    `WAIT_UNTIL(g_port[0].sink.items.size() == 23, 1000)
    begin
      int in_order;
      in_order = 1;
      for (int i = 0; i < 20; i++)
        if (g_port[0].sink.items[3 + i][61:46] != 16'(1000 + i)) in_order = 0;
      `CHECK(g_port[0].sink.items.size() == 23 && in_order == 1, "requests in queue order under stalls")
    end
    expected_credits[0] += 20;

    $display("classifier: back-to-back reads at one message every three cycles");
    g_port[0].sink.stall_percent = 0;
    g_queue[0].source.gap_percent = 0;
    repeat (10) @(negedge clk);
    for (int i = 0; i < 12; i++)
      send(0, make_message(MSG_READ, 6'd51, 16'(2000 + i), line0, '0, 0, '0));
    begin
      int cycles;
      cycles = 0;
      while (g_port[0].sink.items.size() < 35 && cycles < 200) begin
        @(negedge clk);
        cycles++;
      end
      `CHECK(g_port[0].sink.items.size() == 35 && cycles <= 3 * 12 + 4,
             $sformatf("12 reads in %0d cycles", cycles))
    end
    expected_credits[0] += 12;

    $display("classifier: requests of an old epoch");
    epoch = 2'd2;
    drops_before = count_dropped;
    send(0, make_message(MSG_READ, 6'd52, 16'd3000, line0, '0, 0, '0));
    send(0, mark_epoch(make_message(MSG_WRITE, 6'd35, 16'd101, line0, '0, 16, 16'h0C0C), 2'd1));
    send(2, mark_epoch(make_message(MSG_FENCE, 6'd37, 16'd630, '0, '0, 0, '0), 2'd3));
    send(0, mark_epoch(make_message(MSG_READ, 6'd52, 16'd3001, line0, '0, 0, '0), 2'd2));
    send(2, mark_epoch(make_message(MSG_FENCE, 6'd37, 16'd640, '0, '0, 0, '0), 2'd2));
    `WAIT_UNTIL(g_port[0].sink.items.size() == 36 && fence_sink.items.size() == 5, 300)
    repeat (10) @(negedge clk);
    `CHECK(g_port[0].sink.items.size() == 36 && g_port[0].sink.items[35][61:46] == 16'd3001,
           "only the read of the current epoch forwarded")
    `CHECK(fence_sink.items.size() == 5 && fence_sink.items[4] == {1'b0, 5'd5, 16'd640},
           "only the fence of the current epoch forwarded")
    `CHECK(count_dropped == drops_before + 3, "requests of an old epoch counted as dropped")
    `CHECK(dropped_credits[0] == 2, "a write of an old epoch returns no entry credit")
    expected_credits[0] += 1;
    expected_credits[2] += 1;

    `CHECK(ready_changes == 0,
           $sformatf("queue readies never follow a request or fence ready (%0d changes inside a cycle)",
                     ready_changes))

    repeat (5) @(negedge clk);
    `CHECK(credits[0] == expected_credits[0] && credits[1] == expected_credits[1] &&
           credits[2] == expected_credits[2],
           $sformatf("credits returned %0d %0d %0d", credits[0], credits[1], credits[2]))
    `CHECK(count_reads == 24 && count_flushes == 12 && count_writes == 35 && count_fences == 4 &&
           count_frontier_sets == 1,
           $sformatf("accept counters %0d %0d %0d %0d %0d", count_reads, count_flushes, count_writes,
                     count_fences, count_frontier_sets))
    `CHECK(count_dropped == 14, $sformatf("drop counter %0d", count_dropped))

    report_result("classifier");
  end

  initial begin
    #2ms;
    $fatal(1, "classifier: time-out");
  end

endmodule
