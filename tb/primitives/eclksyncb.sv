// ECLKSYNCB behavioural model
`ifndef START_BIT
  `define START_BIT 1'b0
`endif
module ECLKSYNCB (
  input  logic ECLKI,
  input  logic STOP,
  output logic ECLKO
);
  timeunit 1ps;
  timeprecision 1ps;

  logic stop_meta = `START_BIT;
  logic stop_sync = `START_BIT;

  // take STOP while the clock is low, so the output never gets a short pulse
  always @(negedge ECLKI) begin
    stop_meta <= STOP;
    stop_sync <= stop_meta;
  end

  assign ECLKO = ECLKI & ~stop_sync;
endmodule
