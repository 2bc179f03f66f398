// DDRDLLA behavioural model
module DDRDLLA #(
  parameter string FORCE_MAX_DELAY = "NO",
  parameter string GSR = "ENABLED"
) (
  input  logic CLK,
  input  logic RST,
  input  logic UDDCNTLN,
  input  logic FREEZE,
  output logic DDRDEL,
  output logic LOCK,
  output logic DCNTL7,
  output logic DCNTL6,
  output logic DCNTL5,
  output logic DCNTL4,
  output logic DCNTL3,
  output logic DCNTL2,
  output logic DCNTL1,
  output logic DCNTL0
);
  timeunit 1ps;
  timeprecision 1ps;

  string instance_name;
  initial instance_name = $sformatf("%m");

  localparam int TAP_PS = 25;
  localparam int LOCK_CYCLES = 64;

  logic [7:0] code = 8'd0;
  real period_ps = 0.0;

  assign {DCNTL7, DCNTL6, DCNTL5, DCNTL4, DCNTL3, DCNTL2, DCNTL1, DCNTL0} = code;

  // The code is the quarter period in delay cells. DDRDEL marks a valid code; each DLLDELD
  // measures its own input against it, which is the same figure within the clocks' tolerance.
  assign DDRDEL = LOCK;

  initial begin : lock_control
    LOCK = 1'b0;
    forever begin
      real start;
      int quarter;
      wait (!RST);
      @(posedge CLK);
      start = $realtime;
      repeat (16) @(posedge CLK);
      if (RST) continue;
      period_ps = ($realtime - start) / 16.0;
      quarter = int'(period_ps / 4.0 / real'(TAP_PS));
      if (!FREEZE && !UDDCNTLN) code = 8'(quarter > 255 ? 255 : quarter);
      else if (code == 0) code = 8'(quarter > 255 ? 255 : quarter);
      repeat (LOCK_CYCLES - 16) @(posedge CLK);
      if (RST) continue;
      LOCK = 1'b1;
      $display("[%0t] %s: DLL locked, period %0.1f ps, code %0d", $time, instance_name, period_ps, code);
      wait (RST);
      LOCK = 1'b0;
    end
  end
endmodule
