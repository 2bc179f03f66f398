// CLKDIVF behavioural model
`ifndef START_BIT
  `define START_BIT 1'b0
`endif
module CLKDIVF #(
  parameter string GSR = "DISABLED",
  parameter string DIV = "2.0"
) (
  input  logic CLKI,
  input  logic RST,
  input  logic ALIGNWD,
  output logic CDIVX
);
  timeunit 1ps;
  timeprecision 1ps;

  logic slip_request = 1'b0;
  logic align_previous = 1'b0;

  initial begin
    CDIVX = `START_BIT;
    if (DIV != "2.0") $error("%m: CLKDIVF DIV %s is not modelled, only 2.0", DIV);
  end

  always @(posedge CLKI or posedge RST) begin
    if (RST) begin
      CDIVX <= 1'b0;
    end else if (slip_request) begin
      slip_request <= 1'b0;
    end else begin
      CDIVX <= ~CDIVX;
    end
  end

  // slip the divided clock by one input cycle on each rising edge of ALIGNWD
  always @(negedge CLKI) begin
    align_previous <= ALIGNWD;
    if (ALIGNWD && !align_previous) slip_request <= 1'b1;
  end
endmodule
