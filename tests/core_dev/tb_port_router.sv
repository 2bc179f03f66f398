// Port router development test
`timescale 1ns/1ps

module tb_port_router;
  import bridge_pkg::*;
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

  // Writes unless a kind is given, so the pacer stays out of the arbitration checks
  function automatic logic [69:0] request(input int link, input int index, input logic [1:0] kind = KIND_WRITE);
    return {kind, link == 1 ? 6'd32 + 6'(index % 32) : 6'(index % 32), 16'(index),
            40'(index * 977 + link), 6'(index % 64)};
  endfunction

  // Record the cycle and link of every request the slice takes
  int cycle;
  int taken_cycle [$];
  int taken_link  [$];

  int stall_cycles;

  always @(posedge clk) begin
    cycle++;
    if (!rst && req_valid && !req_ready) stall_cycles++;
    if (req_valid && req_ready) begin
      taken_cycle.push_back(cycle);
      taken_link.push_back(req_requester[5] ? 1 : 0);
    end
  end

  task automatic clear_record();
    sink.items.delete();
    taken_cycle.delete();
    taken_link.delete();
  endtask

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
  task automatic check_order(input int count0, input int count1, input string what);
    int next [2];
    int errors;
    next = '{0, 0};
    errors = 0;
    foreach (sink.items[i]) begin
      int link;
      link = sink.items[i][67] ? 1 : 0;
      if (sink.items[i][67:0] != request(link, next[link])[67:0]) errors++;
      next[link]++;
    end
    `CHECK(errors == 0 && next[0] == count0 && next[1] == count1, what)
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
    check_order(40, 40, "order of each link kept");
    `CHECK(count_link0 == 40 && count_link1 == 40, "per-link counters")

    $display("port_router: random gaps and stalls, reads paced");
    sink.items.delete();
    sink.stall_percent = 50;
    g_link[0].source.gap_percent = 30;
    g_link[1].source.gap_percent = 70;
    for (int i = 0; i < 200; i++) begin
      g_link[0].source.items.push_back(request(0, i, i % 10 == 3 ? KIND_READ : i % 10 == 7 ? KIND_FLUSH : KIND_WRITE));
      g_link[1].source.items.push_back(request(1, i, i % 20 == 5 ? KIND_READ : KIND_WRITE));
    end
    `WAIT_UNTIL(sink.items.size() == 400, 5000)
    check_order(200, 200, "order kept under stalls");
    repeat (2) @(negedge clk);
    `CHECK(count_stall_cycles > 0 && count_stall_cycles == 32'(stall_cycles),
           $sformatf("stall cycles counted (%0d, %0d seen)", count_stall_cycles, stall_cycles))
    `CHECK(ready_changes == 0,
           $sformatf("input readies change only on the clock (%0d changes inside a cycle)", ready_changes))

    $display("port_router: a stalled slice fills the router and stops both inputs");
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
      `CHECK(sink.items.size() == 0 && req_valid && in_ready == 2'b00 && taken_now == 6,
             $sformatf("six requests held, both inputs stopped (%0d taken)", taken_now))
    end
    sink.stall_percent = 0;
    `WAIT_UNTIL(sink.items.size() == 8, 100)
    check_order(4, 4, "order kept after the stall");

    $display("port_router: one input alone runs at full rate");
    sink.items.delete();
    sink.stall_percent = 0;
    g_link[1].source.gap_percent = 0;
    for (int i = 0; i < 20; i++) g_link[1].source.items.push_back(request(1, i));
    begin
      int cycles;
      int wrong;
      cycles = 0;
      while (sink.items.size() < 20 && cycles < 100) begin
        @(negedge clk);
        cycles++;
      end
      wrong = 0;
      foreach (sink.items[i]) if (sink.items[i][67:0] != request(1, i)[67:0]) wrong++;
      `CHECK(sink.items.size() == 20 && wrong == 0 && cycles <= 22,
             $sformatf("20 requests in %0d cycles, %0d wrong", cycles, wrong))
    end

    $display("port_router: a lone request passes in two cycles");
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

    $display("port_router: reads of one link pass two at once, then one every 29 cycles");
    repeat (80) @(negedge clk);
    clear_record();
    for (int i = 0; i < 8; i++) g_link[0].source.items.push_back(request(0, i, i % 2 == 0 ? KIND_READ : KIND_FLUSH));
    `WAIT_UNTIL(sink.items.size() == 8, 400)
    begin
      int wrong;
      wrong = 0;
      for (int i = 2; i < 8; i++) if (taken_cycle[i] - taken_cycle[i == 2 ? 0 : i - 1] != 29) wrong++;
      `CHECK(sink.items.size() == 8 && taken_cycle[1] - taken_cycle[0] == 1 && wrong == 0,
             $sformatf("burst of two, then a token every 29 cycles (%0d, %0d, %0d, %0d cycles apart)",
                       taken_cycle[1] - taken_cycle[0], taken_cycle[2] - taken_cycle[1],
                       taken_cycle[3] - taken_cycle[2], taken_cycle[7] - taken_cycle[6]))
    end
    check_order(8, 0, "paced reads keep their order");

    $display("port_router: tokens stop at two");
    repeat (200) @(negedge clk);
    clear_record();
    for (int i = 0; i < 3; i++) g_link[0].source.items.push_back(request(0, i, KIND_READ));
    `WAIT_UNTIL(sink.items.size() == 3, 100)
    `CHECK(sink.items.size() == 3 && taken_cycle[1] - taken_cycle[0] == 1 && taken_cycle[2] - taken_cycle[0] == 29,
           $sformatf("after a long idle time only two pass at once (%0d, %0d)", taken_cycle[1] - taken_cycle[0],
                     taken_cycle[2] - taken_cycle[1]))

    $display("port_router: a waiting read lets the other link and writes pass");
    repeat (80) @(negedge clk);
    clear_record();
    for (int i = 0; i < 4; i++) g_link[0].source.items.push_back(request(0, i, KIND_READ));
    for (int i = 0; i < 4; i++) g_link[0].source.items.push_back(request(0, 4 + i));
    repeat (4) @(negedge clk);
    for (int i = 0; i < 10; i++) g_link[1].source.items.push_back(request(1, i, i < 2 ? KIND_READ : KIND_WRITE));
    `WAIT_UNTIL(sink.items.size() == 12, 40)
    begin
      int link1;
      link1 = 0;
      foreach (taken_link[i]) link1 += taken_link[i];
      `CHECK(sink.items.size() == 12 && link1 == 10, $sformatf("link 1 taken while link 0 waits (%0d of 10)", link1))
    end
    `WAIT_UNTIL(sink.items.size() == 18, 200)
    `CHECK(sink.items.size() == 18 && taken_cycle[17] - taken_cycle[0] > 58 && taken_cycle[17] - taken_cycle[0] < 66,
           $sformatf("writes behind the last read wait for its token (%0d cycles)", taken_cycle[17] - taken_cycle[0]))
    check_order(8, 10, "both links keep their order around a paced read");
    clear_record();
    repeat (80) @(negedge clk);
    for (int i = 0; i < 14; i++) g_link[0].source.items.push_back(request(0, i, i < 2 ? KIND_READ : KIND_WRITE));
    `WAIT_UNTIL(sink.items.size() == 14, 30)
    `CHECK(sink.items.size() == 14 && taken_cycle[13] - taken_cycle[0] == 13,
           "writes pass at full rate while the link has no token")
    check_order(14, 0, "writes after the paced reads in order");

    repeat (2) @(negedge clk);
    `CHECK(count_link0 == 32'(g_link[0].source.taken) && count_link1 == 32'(g_link[1].source.taken),
           $sformatf("per-link counters at the end (%0d %0d)", count_link0, count_link1))

    report_result("port_router");
  end

  initial begin
    #1ms;
    $fatal(1, "port_router: time-out");
  end

endmodule
