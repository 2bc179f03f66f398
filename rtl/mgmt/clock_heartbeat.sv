// Clock heartbeat
module clock_heartbeat (
  input  logic clk,
  input  logic reset,
  output logic heartbeat
);

  logic [3:0] divider;

  // Toggle every 16 cycles, slow enough that a 50 MHz sampler sees every change
  always_ff @(posedge clk or posedge reset) begin
    if (reset) divider <= '0;
    else       divider <= divider + 1'b1;
  end

  assign heartbeat = divider[3];

endmodule
