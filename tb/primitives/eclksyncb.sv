// ECLKSYNCB behavioural model
module ECLKSYNCB (
  input  logic ECLKI,
  input  logic STOP,
  output logic ECLKO
);
  timeunit 1ps;
  timeprecision 1ps;

  logic stop_meta = 1'b0;
  logic stop_sync = 1'b0;

  // take STOP while the clock is low, so the output never gets a short pulse
  always @(negedge ECLKI) begin
    stop_meta <= STOP;
    stop_sync <= stop_meta;
  end

  assign ECLKO = ECLKI & ~stop_sync;
endmodule
