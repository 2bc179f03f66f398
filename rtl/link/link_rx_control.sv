// Receive retrain control
module link_rx_control (
  input  logic clk,
  input  logic reset,
  input  logic aligned,
  input  logic clock_lost,
  input  logic synced,

  output logic gate,
  output logic retrain,
  output logic up,
  output logic nak_now,
  output logic count_retrain
);

  typedef enum logic [1:0] {RUN, GATED, RETRAIN} control_state_t;
  control_state_t state;
  logic [4:0]     hold;
  logic           request;

  // A link that was up and lost alignment, or a lost forwarded clock, asks for a retrain
  assign request = (up && !aligned) || clock_lost;

  always_ff @(posedge clk or posedge reset) begin
    if (reset) begin
      state         <= RUN;
      hold          <= '0;
      gate          <= 1'b0;
      retrain       <= 1'b0;
      up            <= 1'b0;
      nak_now       <= 1'b0;
      count_retrain <= 1'b0;
    end else begin
      nak_now       <= 1'b0;
      count_retrain <= 1'b0;
      case (state)
        RUN: begin
          up      <= aligned;
          nak_now <= aligned && !up && synced;
          if (request) begin
            gate  <= 1'b1;
            state <= GATED;
          end
        end

        // The reset follows the gate by one cycle, so no commit starts as it asserts
        GATED: begin
          retrain       <= 1'b1;
          up            <= 1'b0;
          hold          <= '1;
          state         <= RETRAIN;
          count_retrain <= 1'b1;
        end

        default: begin
          if (hold != '0) hold <= hold - 1'b1;
          if (hold == '0 && !clock_lost) begin
            retrain <= 1'b0;
            gate    <= 1'b0;
            state   <= RUN;
          end
        end
      endcase
    end
  end

endmodule
