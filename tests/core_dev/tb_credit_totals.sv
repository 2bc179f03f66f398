// Credit totals development test
`timescale 1ns/1ps

module tb_credit_totals;
  `include "tb_common.svh"

  logic clk = 1'b0;
  logic rst = 1'b1;
  always #5 clk = !clk;

  logic [2:0]       queue_return;
  logic [1:0]       payload_return;
  logic [1:0]       write_return;
  logic [1:0]       write_dropped;
  logic             fence_return;
  logic [8:0]       link_return;
  logic [8:0][11:0] grant_total;

  credit_totals dut (.*);

  task automatic pulse(input logic [5:0] pools, input int cycles);
    {fence_return, write_return, queue_return} = pools;
    repeat (cycles) @(negedge clk);
    {fence_return, write_return, queue_return} = '0;
  endtask

  initial begin
    {fence_return, write_return, queue_return} = '0;
    write_dropped = '0;
    payload_return = '0;
    link_return = '0;
    @(negedge clk);
    pulse(6'b111111, 3);
    rst = 1'b0;

    $display("credit_totals: pool sizes after reset");
    `CHECK(grant_total[0] == 12'd8 && grant_total[1] == 12'd8 && grant_total[2] == 12'd8, "queue pools 8")
    `CHECK(grant_total[5] == 12'd2047 && grant_total[6] == 12'd2047, "write pools 2,047")
    `CHECK(grant_total[8] == 12'd16, "fence pool 16")
    `CHECK(grant_total[3] == '0 && grant_total[4] == '0 && grant_total[7] == '0, "transmit-side pools 0")

    $display("credit_totals: returns add to their own pool");
    pulse(6'b000001, 5);
    pulse(6'b000100, 2);
    pulse(6'b010000, 7);
    pulse(6'b100000, 1);
    `CHECK(grant_total[0] == 12'd13 && grant_total[1] == 12'd8 && grant_total[2] == 12'd10, "queue pools")
    `CHECK(grant_total[5] == 12'd2047 && grant_total[6] == 12'd2054 && grant_total[8] == 12'd17, "other pools")

    $display("credit_totals: totals wrap at 4,096");
    pulse(6'b001000, 4096 - 2047 + 3);
    `CHECK(grant_total[5] == 12'd3, "write pool wrapped")

    $display("credit_totals: a dropped write and a freed entry in one cycle");
    write_dropped = 2'b01;
    pulse(6'b001000, 1);
    write_dropped = '0;
    `CHECK(grant_total[5] == 12'd5, "both write credits returned")

    $display("credit_totals: a header and a payload of one port in one cycle");
    payload_return = 2'b11;
    pulse(6'b000011, 3);
    payload_return = 2'b10;
    pulse(6'b000100, 1);
    payload_return = '0;
    `CHECK(grant_total[0] == 12'd19 && grant_total[1] == 12'd15 && grant_total[2] == 12'd11,
           $sformatf("both returns counted (%0d %0d %0d)", grant_total[0], grant_total[1], grant_total[2]))

    $display("credit_totals: requests dropped at the link return their pools");
    link_return = 9'h1FF;
    pulse(6'b100101, 1);
    link_return = 9'b0_0010_0010;
    pulse(6'b000000, 2);
    link_return = '0;
    `CHECK(grant_total[0] == 12'd21 && grant_total[1] == 12'd18 && grant_total[2] == 12'd13,
           $sformatf("queue pools (%0d %0d %0d)", grant_total[0], grant_total[1], grant_total[2]))
    `CHECK(grant_total[5] == 12'd8 && grant_total[6] == 12'd2055 && grant_total[8] == 12'd19,
           $sformatf("entry and fence pools (%0d %0d %0d)", grant_total[5], grant_total[6], grant_total[8]))
    `CHECK(grant_total[3] == '0 && grant_total[4] == '0 && grant_total[7] == '0, "transmit-side pools still 0")

    report_result("credit_totals");
  end

  initial begin
    #1ms;
    $fatal(1, "credit_totals: time-out");
  end

endmodule
