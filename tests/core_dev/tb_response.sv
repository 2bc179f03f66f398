// Response demultiplexers and routers development test
`timescale 1ns/1ps

module tb_response;
  import bridge_pkg::*;
  `include "tb_common.svh"

  logic clk = 1'b0;
  logic rst = 1'b1;
  always #5 clk = !clk;

  // Fabric response queues into the demultiplexers
  logic [1:0]       rxq_valid;
  logic [1:0]       rxq_ready;
  logic [1:0][31:0] rxq_data;
  logic [1:0]       rxq_last;

  // Demultiplexer f, output n
  logic [1:0][1:0]       split_valid;
  logic [1:0][1:0]       split_ready;
  logic [1:0][1:0][31:0] split_data;
  logic [1:0][1:0]       split_last;
  logic [1:0][31:0]      split_count_link0, split_count_link1, split_count_dropped;

  // Frontier messages and router outputs, one per requester link
  logic [1:0]       frontier_valid;
  logic [1:0]       frontier_ready;
  logic [1:0][31:0] frontier_data;
  logic [1:0]       frontier_last;
  logic [1:0]       txq_valid;
  logic [1:0]       txq_ready;
  logic [1:0][31:0] txq_data;
  logic [1:0]       txq_last;
  logic [1:0][31:0] count_fabric0, count_fabric1, count_frontier;

  for (genvar f = 0; f < 2; f++) begin : g_fabric
    tb_source #(.W(33)) source (.clk, .valid(rxq_valid[f]), .ready(rxq_ready[f]),
                                .payload({rxq_last[f], rxq_data[f]}));

    response_split split (
      .clk, .rst,
      .rxq_valid (rxq_valid[f]),
      .rxq_ready (rxq_ready[f]),
      .rxq_data  (rxq_data[f]),
      .rxq_last  (rxq_last[f]),
      .out_valid (split_valid[f]),
      .out_ready (split_ready[f]),
      .out_data  (split_data[f]),
      .out_last  (split_last[f]),
      .count_link0   (split_count_link0[f]),
      .count_link1   (split_count_link1[f]),
      .count_dropped (split_count_dropped[f])
    );
  end

  for (genvar n = 0; n < 2; n++) begin : g_link
    tb_source #(.W(33)) frontier_source (.clk, .valid(frontier_valid[n]), .ready(frontier_ready[n]),
                                         .payload({frontier_last[n], frontier_data[n]}));

    response_router router (
      .clk, .rst,
      .src_valid ({frontier_valid[n], split_valid[1][n], split_valid[0][n]}),
      .src_ready ({frontier_ready[n], split_ready[1][n], split_ready[0][n]}),
      .src_data  ({frontier_data[n], split_data[1][n], split_data[0][n]}),
      .src_last  ({frontier_last[n], split_last[1][n], split_last[0][n]}),
      .txq_valid (txq_valid[n]),
      .txq_ready (txq_ready[n]),
      .txq_data  (txq_data[n]),
      .txq_last  (txq_last[n]),
      .count_fabric0  (count_fabric0[n]),
      .count_fabric1  (count_fabric1[n]),
      .count_frontier (count_frontier[n])
    );

    tb_sink #(.W(33)) sink (.clk, .valid(txq_valid[n]), .ready(txq_ready[n]), .payload({txq_last[n], txq_data[n]}));
  end

  // Expected words of each requester link from each source, in order, indexed by 3 * link + source.
  // Whole queues are appended because Verilator loses pushes into an indexed array of queues.
  word_t       expected [6][$];
  int          message_number;

  task automatic send_fabric(input int fabric, input logic [3:0] msg_type, input logic [5:0] requester);
    word_queue_t words;
    words = make_message(msg_type, requester, 16'(message_number), {8'(fabric), 32'(message_number)}, '0,
                         msg_type == MSG_READ_RESP ? 16 : 0, 16'(message_number));
    message_number++;
    foreach (words[i]) begin
      if (fabric == 0) g_fabric[0].source.items.push_back(words[i]);
      else             g_fabric[1].source.items.push_back(words[i]);
    end
    if (msg_type == MSG_READ_RESP || msg_type == MSG_FLUSH_DONE)
      expected[3 * int'(requester[5]) + fabric] = {expected[3 * int'(requester[5]) + fabric], words};
  endtask

  task automatic send_frontier(input int link, input logic [3:0] msg_type);
    word_queue_t words;
    words = make_message(msg_type, {1'(link), 5'd3}, 16'(message_number), 40'(message_number), '0, 0, '0);
    message_number++;
    foreach (words[i]) begin
      if (link == 0) g_link[0].frontier_source.items.push_back(words[i]);
      else           g_link[1].frontier_source.items.push_back(words[i]);
    end
    expected[3 * link + 2] = {expected[3 * link + 2], words};
  endtask

  // Split a link's output into whole messages and match each against the next one of its source
  task automatic check_link(input int link, input string what);
    word_queue_t received;
    int          head [3];
    int          position;
    int          errors;
    int          messages;
    head     = '{0, 0, 0};
    position = 0;
    errors   = 0;
    messages = 0;
    received = link == 0 ? g_link[0].sink.items : g_link[1].sink.items;
    while (position < received.size()) begin
      int source;
      int length;
      length = received[position][3:0] == MSG_READ_RESP ? 19 : 3;
      source = received[position][3:0] == MSG_FENCE_DONE ? 2 : int'(received[position + 2][7:0]);
      if (source > 2 || head[source] + length > expected[3 * link + source].size() ||
          position + length > received.size()) begin
        errors++;
        break;
      end
      for (int w = 0; w < length; w++)
        if (received[position + w] != expected[3 * link + source][head[source] + w]) errors++;
      head[source] += length;
      position += length;
      messages++;
    end
    for (int k = 0; k < 3; k++) begin
      if (head[k] != expected[3 * link + k].size()) errors++;
      expected[3 * link + k] = {};
    end
    `CHECK(errors == 0, $sformatf("%s: %0d whole messages, %0d errors", what, messages, errors))
    if (link == 0) g_link[0].sink.items.delete();
    else           g_link[1].sink.items.delete();
  endtask

  initial begin
    $display("response: reset holds every input");
    send_fabric(0, MSG_FLUSH_DONE, 6'd1);
    repeat (4) @(negedge clk);
    `CHECK(rxq_ready == 2'b00 && frontier_ready == 2'b00, "no queue ready in reset")
    rst = 1'b0;

    $display("response: mixed traffic to both links");
    for (int i = 0; i < 60; i++) begin
      send_fabric(i % 2, i % 3 == 0 ? MSG_FLUSH_DONE : MSG_READ_RESP, 6'($urandom));
      if (i % 7 == 0) send_frontier(i % 2, MSG_FENCE_DONE);
    end
    send_fabric(0, MSG_WRITE_ACK, 6'd0);
    send_fabric(1, MSG_READ, 6'd40);
    send_fabric(1, MSG_FLUSH_DONE, 6'd40);
    g_link[0].sink.stall_percent = 40;
    g_link[1].sink.stall_percent = 20;
    g_fabric[0].source.gap_percent = 20;
    `WAIT_UNTIL(g_fabric[0].source.items.size() == 0 && g_fabric[1].source.items.size() == 0 &&
                g_link[0].frontier_source.items.size() == 0 && g_link[1].frontier_source.items.size() == 0,
                5000)
    repeat (100) @(negedge clk);
    check_link(0, "link 0");
    check_link(1, "link 1");
    `CHECK(split_count_dropped[0] == 1 && split_count_dropped[1] == 1, "other types dropped")

    $display("response: a stalled link does not hold up the other");
    g_link[0].sink.stall_percent = 0;
    g_link[1].sink.stall_percent = 100;
    g_fabric[0].source.gap_percent = 0;
    send_fabric(0, MSG_READ_RESP, 6'd40);
    for (int i = 0; i < 4; i++) send_fabric(0, MSG_FLUSH_DONE, 6'd41);
    for (int i = 0; i < 30; i++) send_fabric(0, i % 2 == 0 ? MSG_READ_RESP : MSG_FLUSH_DONE, 6'd2);
    `WAIT_UNTIL(g_fabric[0].source.items.size() == 0, 2000)
    repeat (30) @(negedge clk);
    `CHECK(g_fabric[0].source.items.size() == 0, "fabric queue drained while link 1 is stalled")
    check_link(0, "link 0 while link 1 stalls");
    `CHECK(g_link[1].sink.items.size() == 0, "link 1 still stalled")
    g_link[1].sink.stall_percent = 0;
    repeat (100) @(negedge clk);
    check_link(1, "link 1 after the stall");

    repeat (3) @(negedge clk);
    `CHECK(count_frontier[0] + count_frontier[1] == 9, "frontier message counters")
    `CHECK(split_count_link0[0] + split_count_link0[1] + split_count_link1[0] + split_count_link1[1] ==
           count_fabric0[0] + count_fabric0[1] + count_fabric1[0] + count_fabric1[1],
           "every steered message routed")

    report_result("response");
  end

  initial begin
    #2ms;
    $fatal(1, "response: time-out");
  end

endmodule
