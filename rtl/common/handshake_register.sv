// Handshake register
module handshake_register #(
  parameter int WIDTH = 8
) (
  input  logic             source_clk,
  input  logic             source_reset,
  input  logic             source_domain_reset,
  input  logic             source_load,
  input  logic [WIDTH-1:0] source_data,
  output logic             source_idle,
  output logic             source_peer_in_reset,

  input  logic             destination_clk,
  input  logic             destination_reset,
  input  logic             destination_domain_reset,
  output logic [WIDTH-1:0] destination_data,
  output logic             destination_update
);

  logic             request, acknowledge;
  logic             acknowledge_sync, request_sync;
  logic [WIDTH-1:0] held;

  // Hold the value and toggle the request, never toward a destination in reset
  assign source_idle = request == acknowledge_sync;

  always_ff @(posedge source_clk or posedge source_reset) begin
    if (source_reset) begin
      request <= 1'b0;
      held    <= '0;
    end else if (source_idle && source_load && !source_domain_reset && !source_peer_in_reset) begin
      request <= ~request;
      held    <= source_data;
    end
  end

  sync_bits acknowledge_synchronizer (
    .clk(source_clk), .reset(source_reset), .d(acknowledge), .q(acknowledge_sync)
  );

  // Capture once the request toggle has settled, then answer, but not while in reset.
  // held is stable from before the toggle until the answer returns, so it crosses unsynchronized.
  sync_bits request_synchronizer (
    .clk(destination_clk), .reset(destination_reset), .d(request), .q(request_sync)
  );

  logic answer;

  assign answer = request_sync != acknowledge && !destination_domain_reset;

  always_ff @(posedge destination_clk or posedge destination_reset) begin
    if (destination_reset) begin
      acknowledge        <= 1'b0;
      destination_data   <= '0;
      destination_update <= 1'b0;
    end else begin
      destination_update <= answer;
      if (answer) begin
        acknowledge      <= request_sync;
        destination_data <= held;
      end
    end
  end

  // Register the destination's in-reset flag before it crosses back
  logic destination_in_reset;

  always_ff @(posedge destination_clk or posedge destination_reset) begin
    if (destination_reset) destination_in_reset <= 1'b1;
    else                   destination_in_reset <= destination_domain_reset;
  end

  sync_bits #(.RESET_VALUE(1'b1)) in_reset_synchronizer (
    .clk(source_clk), .reset(source_reset), .d(destination_in_reset), .q(source_peer_in_reset)
  );

endmodule
