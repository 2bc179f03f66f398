// Forwarded clock monitor
module link_clock_monitor (
  input  logic rx_clk,
  input  logic rx_reset,
  input  logic tx_clk,
  input  logic tx_reset,
  output logic lost,
  output logic count_lost
);

  // A bit toggling every two rx_clk cycles is watched from tx_clk
  logic [1:0] divider;
  logic       heartbeat, previous;
  logic [6:0] quiet;
  logic [5:0] seen;

  always_ff @(posedge rx_clk or posedge rx_reset) begin
    if (rx_reset) divider <= '0;
    else          divider <= divider + 1'b1;
  end

  sync_bits heartbeat_synchronizer (
    .clk(tx_clk), .reset(tx_reset), .d(divider[1]), .q(heartbeat)
  );

  // Lost after 64 quiet cycles; the request stays until 32 changes have been seen again
  always_ff @(posedge tx_clk or posedge tx_reset) begin
    if (tx_reset) begin
      previous   <= 1'b0;
      quiet      <= '0;
      seen       <= '0;
      lost       <= 1'b0;
      count_lost <= 1'b0;
    end else begin
      previous   <= heartbeat;
      count_lost <= 1'b0;
      if (heartbeat != previous) begin
        quiet <= '0;
        if (lost) begin
          seen <= seen + 1'b1;
          if (seen == 6'd31) lost <= 1'b0;
        end
      end else if (quiet != 7'd64) begin
        quiet <= quiet + 1'b1;
      end else if (!lost) begin
        lost       <= 1'b1;
        seen       <= '0;
        count_lost <= 1'b1;
      end
    end
  end

endmodule
