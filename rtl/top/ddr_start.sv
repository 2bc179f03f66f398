// Edge clock start-up sequence
module ddr_start (
  input  logic clk,
  input  logic reset,
  output logic eclk_stop,
  output logic ddr_reset,
  output logic ready
);

  logic [5:0] count;

  // Stop the edge clocks, release the dividers and DDR cells while they are
  // stopped, then restart them. Every gearbox then starts on the same edge.
  always_ff @(posedge clk or posedge reset) begin
    if (reset) begin
      count     <= '0;
      eclk_stop <= 1'b1;
      ddr_reset <= 1'b1;
      ready     <= 1'b0;
    end else begin
      if (!ready) count <= count + 1'b1;
      if (count == 6'd16) ddr_reset <= 1'b0;
      if (count == 6'd32) eclk_stop <= 1'b0;
      if (count == 6'd48) ready     <= 1'b1;
    end
  end

endmodule
