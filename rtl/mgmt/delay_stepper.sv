// DELAYF tap stepper
module delay_stepper #(
  parameter int                 LANES     = 36,
  parameter logic [7*LANES-1:0] RESET_TAP = '0
) (
  input  logic             clk,
  input  logic             reset,
  input  logic             enable,

  input  logic             write,
  input  logic [5:0]       write_lane,
  input  logic [6:0]       write_tap,
  input  logic [5:0]       read_lane,
  output logic [7:0]       read_value,

  output logic [LANES-1:0] move,
  output logic             direction
);

  // Requested and current taps are kept in distributed RAM, which has no
  // reset. A lane reads its RESET_TAP until it is first written or moved.
  logic [6:0]       requested [LANES];
  logic [6:0]       current   [LANES];
  logic [LANES-1:0] written, moved, busy;

  logic [1:0] phase;
  logic [5:0] lane;
  logic [6:0] lane_current, lane_requested, read_requested;
  logic       step;

  assign lane_current   = moved[lane]        ? current[lane]        : RESET_TAP[7*lane +: 7];
  assign lane_requested = written[lane]      ? requested[lane]      : RESET_TAP[7*lane +: 7];
  assign read_requested = written[read_lane] ? requested[read_lane] : RESET_TAP[7*read_lane +: 7];
  assign read_value     = {busy[read_lane], read_requested};
  assign step           = phase == 2'd2;

  always_ff @(posedge clk) begin
    if (write) requested[write_lane] <= write_tap;
    if (step)  current[lane]         <= direction ? lane_current - 1'b1 : lane_current + 1'b1;
  end

  // Visit the lanes in turn and stay on a written lane until it reaches its
  // tap, one tap every four cycles. DIRECTION is shared by every DELAYF and
  // only the selected lane sees MOVE, which rises a cycle after DIRECTION is
  // set and falls, moving the delay, a cycle later.
  always_ff @(posedge clk or posedge reset) begin
    if (reset) begin
      phase     <= '0;
      lane      <= '0;
      written   <= '0;
      moved     <= '0;
      busy      <= '0;
      move      <= '0;
      direction <= 1'b0;
    end else begin
      if (write) begin
        written[write_lane] <= 1'b1;
        busy[write_lane]    <= 1'b1;
      end

      case (phase)
        2'd0: begin
          if (busy[lane] && enable) begin
            if (lane_current == lane_requested) begin
              busy[lane] <= write && write_lane == lane;
              lane       <= lane == 6'(LANES - 1) ? '0 : lane + 1'b1;
            end else begin
              direction <= lane_current > lane_requested;
              phase     <= 2'd1;
            end
          end else if (!busy[lane]) begin
            lane <= lane == 6'(LANES - 1) ? '0 : lane + 1'b1;
          end
        end
        2'd1: begin
          move[lane] <= 1'b1;
          phase      <= 2'd2;
        end
        2'd2: begin
          move[lane]  <= 1'b0;
          moved[lane] <= 1'b1;
          phase       <= 2'd3;
        end
        default: phase <= 2'd0;
      endcase
    end
  end

endmodule
