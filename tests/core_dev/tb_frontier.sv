// Frontier development test
`timescale 1ns/1ps

module tb_frontier;
  import bridge_pkg::*;
  `include "tb_common.svh"

  localparam logic LINK = 1'b1;

  logic clk = 1'b0;
  logic rst = 1'b1;
  wire  counter_reset = rst;
  always #5 clk = !clk;

  logic [1:0]       epoch;
  logic             tables_ready = 1'b0;
  logic [1:0]       done_valid;
  logic [1:0]       done_ready;
  logic [1:0][5:0]  done_requester;
  logic [1:0][15:0] done_seq;
  logic             fence_valid;
  logic             fence_ready;
  logic             fence_set;
  logic [4:0]       fence_requester;
  logic [15:0]      fence_seq;
  logic [4:0]       query_requester;
  logic [15:0]      query_seq;
  logic             query_in_window;
  logic             query_set;
  logic             msg_valid;
  logic             msg_ready;
  logic [31:0]      msg_data;
  logic             msg_last;
  logic [1:0]       write_return;
  logic             fence_return;
  logic [31:0]      count_dones, count_stale_dones, count_fences_done, count_frontier_sets;

  frontier #(.LINK(LINK)) dut (.*);

  for (genvar s = 0; s < 2; s++) begin : g_slice
    tb_source #(.W(22)) source (.clk, .valid(done_valid[s]), .ready(done_ready[s]),
                                .payload({done_requester[s], done_seq[s]}));
  end

  tb_source #(.W(22)) fence_source (.clk, .valid(fence_valid), .ready(fence_ready),
                                    .payload({fence_set, fence_requester, fence_seq}));
  tb_sink #(.W(33)) msg_sink (.clk, .valid(msg_valid), .ready(msg_ready), .payload({msg_last, msg_data}));

  // Advance the epoch in the first cycle after each reset, as the bridge core does
  logic reset_seen = 1'b1;

  initial epoch = 2'd2;

  always @(posedge clk) begin
    reset_seen <= rst;
    if (reset_seen && !rst) epoch <= epoch + 2'd1;
  end

  int write_returns [2];
  int fence_returns;

  always @(posedge clk) begin
    for (int i = 0; i < 2; i++) if (write_return[i]) write_returns[i]++;
    if (fence_return) fence_returns++;
  end

  // Completed fences as {seq, frontier}, keyed by requester
  int fence_done_count;

  function automatic logic [31:0] fence_done(input int index);
    return {msg_sink.items[3 * index][31:16], msg_sink.items[3 * index + 1][15:0]};
  endfunction

  task automatic set_frontier(input logic [4:0] requester, input logic [15:0] value);
    fence_source.items.push_back({1'b1, requester, value});
  endtask

  task automatic fence(input logic [4:0] requester, input logic [15:0] seq);
    fence_source.items.push_back({1'b0, requester, seq});
  endtask

  task automatic done(input int slice, input logic [4:0] requester, input logic [15:0] seq);
    if (slice == 0) g_slice[0].source.items.push_back({LINK, requester, seq});
    else            g_slice[1].source.items.push_back({LINK, requester, seq});
  endtask

  task automatic drain_dones();
    `WAIT_UNTIL(g_slice[0].source.items.size() == 0 && g_slice[1].source.items.size() == 0, 100000)
    repeat (80) @(negedge clk);
  endtask

  // Expect one FENCE_DONE with the given sequence and frontier
  task automatic expect_fence_done(input logic [4:0] requester, input logic [15:0] seq,
                                   input logic [15:0] frontier_value, input string what);
    `WAIT_UNTIL(msg_sink.items.size() >= 3 * (fence_done_count + 1), 200)
    if (msg_sink.items.size() >= 3 * (fence_done_count + 1)) begin
      logic [32:0] word0;
      word0 = msg_sink.items[3 * fence_done_count];
      `CHECK(word0[3:0] == MSG_FENCE_DONE && word0[13:8] == {LINK, requester} &&
             fence_done(fence_done_count) == {seq, frontier_value} &&
             msg_sink.items[3 * fence_done_count + 2] == {1'b1, 32'd0},
             $sformatf("%s: got seq %0d frontier %0d", what, fence_done(fence_done_count)[31:16],
                       fence_done(fence_done_count)[15:0]))
      fence_done_count++;
    end else begin
      `CHECK(0, $sformatf("%s: no FENCE_DONE", what))
    end
  endtask

  task automatic check_window(input logic [4:0] requester, input logic [15:0] seq, input logic expected,
                              input string what);
    query_requester = requester;
    query_seq       = seq;
    #1;
    `CHECK((query_in_window && query_set) == expected, what)
  endtask

  int order [$];

  initial begin
    query_requester = '0;
    query_seq       = '0;

    $display("frontier: reset holds the inputs");
    done(0, 5'd1, 16'd1);
    set_frontier(5'd2, 16'd7);
    repeat (4) @(negedge clk);
    `CHECK(done_ready == 2'b00 && fence_ready == 1'b0 && msg_valid == 1'b0, "no handshake in reset")
    g_slice[0].source.items.delete();
    fence_source.items.delete();
    repeat (2) @(negedge clk);
    rst = 1'b0;

    $display("frontier: EPOCH waits for the tables");
    repeat (30) @(negedge clk);
    `CHECK(msg_sink.items.size() == 0, "no EPOCH while the slices clear their tables")
    tables_ready = 1'b1;

    $display("frontier: EPOCH after reset");
    `WAIT_UNTIL(msg_sink.items.size() == 3, 20)
    `CHECK(msg_sink.items.size() == 3 && msg_sink.items[0] == {1'b0, 28'd0, MSG_EPOCH} &&
           msg_sink.items[1] == {1'b0, 30'd0, 2'd3} && msg_sink.items[2] == {1'b1, 32'd0}, "EPOCH message")
    msg_sink.items.delete();

    $display("frontier: fence before the frontier is set");
    fence(5'd3, 16'd50);
    repeat (60) @(negedge clk);
    `CHECK(msg_sink.items.size() == 0, "fence waits while the frontier is unset")
    check_window(5'd3, 16'd100, 1'b0, "unset requester is outside every window");

    $display("frontier: frontier setting and window queries");
    set_frontier(5'd3, 16'd100);
    fence(5'd3, 16'd100);
    expect_fence_done(5'd3, 16'd50, 16'd100, "waiting fence answered after the setting");
    expect_fence_done(5'd3, 16'd100, 16'd100, "fence at the frontier");
    check_window(5'd3, 16'd100, 1'b1, "window starts at the frontier");
    check_window(5'd3, 16'd1123, 1'b1, "window ends 1,023 ahead");
    check_window(5'd3, 16'd99, 1'b0, "sequence behind the frontier is outside");
    check_window(5'd3, 16'd1124, 1'b0, "sequence 1,024 ahead is outside");

    $display("frontier: out-of-order dones advance the frontier");
    done(0, 5'd3, 16'd101);
    done(1, 5'd3, 16'd102);
    fence(5'd3, 16'd101);
    repeat (60) @(negedge clk);
    `CHECK(msg_sink.items.size() == 3 * fence_done_count, "fence waits for the missing sequence")
    done(1, 5'd3, 16'd100);
    expect_fence_done(5'd3, 16'd101, 16'd103, "frontier moves over 100 to 102");

    $display("frontier: a long shuffled run across words and wrap");
    set_frontier(5'd4, 16'd65000);
    for (int base = 0; base < 3000; base += 512) begin
      order.delete();
      for (int i = 0; i < 512; i++) order.push_back(base + i);
      order.shuffle();
      foreach (order[i]) done(i % 2, 5'd4, 16'(65000 + order[i]));
    end
    drain_dones();
    fence(5'd4, 16'(65000 + 3073));
    fence(5'd4, 16'(65000 + 3072));
    expect_fence_done(5'd4, 16'(65000 + 3072), 16'(65000 + 3072), "fence at a wrapped frontier");
    repeat (40) @(negedge clk);
    `CHECK(msg_sink.items.size() == 3 * fence_done_count, "fence one ahead still waits")
    done(0, 5'd4, 16'(65000 + 3072));
    expect_fence_done(5'd4, 16'(65000 + 3073), 16'(65000 + 3073), "last done completes it");

    $display("frontier: stale dones and dones of the other link");
    done(0, 5'd4, 16'd100);
    done(1, 5'd9, 16'd5);
    drain_dones();
    `CHECK(count_stale_dones == 2, $sformatf("stale dones counted (%0d)", count_stale_dones))
    g_slice[1].source.items.push_back({!LINK, 5'd4, 16'(65000 + 3073)});
    repeat (20) @(negedge clk);
    `CHECK(g_slice[1].source.items.size() == 1 && done_ready[1] == 1'b0, "other link's done is left alone")
    g_slice[1].source.items.delete();
    repeat (2) @(negedge clk);

    $display("frontier: a second setting clears the window");
    done(0, 5'd3, 16'd104);
    drain_dones();
    set_frontier(5'd3, 16'd103);
    fence(5'd3, 16'd104);
    repeat (80) @(negedge clk);
    `CHECK(msg_sink.items.size() == 3 * fence_done_count, "old bit for 104 is gone after the setting")
    done(1, 5'd3, 16'd103);
    expect_fence_done(5'd3, 16'd104, 16'd104, "frontier from the new setting");

    $display("frontier: sixteen pending fences under a stalled output");
    msg_sink.stall_percent = 70;
    set_frontier(5'd7, 16'd0);
    for (int i = 0; i < 17; i++) fence(5'd7, 16'(i + 1));
    repeat (100) @(negedge clk);
    `CHECK(fence_source.items.size() == 1, "the seventeenth fence waits for a free place")
    for (int i = 0; i < 17; i++) done(i % 2, 5'd7, 16'(i));
    `WAIT_UNTIL(msg_sink.items.size() == 3 * (fence_done_count + 17), 3000)
    begin
      int seen [int];
      int errors;
      errors = 0;
      for (int i = 0; i < 17; i++) begin
        logic [31:0] pair;
        pair = fence_done(fence_done_count + i);
        if (pair[15:0] > 16'd17 || pair[31:16] > pair[15:0]) errors++;
        seen[int'(pair[31:16])] = 1;
      end
      `CHECK(msg_sink.items.size() == 3 * (fence_done_count + 17) && errors == 0 && seen.num() == 17,
             "all seventeen fences answered once")
      fence_done_count += 17;
    end
    msg_sink.stall_percent = 0;

    repeat (20) @(negedge clk);
    `CHECK(write_returns[0] + write_returns[1] == int'(count_dones + count_stale_dones),
           "one write credit for every done taken")
    `CHECK(count_dones == 3 + 3073 + 1 + 1 + 17, $sformatf("done counter %0d", count_dones))
    `CHECK(fence_returns == fence_done_count && count_fences_done == 32'(fence_done_count),
           "one fence credit for every FENCE_DONE")
    `CHECK(count_frontier_sets == 4, "frontier setting counter")

    $display("frontier: reset in mid-traffic sends EPOCH again");
    for (int i = 0; i < 20; i++) done(0, 5'd7, 16'(17 + i));
    repeat (7) @(negedge clk);
    rst = 1'b1;
    repeat (3) @(negedge clk);
    g_slice[0].source.items.delete();
    msg_sink.items.delete();
    rst = 1'b0;
    `WAIT_UNTIL(msg_sink.items.size() == 3, 20)
    `CHECK(msg_sink.items.size() == 3 && msg_sink.items[1] == {1'b0, 32'd0}, "EPOCH with the new epoch")
    check_window(5'd7, 16'd20, 1'b0, "frontiers are unset after reset");

    report_result("frontier");
  end

  initial begin
    #5ms;
    $fatal(1, "frontier: time-out");
  end

endmodule
