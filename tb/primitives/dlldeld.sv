// DLLDELD behavioural model
module DLLDELD (
  input  logic A,
  input  logic DDRDEL,
  input  logic LOADN,
  input  logic MOVE,
  input  logic DIRECTION,
  output logic Z,
  output logic CFLAG
);
  timeunit 1ps;
  timeprecision 1ps;

  localparam int STEP_PS = 25;
  localparam int STEP_LIMIT = 31;

  real period_ps = 0.0;
  real last_rise = -1.0;
  int  rises = 0;
  int  adjust = 0;
  int  delay_ps;

  initial CFLAG = 1'b0;

  // Track the input period and ignore outliers, so a paused clock does not disturb the shift.
  always @(posedge A) begin
    real period;
    if (last_rise >= 0.0) begin
      period = $realtime - last_rise;
      rises++;
      if (rises <= 4) period_ps = rises == 1 ? period : (period_ps * real'(rises - 1) + period) / real'(rises);
      else if (period > 0.9 * period_ps && period < 1.1 * period_ps)
        period_ps = (7.0 * period_ps + period) / 8.0;
    end
    last_rise = $realtime;
  end

  // step the shift on each rising edge of MOVE
  always @(posedge MOVE or negedge LOADN) begin
    if (!LOADN) begin
      adjust = 0;
      CFLAG = 1'b0;
    end else begin
      if (DIRECTION) adjust = adjust - 1;
      else adjust = adjust + 1;
      CFLAG = (adjust >= STEP_LIMIT || adjust <= -STEP_LIMIT);
      if (adjust > STEP_LIMIT) adjust = STEP_LIMIT;
      if (adjust < -STEP_LIMIT) adjust = -STEP_LIMIT;
    end
  end

  always_comb begin
    if (DDRDEL && rises >= 4) delay_ps = int'(period_ps / 4.0) + adjust * STEP_PS;
    else delay_ps = 0;
    if (delay_ps < 0) delay_ps = 0;
  end

  transport_delay line (.a(A), .delay_ps(delay_ps), .z(Z));
endmodule
