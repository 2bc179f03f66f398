// Control column limit
module link_tx_control_limit (
  input  logic clk,
  input  logic reset,
  input  logic frame_can_send,
  input  logic read_can_send,
  input  logic frame_column,
  input  logic control_column,
  output logic control_allowed
);

  logic [4:0] frame_columns;
  logic       in_run, one_per_eight, one_per_sixteen;

  // Count frame columns since the last control column, and the run of control columns. The
  // limits are registered from the next count, so that the pick sees them straight from flops.
  always_ff @(posedge clk or posedge reset) begin
    if (reset) begin
      frame_columns   <= '0;
      in_run          <= 1'b0;
      one_per_eight   <= 1'b0;
      one_per_sixteen <= 1'b0;
    end else if (frame_column) begin
      if (frame_columns != 5'd16) frame_columns <= frame_columns + 1'b1;
      in_run          <= 1'b0;
      one_per_eight   <= frame_columns >= 5'd7;
      one_per_sixteen <= frame_columns >= 5'd15;
    end else if (control_column) begin
      frame_columns   <= '0;
      in_run          <= 1'b1;
      one_per_eight   <= !in_run && frame_columns == 5'd16;
      one_per_sixteen <= 1'b0;
    end
  end

  // Apply the limits only while the waiting frame could go instead
  assign control_allowed = !frame_can_send || (read_can_send ? one_per_sixteen : one_per_eight);

endmodule
