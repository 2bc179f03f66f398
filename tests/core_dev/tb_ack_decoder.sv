// Acknowledgment decoder development test
`timescale 1ns/1ps

module tb_ack_decoder;
  import bridge_pkg::*;
  `include "tb_common.svh"

  logic clk = 1'b0;
  logic rst = 1'b1;
  always #5 clk = !clk;

  logic        rxq_valid;
  logic        rxq_ready;
  logic [31:0] rxq_data;
  logic        rxq_last;
  logic        ack_valid;
  logic        ack_ready;
  logic [21:0] ack_tag;
  logic [31:0] count_acks, count_dropped;

  ack_decoder dut (.*);

  tb_source #(.W(33)) source (.clk, .valid(rxq_valid), .ready(rxq_ready), .payload({rxq_last, rxq_data}));
  tb_sink #(.W(22)) sink (.clk, .valid(ack_valid), .ready(ack_ready), .payload(ack_tag));

  logic [21:0] expected [$];

  task automatic send(input word_queue_t words);
    foreach (words[i]) source.items.push_back(words[i]);
  endtask

  task automatic send_ack(input logic [21:0] tag);
    expected.push_back(tag);
    send(make_message(MSG_WRITE_ACK, 6'($urandom), 16'($urandom), {8'($urandom), 32'($urandom)}, tag, 0, '0));
  endtask

  initial begin
    $display("ack_decoder: reset holds the queue");
    send_ack(22'h2ABCDE);
    repeat (4) @(negedge clk);
    `CHECK(rxq_ready == 1'b0 && source.items.size() == 3, "nothing popped in reset")
    rst = 1'b0;

    $display("ack_decoder: tags of good acknowledgments");
    send_ack(22'h000001);
    send_ack(22'h3FFFFF);
    `WAIT_UNTIL(sink.items.size() == 3, 50)
    `CHECK(sink.items.size() == 3 && sink.items[0] == expected[0] && sink.items[1] == expected[1] &&
           sink.items[2] == expected[2], "three tags in order")

    $display("ack_decoder: wrong type and malformed frames are dropped");
    send(make_message(MSG_READ_RESP, 6'd1, 16'd2, 40'd3, 22'h111111, 16, 16'h5555));
    send(make_message(MSG_FLUSH_DONE, 6'd1, 16'd2, 40'd3, 22'h111112, 0, '0));
    send(reshape(make_message(MSG_WRITE_ACK, 6'd1, 16'd2, 40'd3, 22'h111113, 0, '0), 2));
    send(reshape(make_message(MSG_WRITE_ACK, 6'd1, 16'd2, 40'd3, 22'h111114, 0, '0), 4));
    send(reshape(make_message(MSG_WRITE_ACK, 6'd1, 16'd2, 40'd3, 22'h111115, 0, '0), 1));
    send_ack(22'h155555);
    `WAIT_UNTIL(sink.items.size() == 4, 100)
    repeat (5) @(negedge clk);
    `CHECK(sink.items.size() == 4 && sink.items[3] == 22'h155555, "good acknowledgment after bad frames")
    `CHECK(count_dropped == 5, $sformatf("five frames dropped (%0d)", count_dropped))

    $display("ack_decoder: stalls on both sides");
    sink.stall_percent = 60;
    source.gap_percent = 30;
    for (int i = 0; i < 100; i++) send_ack(22'($urandom));
    `WAIT_UNTIL(sink.items.size() == 104, 3000)
    begin
      int errors;
      errors = 0;
      foreach (expected[i]) if (i >= sink.items.size() || sink.items[i] != expected[i]) errors++;
      `CHECK(errors == 0 && sink.items.size() == 104, "104 tags in order")
    end
    repeat (3) @(negedge clk);
    `CHECK(count_acks == 104, "acknowledgment counter")

    report_result("ack_decoder");
  end

  initial begin
    #1ms;
    $fatal(1, "ack_decoder: time-out");
  end

endmodule
