// Credit return of dropped requests
module link_drop_credit
  import link_base_pkg::*;
(
  input  logic       rx_clk,
  input  logic       rx_reset,
  input  logic       dropped,
  input  logic [3:0] dropped_type,
  input  logic       dropped_port,
  input  logic [1:0] dropped_mark,
  input  logic [1:0] epoch_rx,
  input  logic       core_in_reset_rx,

  input  logic       core_clk,
  input  logic       core_reset,
  input  logic       core_hold,
  output logic [8:0] core_return,

  input  logic       tx_clk,
  input  logic       tx_reset,
  input  logic       tx_hold,
  output logic       tx_return
);

  // Pools 0, 1, 2, 5, 6 and 8 are granted from the core, pool 7 from the transmit domain. Pools 3
  // and 4 come back through the rate grant.
  localparam logic [8:0] CORE_POOLS = 9'b1_0110_0111;

  // Pools that the dropped request took, as the host charges them
  logic [8:0] pools;

  assign pools = host_pools(dropped_type, dropped_port);

  // Count the drops of each pool that carry the current epoch mark, in Gray code. A request of an
  // older epoch returns nothing, and neither does one dropped while the core is in reset, because
  // the core restarts its totals then. The commit takes a frame at most every third rx_clk cycle,
  // so a count steps less often than either destination clock samples it.
  logic [8:0]      counted;
  logic [8:0][3:0] count, count_gray;

  assign counted = dropped && dropped_mark == epoch_rx && !core_in_reset_rx ? pools & (CORE_POOLS | 9'h080) : '0;

  always_ff @(posedge rx_clk or posedge rx_reset) begin
    if (rx_reset) begin
      count      <= '0;
      count_gray <= '0;
    end else begin
      for (int p = 0; p < 9; p++) begin
        if (counted[p]) begin
          count[p]      <= count[p] + 1'b1;
          count_gray[p] <= (count[p] + 1'b1) ^ ((count[p] + 1'b1) >> 1);
        end
      end
    end
  end

  // Return a credit for each step of a count on its far side. Steps that arrive while the far side is
  // held are taken without a return.
  for (genvar p = 0; p < 9; p++) begin : core_pools
    if (CORE_POOLS[p]) begin : pool
      count_follower follower (
        .clk(core_clk), .reset(core_reset), .hold(core_hold), .count_gray(count_gray[p]), .step(core_return[p])
      );
    end else begin : none
      assign core_return[p] = 1'b0;
    end
  end

  count_follower response_follower (
    .clk(tx_clk), .reset(tx_reset), .hold(tx_hold), .count_gray(count_gray[7]), .step(tx_return)
  );

  // Pools 3 and 4 never count here
  logic unused_counts;
  assign unused_counts = ^{count[4:3], count_gray[4:3]};

endmodule
