// Port router development test
`timescale 1ns/1ps

module tb_port_router;
  `include "tb_common.svh"

  logic clk = 1'b0;
  logic rst = 1'b1;
  always #5 clk = !clk;

  logic [1:0]       in_valid;
  logic [1:0]       in_ready;
  logic [1:0][1:0]  in_kind;
  logic [1:0][5:0]  in_requester;
  logic [1:0][15:0] in_seq;
  logic [1:0][39:0] in_line;
  logic [1:0][5:0]  in_slot;
  logic             req_valid;
  logic             req_ready;
  logic [1:0]       req_kind;
  logic [5:0]       req_requester;
  logic [15:0]      req_seq;
  logic [39:0]      req_line;
  logic [5:0]       req_slot;
  logic [31:0]      count_link0, count_link1, count_stall_cycles;

  port_router dut (.*);

  for (genvar c = 0; c < 2; c++) begin : g_link
    tb_source #(.W(70)) source (.clk, .valid(in_valid[c]), .ready(in_ready[c]),
                                .payload({in_kind[c], in_requester[c], in_seq[c], in_line[c], in_slot[c]}));
  end

  tb_sink #(.W(70)) sink (.clk, .valid(req_valid), .ready(req_ready),
                          .payload({req_kind, req_requester, req_seq, req_line, req_slot}));

  function automatic logic [69:0] request(input int link, input int index);
    return {2'(index % 3), link == 1 ? 6'd32 + 6'(index % 32) : 6'(index % 32), 16'(index),
            40'(index * 977 + link), 6'(index % 64)};
  endfunction

  // Sample the input readies after the sources and the sink have moved, to catch a
  // combinational path from req_ready or from the other input
  int ready_changes = 0;

  always @(posedge clk) begin
    logic [1:0] settled;
    logic       settled_in_reset;
    #1 settled = in_ready;
    settled_in_reset = rst;
    @(negedge clk);
    #2 if (!settled_in_reset && in_ready != settled) ready_changes++;
  end

  // Check that each link's requests arrive whole and in order
  task automatic check_order(input int count, input string what);
    int next [2];
    int errors;
    next = '{0, 0};
    errors = 0;
    foreach (sink.items[i]) begin
      int link;
      link = sink.items[i][67] ? 1 : 0;
      if (sink.items[i] != request(link, next[link])) errors++;
      next[link]++;
    end
    `CHECK(errors == 0 && next[0] == count && next[1] == count, what)
  endtask

  initial begin
    $display("port_router: reset holds both inputs");
    g_link[0].source.items.push_back(request(0, 0));
    g_link[1].source.items.push_back(request(1, 0));
    repeat (4) @(negedge clk);
    `CHECK(in_ready == 2'b00 && sink.items.size() == 0, "nothing taken in reset")
    rst = 1'b0;

    $display("port_router: both inputs busy alternate");
    for (int i = 1; i < 40; i++) begin
      g_link[0].source.items.push_back(request(0, i));
      g_link[1].source.items.push_back(request(1, i));
    end
    `WAIT_UNTIL(sink.items.size() == 80, 400)
    begin
      int alternations;
      alternations = 0;
      for (int i = 1; i < 80; i++) if (sink.items[i][67] != sink.items[i-1][67]) alternations++;
      `CHECK(alternations == 79, $sformatf("strict alternation (%0d of 79)", alternations))
    end
    check_order(40, "order of each link kept");
    `CHECK(count_link0 == 40 && count_link1 == 40, "per-link counters")

    $display("port_router: random gaps and stalls");
    sink.items.delete();
    sink.stall_percent = 50;
    g_link[0].source.gap_percent = 30;
    g_link[1].source.gap_percent = 70;
    for (int i = 0; i < 200; i++) begin
      g_link[0].source.items.push_back(request(0, i));
      g_link[1].source.items.push_back(request(1, i));
    end
    `WAIT_UNTIL(sink.items.size() == 400, 5000)
    check_order(200, "order kept under stalls");
    `CHECK(count_stall_cycles > 0, "stall cycles counted")
    `CHECK(ready_changes == 0,
           $sformatf("input readies change only on the clock (%0d changes inside a cycle)", ready_changes))

    $display("port_router: a stalled slice fills both stages and stops both inputs");
    sink.items.delete();
    sink.stall_percent = 100;
    g_link[0].source.gap_percent = 0;
    g_link[1].source.gap_percent = 0;
    begin
      int taken_before;
      int taken_now;
      taken_before = g_link[0].source.taken + g_link[1].source.taken;
      for (int i = 0; i < 4; i++) begin
        g_link[0].source.items.push_back(request(0, i));
        g_link[1].source.items.push_back(request(1, i));
      end
      repeat (20) @(negedge clk);
      taken_now = g_link[0].source.taken + g_link[1].source.taken - taken_before;
      `CHECK(sink.items.size() == 0 && req_valid && in_ready == 2'b00 && taken_now == 5,
             $sformatf("five requests held, both inputs stopped (%0d taken)", taken_now))
    end
    sink.stall_percent = 0;
    `WAIT_UNTIL(sink.items.size() == 8, 100)
    check_order(4, "order kept after the stall");

    $display("port_router: one input alone runs at full rate");
    sink.items.delete();
    sink.stall_percent = 0;
    g_link[1].source.gap_percent = 0;
    for (int i = 0; i < 20; i++) g_link[1].source.items.push_back(request(1, i));
    begin
      int cycles;
      cycles = 0;
      while (sink.items.size() < 20 && cycles < 100) begin
        @(negedge clk);
        cycles++;
      end
      `CHECK(sink.items.size() == 20 && cycles <= 22, $sformatf("20 requests in %0d cycles", cycles))
    end

    $display("port_router: a lone request passes both stages in two cycles");
    sink.items.delete();
    repeat (5) @(negedge clk);
    g_link[0].source.items.push_back(request(0, 50));
    begin
      int cycles;
      cycles = 0;
      while (sink.items.size() == 0 && cycles < 20) begin
        @(negedge clk);
        cycles++;
      end
      // One of the cycles is the source model's own, before it offers the request
      `CHECK(sink.items.size() == 1 && cycles == 3,
             $sformatf("taken by the sink %0d cycles after it is queued", cycles))
    end

    report_result("port_router");
  end

  initial begin
    #1ms;
    $fatal(1, "port_router: time-out");
  end

endmodule
