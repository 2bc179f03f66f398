// IDDRX2F behavioural model
`ifndef START_BIT
  `define START_BIT 1'b0
`endif
module IDDRX2F #(
  parameter string GSR = "ENABLED"
) (
  input  logic D,
  input  logic SCLK,
  input  logic ECLK,
  input  logic RST,
  input  logic ALIGNWD,
  output logic Q3,
  output logic Q2,
  output logic Q1,
  output logic Q0
);
  timeunit 1ps;
  timeprecision 1ps;

  logic [7:0] history = {8{`START_BIT}};
  int   slip = 0;
  logic align_previous = 1'b0;

  initial {Q3, Q2, Q1, Q0} = {4{`START_BIT}};

  // Sample on both edges of ECLK. The word is handed over on the falling edge of ECLK in the
  // second half of the SCLK period, where SCLK is stable, so the result does not depend on the
  // order of events at the shared rising edges. Q0 holds the earliest bit.
  always @(posedge ECLK or negedge ECLK) begin
    history = {history[6:0], D};
    if (!ECLK && !SCLK) begin
      if (RST) {Q3, Q2, Q1, Q0} <= 4'b0;
      else {Q3, Q2, Q1, Q0} <= {history[slip], history[slip + 1], history[slip + 2], history[slip + 3]};
    end
  end

  // slip the word boundary by one bit on each rising edge of ALIGNWD
  always @(posedge SCLK) begin
    align_previous <= ALIGNWD;
    if (ALIGNWD && !align_previous) slip <= (slip + 1) % 4;
  end
endmodule
