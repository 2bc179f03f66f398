// Event pulses to toggles
module event_toggle #(
  parameter int N    = 1,
  parameter int HOLD = 8
) (
  input  logic         clk,
  input  logic         reset,
  input  logic [N-1:0] pulse,
  output logic [N-1:0] toggle
);

  localparam int HW = $clog2(HOLD + 1);

  logic [N-1:0]         pending;
  logic [N-1:0][HW-1:0] hold;

  // Hold each toggle level for HOLD cycles, 53 ns at 150 MHz, so the 50 MHz
  // sampler sees every change. Two pulses closer together would flip the
  // level back before it is sampled, so later pulses wait and merge into the
  // next toggle instead.
  always_ff @(posedge clk or posedge reset) begin
    if (reset) begin
      toggle  <= '0;
      pending <= '0;
      hold    <= '0;
    end else begin
      for (int i = 0; i < N; i++) begin
        if (hold[i] != '0) begin
          hold[i] <= hold[i] - 1'b1;
          if (pulse[i]) pending[i] <= 1'b1;
        end else if (pulse[i] || pending[i]) begin
          toggle[i]  <= !toggle[i];
          pending[i] <= 1'b0;
          hold[i]    <= HW'(HOLD - 1);
        end
      end
    end
  end

endmodule
