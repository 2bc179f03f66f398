// Control column limit testbench
module control_limit_tb;

  logic clk = 1'b0;
  logic reset = 1'b1;
  logic frame_can_send, read_can_send, frame_column, control_column, control_allowed;
  logic replay_ready_next, frames_held_next, replay_ready, frames_held, new_ready, read_waiting;
  int   passed, failed;

  always #5 clk = ~clk;

  link_tx_control_limit limit (
    .clk(clk), .reset(reset), .replay_can_send_next(replay_ready_next && !frames_held_next),
    .frames_held_next(frames_held_next), .new_ready(new_ready), .read_waiting(read_waiting),
    .frame_column(frame_column), .control_column(control_column), .control_allowed(control_allowed)
  );

  // Reference: frame columns since the last control column, and the run of control columns
  int frame_columns, run, columns_before_run;

  function automatic bit expected_allowed();
    if (!frame_can_send) return 1'b1;
    if (read_can_send) return run == 0 && frame_columns >= 16;
    return (run == 0 && frame_columns >= 8) || (run == 1 && columns_before_run >= 16);
  endfunction

  // Give the replay and hold flags a cycle ahead, as the sender does, and the others live
  always_ff @(posedge clk) begin
    replay_ready <= replay_ready_next;
    frames_held  <= frames_held_next;
  end

  assign frame_can_send = (replay_ready || new_ready) && !frames_held;
  assign read_can_send  = read_waiting && new_ready && !replay_ready && !frames_held;

  // Drive random columns; a control column goes only when allowed, as the sender sends it
  initial begin
    int allowed_seen [2];
    replay_ready_next   = 1'b0;
    frames_held_next    = 1'b0;
    new_ready           = 1'b0;
    read_waiting        = 1'b0;
    frame_column        = 1'b0;
    control_column      = 1'b0;
    repeat (3) @(posedge clk);
    reset = 1'b0;
    $display("control_limit: 200,000 random columns");
    for (int cycle = 0; cycle < 200000; cycle++) begin
      @(negedge clk);
      replay_ready_next   = $urandom_range(2) == 0;
      frames_held_next    = $urandom_range(9) == 0;
      new_ready           = $urandom_range(3) != 0;
      read_waiting        = $urandom_range(1) == 1 && cycle >= 100000;
      #1;
      if (control_allowed == expected_allowed()) passed++;
      else begin
        failed++;
        if (failed < 10)
          $display("FAIL: cycle %0d allowed %0b, expected %0b (can send %0b, read %0b, %0d frame columns, %0d in a row)",
                   cycle, control_allowed, expected_allowed(), frame_can_send, read_can_send, frame_columns, run);
      end
      allowed_seen[control_allowed]++;
      control_column = control_allowed && $urandom_range(2) != 0;
      frame_column   = !control_column && $urandom_range(3) != 0;
      @(posedge clk);
      if (frame_column) begin
        frame_columns++;
        run = 0;
      end else if (control_column) begin
        if (run == 0) columns_before_run = frame_columns;
        frame_columns = 0;
        run++;
      end
      if (cycle % 50000 == 49999) $display("control_limit: %0d columns, %0d checks failed", cycle + 1, failed);
    end
    check_seen: begin
      if (allowed_seen[0] > 1000 && allowed_seen[1] > 1000) passed++;
      else begin
        failed++;
        $display("FAIL: control columns allowed %0d times and refused %0d times", allowed_seen[1], allowed_seen[0]);
      end
    end
    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0) $fatal(1, "control limit testbench failed");
    $finish;
  end

endmodule
