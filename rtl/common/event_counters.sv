// Event counters
module event_counters #(
  parameter int COUNT = 4,
  parameter int WIDTH = 16
) (
  input  logic                        clk,
  input  logic                        reset,
  input  logic [COUNT-1:0][2:0]       increment,
  output logic [COUNT-1:0][WIDTH-1:0] counters
);

  // Register the increments first, so the counters sit apart from the logic that raises the
  // events. Every count lags its event by one cycle.
  logic [COUNT-1:0][2:0] increment_held;

  // Counters wrap; a reader takes differences between snapshots
  always_ff @(posedge clk or posedge reset) begin
    if (reset) begin
      increment_held <= '0;
      counters       <= '0;
    end else begin
      increment_held <= increment;
      for (int i = 0; i < COUNT; i++) counters[i] <= counters[i] + WIDTH'(increment_held[i]);
    end
  end

endmodule
