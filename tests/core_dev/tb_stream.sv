// Stream source and sink for the core testbenches
`timescale 1ns/1ps

// Drives queued items, holding valid until each is taken
module tb_source #(
  parameter int W = 33
) (
  input  logic         clk,
  output logic         valid,
  input  logic         ready,
  output logic [W-1:0] payload
);

  logic [W-1:0] items [$];
  int           gap_percent = 0;
  int           taken = 0;
  logic         took = 1'b0;

  initial begin
    valid   = 1'b0;
    payload = '0;
    forever begin
      @(negedge clk);
      if (took) begin
        void'(items.pop_front());
        taken++;
      end
      if (!valid || took || items.size() == 0) valid = items.size() > 0 && $urandom_range(99) >= gap_percent;
      if (valid) payload = items[0];
      #1 took = valid && ready;
    end
  end

endmodule

// Collects taken items, with random stalls
module tb_sink #(
  parameter int W = 33
) (
  input  logic         clk,
  input  logic         valid,
  output logic         ready,
  input  logic [W-1:0] payload
);

  logic [W-1:0] items [$];
  int           stall_percent = 0;

  initial begin
    ready = 1'b0;
    forever begin
      @(negedge clk);
      ready = $urandom_range(99) >= stall_percent;
      #1 if (valid && ready) items.push_back(payload);
    end
  end

endmodule
