// ODDRX1F behavioural model
`ifndef START_BIT
  `define START_BIT 1'b0
`endif
// D0 leaves while SCLK is high and D1 while it is low, both taken at the rising edge.
module ODDRX1F #(
  parameter string GSR = "ENABLED"
) (
  input  logic SCLK,
  input  logic RST,
  input  logic D0,
  input  logic D1,
  output logic Q
);
  logic first = `START_BIT;
  logic second = `START_BIT;

  always_ff @(posedge SCLK or posedge RST)
    if (RST) begin
      first <= 1'b0;
      second <= 1'b0;
    end else begin
      first <= D0;
      second <= D1;
    end

  assign Q = SCLK ? first : second;
endmodule
