// Domain reset control
module domain_reset_control (
  input  logic clk,
  input  logic bridge_reset_async,
  input  logic request,
  output logic bridge_reset,
  output logic request_sync,
  output logic domain_reset
);

  // Whole-bridge reset: asserted at once, released on clk
  reset_sync bridge_reset_synchronizer (
    .clk(clk), .async_reset(bridge_reset_async), .sync_reset(bridge_reset)
  );

  sync_bits request_synchronizer (
    .clk(clk), .reset(bridge_reset), .d(request), .q(request_sync)
  );

  // Assert the management request synchronously, one cycle after request_sync,
  // which a receive domain can use as its commit gate
  always_ff @(posedge clk or posedge bridge_reset) begin
    if (bridge_reset) domain_reset <= 1'b1;
    else              domain_reset <= request_sync;
  end

endmodule
