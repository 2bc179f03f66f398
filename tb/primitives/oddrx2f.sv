// ODDRX2F behavioural model
`ifndef START_BIT
  `define START_BIT 1'b0
`endif
module ODDRX2F #(
  parameter string GSR = "ENABLED"
) (
  input  logic SCLK,
  input  logic ECLK,
  input  logic RST,
  input  logic D3,
  input  logic D2,
  input  logic D1,
  input  logic D0,
  output logic Q
);
  timeunit 1ps;
  timeprecision 1ps;

  logic [3:0] word = {4{`START_BIT}};
  int   position = 0;

  initial Q = `START_BIT;

  // Shift one bit out on every ECLK edge, D0 first. The next word is taken on the falling
  // edge of ECLK in the second half of the SCLK period, where SCLK and D are stable, and its
  // D0 leaves on the ECLK edge that coincides with the next rising edge of SCLK.
  always @(posedge ECLK or negedge ECLK) begin
    if (RST) begin
      Q = 1'b0;
      word = '0;
      position = 0;
    end else begin
      Q = word[position];
      position = (position + 1) % 4;
      if (!ECLK && !SCLK) begin
        word = {D3, D2, D1, D0};
        position = 0;
      end
    end
  end
endmodule
