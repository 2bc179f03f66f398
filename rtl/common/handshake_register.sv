// Handshake register
module handshake_register #(
  parameter int WIDTH = 8
) (
  input  logic             source_clk,
  input  logic             source_reset,
  input  logic             source_load,
  input  logic [WIDTH-1:0] source_data,
  output logic             source_idle,

  input  logic             destination_clk,
  input  logic             destination_reset,
  output logic [WIDTH-1:0] destination_data,
  output logic             destination_update
);

  logic             request, acknowledge;
  logic             acknowledge_sync, request_sync;
  logic [WIDTH-1:0] held;

  // Hold the value and toggle the request
  assign source_idle = request == acknowledge_sync;

  always_ff @(posedge source_clk or posedge source_reset) begin
    if (source_reset) begin
      request <= 1'b0;
      held    <= '0;
    end else if (source_idle && source_load) begin
      request <= ~request;
      held    <= source_data;
    end
  end

  sync_bits acknowledge_synchronizer (
    .clk(source_clk), .reset(source_reset), .d(acknowledge), .q(acknowledge_sync)
  );

  // Capture once the request toggle has settled, then answer.
  // held is stable from before the toggle until the answer returns, so it crosses unsynchronized.
  sync_bits request_synchronizer (
    .clk(destination_clk), .reset(destination_reset), .d(request), .q(request_sync)
  );

  always_ff @(posedge destination_clk or posedge destination_reset) begin
    if (destination_reset) begin
      acknowledge        <= 1'b0;
      destination_data   <= '0;
      destination_update <= 1'b0;
    end else begin
      destination_update <= request_sync != acknowledge;
      if (request_sync != acknowledge) begin
        acknowledge      <= request_sync;
        destination_data <= held;
      end
    end
  end

endmodule
