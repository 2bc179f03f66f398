// Control column limit
module link_tx_control_limit (
  input  logic clk,
  input  logic reset,
  input  logic replay_can_send_next,
  input  logic frames_held_next,
  input  logic new_ready,
  input  logic read_waiting,
  input  logic frame_column,
  input  logic control_column,
  output logic control_allowed
);

  logic [4:0] frame_columns;
  logic       in_run, one_per_eight, one_per_sixteen;
  logic       eight_next, sixteen_next;

  // Count frame columns since the last control column, and the run of control columns
  always_comb begin
    eight_next   = one_per_eight;
    sixteen_next = one_per_sixteen;
    if (frame_column) begin
      eight_next   = frame_columns >= 5'd7;
      sixteen_next = frame_columns >= 5'd15;
    end else if (control_column) begin
      eight_next   = !in_run && frame_columns == 5'd16;
      sixteen_next = 1'b0;
    end
  end

  always_ff @(posedge clk or posedge reset) begin
    if (reset) begin
      frame_columns   <= '0;
      in_run          <= 1'b0;
      one_per_eight   <= 1'b0;
      one_per_sixteen <= 1'b0;
    end else begin
      one_per_eight   <= eight_next;
      one_per_sixteen <= sixteen_next;
      if (frame_column) begin
        if (frame_columns != 5'd16) frame_columns <= frame_columns + 1'b1;
        in_run <= 1'b0;
      end else if (control_column) begin
        frame_columns <= '0;
        in_run        <= 1'b1;
      end
    end
  end

  // Apply the limits only while the waiting frame could go instead. The outcomes for a new frame
  // ready or not are registered from the next state, so that only the registered ready flag and
  // the live read flag choose between them.
  logic allowed_replay, allowed_frame, allowed_read, read_first;

  always_ff @(posedge clk or posedge reset) begin
    if (reset) begin
      allowed_replay <= 1'b1;
      allowed_frame  <= 1'b1;
      allowed_read   <= 1'b1;
      read_first     <= 1'b0;
    end else begin
      allowed_replay <= !replay_can_send_next || eight_next;
      allowed_frame  <= frames_held_next || eight_next;
      allowed_read   <= frames_held_next || sixteen_next;
      read_first     <= !replay_can_send_next && !frames_held_next;
    end
  end

  assign control_allowed = !new_ready ? allowed_replay :
                           read_waiting && read_first ? allowed_read : allowed_frame;

endmodule
