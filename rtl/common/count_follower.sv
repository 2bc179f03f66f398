// Gray count follower
module count_follower #(
  parameter int WIDTH = 4
) (
  input  logic             clk,
  input  logic             reset,
  input  logic             hold,
  input  logic [WIDTH-1:0] count_gray,
  output logic             step
);

  logic [WIDTH-1:0] gray_sync, count, seen;

  sync_bits #(.WIDTH(WIDTH)) count_synchronizer (
    .clk(clk), .reset(reset), .d(count_gray), .q(gray_sync)
  );

  always_comb begin
    for (int b = 0; b < WIDTH; b++) count[b] = ^(gray_sync >> b);
  end

  // Follow the count one step a cycle and pulse for each step, except while held
  always_ff @(posedge clk or posedge reset) begin
    if (reset) begin
      seen <= '0;
      step <= 1'b0;
    end else begin
      step <= 1'b0;
      if (seen != count) begin
        seen <= seen + 1'b1;
        step <= !hold;
      end
    end
  end

endmodule
