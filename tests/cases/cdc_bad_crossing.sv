// Clock-crossing check test design
module cdc_bad_crossing (
  input  logic       clock_a,
  input  logic       clock_b,
  input  logic       reset,
  input  logic [3:0] value,
  input  logic [3:0] read_address,
  output logic [3:0] level_out,
  output logic [3:0] count_out,
  output logic       parity_out,
  output logic [3:0] memory_out
);

  logic reset_a, reset_b;

  reset_sync reset_a_sync (.clk(clock_a), .async_reset(reset), .sync_reset(reset_a));
  reset_sync reset_b_sync (.clk(clock_b), .async_reset(reset), .sync_reset(reset_b));

  // Source registers and a small memory in clock_a
  logic [3:0] count, sampled;
  logic [3:0] memory [16];

  always_ff @(posedge clock_a or posedge reset_a) begin
    if (reset_a) begin
      count   <= '0;
      sampled <= '0;
    end else begin
      count   <= count + 1'b1;
      sampled <= value;
    end
  end

  always_ff @(posedge clock_a) begin
    memory[count] <= sampled;
  end

  // Listed: levels through a two-stage synchronizer
  sync_bits #(.WIDTH(4)) level_synchronizer (
    .clk(clock_b), .reset(reset_b), .d(sampled), .q(level_out)
  );

  // Planted fault: a binary count taken straight into clock_b
  always_ff @(posedge clock_b or posedge reset_b) begin
    if (reset_b) count_out <= '0;
    else         count_out <= count;
  end

  // Planted fault: logic in front of a listed synchronizer
  sync_bits parity_synchronizer (
    .clk(clock_b), .reset(reset_b), .d(^count), .q(parity_out)
  );

  // Listed: memory written in clock_a and read in clock_b
  always_ff @(posedge clock_b) begin
    memory_out <= memory[read_address];
  end

endmodule
