// Register crossing, receiving side
module config_receiver #(
  parameter int               WIDTH       = 8,
  parameter logic [WIDTH-1:0] RESET_VALUE = '0
) (
  input  logic             clk,
  input  logic             reset,
  input  logic             hold,
  input  logic             request,
  input  logic [WIDTH-1:0] data,
  output logic             acknowledge,
  output logic             in_reset,
  output logic [WIDTH-1:0] value,
  output logic             update
);

  logic request_sync;

  sync_bits request_synchronizer (
    .clk(clk), .reset(reset), .d(request), .q(request_sync)
  );

  // Take the held word once the request toggle has settled. While hold is
  // asserted the sender keeps waiting, so a write to a domain in reset lands
  // in the first cycle after it.
  always_ff @(posedge clk or posedge reset) begin
    if (reset) begin
      acknowledge <= 1'b0;
      value       <= RESET_VALUE;
      update      <= 1'b0;
    end else begin
      update <= 1'b0;
      if (request_sync != acknowledge && !hold) begin
        acknowledge <= request_sync;
        value       <= data;
        update      <= 1'b1;
      end
    end
  end

  // Register the in-reset flag for the sender
  always_ff @(posedge clk or posedge reset) begin
    if (reset) in_reset <= 1'b1;
    else       in_reset <= hold;
  end

endmodule
