// Register crossing, sending side
module config_sender #(
  parameter int               WIDTH       = 8,
  parameter logic [WIDTH-1:0] RESET_VALUE = '0
) (
  input  logic             clk,
  input  logic             reset,
  input  logic             hold,
  input  logic             load,
  input  logic [WIDTH-1:0] value,
  output logic             request,
  output logic [WIDTH-1:0] data,
  input  logic             acknowledge,
  input  logic             receiver_in_reset,
  output logic             busy
);

  logic             acknowledge_sync, peer_in_reset, pending, idle, start;
  logic [WIDTH-1:0] staged;

  sync_bits acknowledge_synchronizer (
    .clk(clk), .reset(reset), .d(acknowledge), .q(acknowledge_sync)
  );

  sync_bits #(.RESET_VALUE(1'b1)) in_reset_synchronizer (
    .clk(clk), .reset(reset), .d(receiver_in_reset), .q(peer_in_reset)
  );

  assign idle  = request == acknowledge_sync;
  assign busy  = pending || !idle;
  assign start = idle && !hold && !peer_in_reset;

  // Keep the latest value and send it once the last one is acknowledged and neither side is in
  // reset. data changes only while idle, so the receiver can take it without a synchronizer.
  always_ff @(posedge clk or posedge reset) begin
    if (reset) begin
      request <= 1'b0;
      data    <= RESET_VALUE;
      staged  <= RESET_VALUE;
      pending <= 1'b0;
    end else if (start && (load || pending)) begin
      request <= !request;
      data    <= load ? value : staged;
      pending <= 1'b0;
    end else if (load) begin
      staged  <= value;
      pending <= 1'b1;
    end
  end

endmodule
