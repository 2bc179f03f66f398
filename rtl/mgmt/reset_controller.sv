// Whole-bridge reset controller
module reset_controller #(
  parameter int HOLD_CYCLES = 16
) (
  input  logic       ref_clk,
  input  logic       reset_n,
  input  logic [2:0] pll_locked,

  input  logic       mgmt_clk,
  input  logic       mgmt_reset,
  input  logic       bridge_reset_request,
  input  logic [4:0] cause_clear,

  output logic       bridge_reset,
  output logic [4:0] reset_cause
);

  localparam int HW = $clog2(HOLD_CYCLES + 1);

  // Power-up reset of the reference domain, from the configured initial values. The board
  // oscillator never stops, so nothing else resets this domain.
  logic [3:0] power_up = 4'hF;
  logic       ref_reset;

  always_ff @(posedge ref_clk) power_up <= {power_up[2:0], 1'b0};

  assign ref_reset = power_up[3];

  // Synchronize the pin, the lock flags and the request
  logic       pin_released;
  logic [2:0] locked;
  logic       request_level, request_sync, request_last;

  sync_bits #(
    .WIDTH (4)
  ) input_synchronizer (
    .clk   (ref_clk),
    .reset (ref_reset),
    .d     ({reset_n, pll_locked}),
    .q     ({pin_released, locked})
  );

  // Hold the request as a level until the reset it starts clears it, so it is seen once
  always_ff @(posedge mgmt_clk or posedge mgmt_reset) begin
    if (mgmt_reset)                request_level <= 1'b0;
    else if (bridge_reset_request) request_level <= 1'b1;
  end

  sync_bits request_synchronizer (
    .clk(ref_clk), .reset(ref_reset), .d(request_level), .q(request_sync)
  );

  // Clearing writes of RESET_CAUSE
  logic       clear_request, clear_acknowledge, clear_in_reset, clear_update;
  logic [4:0] clear_data, clear_value;

  config_sender #(
    .WIDTH (5)
  ) clear_sender (
    .clk               (mgmt_clk),
    .reset             (mgmt_reset),
    .hold              (1'b0),
    .load              (cause_clear != '0),
    .value             (cause_clear),
    .request           (clear_request),
    .data              (clear_data),
    .acknowledge       (clear_acknowledge),
    .receiver_in_reset (clear_in_reset),
    .busy              ()
  );

  config_receiver #(
    .WIDTH (5)
  ) clear_receiver (
    .clk         (ref_clk),
    .reset       (ref_reset),
    .hold        (1'b0),
    .request     (clear_request),
    .data        (clear_data),
    .acknowledge (clear_acknowledge),
    .in_reset    (clear_in_reset),
    .value       (clear_value),
    .update      (clear_update)
  );

  // Collect the causes while the reset lasts, and publish them as it ends
  logic [HW-1:0] hold;
  logic [2:0]    was_locked;
  logic [4:0]    pending;
  logic          held;
  logic          active;

  assign active = !pin_released || !(&locked) || hold != '0;

  always_ff @(posedge ref_clk or posedge ref_reset) begin
    if (ref_reset) begin
      hold         <= HW'(HOLD_CYCLES);
      was_locked   <= '0;
      pending      <= 5'b00001;
      held         <= 1'b1;
      reset_cause  <= '0;
      request_last <= 1'b0;
    end else begin
      request_last <= request_sync;

      // Note the causes
      if (!pin_released) pending[0] <= 1'b1;
      for (int i = 0; i < 3; i++) begin
        if (locked[i])                        was_locked[i]  <= 1'b1;
        else if (was_locked[i]) begin
          was_locked[i]  <= 1'b0;
          pending[1 + i] <= 1'b1;
        end
      end
      if (request_sync && !request_last) pending[4] <= 1'b1;

      // Stretch the reset past its last cause
      if (!pin_released || !(&locked) || (request_sync && !request_last)) hold <= HW'(HOLD_CYCLES);
      else if (hold != '0)                                                 hold <= hold - 1'b1;

      if (clear_update) reset_cause <= reset_cause & ~clear_value;

      if (active) begin
        held <= 1'b1;
      end else if (held) begin
        held        <= 1'b0;
        reset_cause <= pending;
        pending     <= '0;
      end
    end
  end

  // Assert at once from the pin and the lock flags, release on ref_clk
  assign bridge_reset = held || !reset_n || !(&pll_locked);

endmodule
