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

  // Counters wrap; a reader takes differences between snapshots
  always_ff @(posedge clk or posedge reset) begin
    if (reset) counters <= '0;
    else begin
      for (int i = 0; i < COUNT; i++) counters[i] <= counters[i] + WIDTH'(increment[i]);
    end
  end

endmodule
