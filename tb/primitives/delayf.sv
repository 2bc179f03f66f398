// DELAYF behavioural model
module DELAYF #(
  parameter string DEL_MODE = "USER_DEFINED",
  parameter integer DEL_VALUE = 0
) (
  input  logic A,
  input  logic LOADN,
  input  logic MOVE,
  input  logic DIRECTION,
  output logic Z,
  output logic CFLAG
);
  timeunit 1ps;
  timeprecision 1ps;

  localparam int TAP_PS = 25;
  localparam int TAP_LIMIT = 127;
  localparam int INITIAL_TAPS = DEL_MODE == "USER_DEFINED" ? DEL_VALUE : 0;

  int   taps = INITIAL_TAPS;
  int   delay_ps;

  initial begin
    CFLAG = 1'b0;
    if (DEL_MODE != "USER_DEFINED")
      $display("%m: DELAYF mode %s is modelled as DEL_VALUE 0", DEL_MODE);
  end

  // load on LOADN low, step on each rising edge of MOVE (DIRECTION high steps down)
  always @(posedge MOVE or negedge LOADN) begin
    if (!LOADN) begin
      taps = INITIAL_TAPS;
      CFLAG = 1'b0;
    end else if (DIRECTION) begin
      CFLAG = (taps == 0);
      if (taps > 0) taps--;
    end else begin
      CFLAG = (taps == TAP_LIMIT);
      if (taps < TAP_LIMIT) taps++;
    end
  end

  assign delay_ps = taps * TAP_PS;

  transport_delay line (.a(A), .delay_ps(delay_ps), .z(Z));
endmodule
