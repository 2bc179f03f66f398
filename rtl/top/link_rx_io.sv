// Receive lanes of one link
module link_rx_io #(
  parameter int DELAY_TAPS = 32
) (
  input  logic        rx_eclk,
  input  logic        rx_clk,
  input  logic        ddr_reset,
  input  logic        delay_load_n,
  input  logic [3:0]  delay_move = '0,
  input  logic        delay_direction = 1'b0,
  input  logic [3:0]  data_pad,
  output logic [15:0] bits
);

  for (genvar lane = 0; lane < 4; lane++) begin : lane_io
    logic delayed;

    // Load DEL_VALUE while delay_load_n is low, then step from the management port
    DELAYF #(
      .DEL_MODE  ("USER_DEFINED"),
      .DEL_VALUE (DELAY_TAPS)
    ) u_delay (
      .A         (data_pad[lane]),
      .LOADN     (delay_load_n),
      .MOVE      (delay_move[lane]),
      .DIRECTION (delay_direction),
      .Z         (delayed),
      .CFLAG     ()
    );

    IDDRX2F u_iddr (
      .D       (delayed),
      .SCLK    (rx_clk),
      .ECLK    (rx_eclk),
      .RST     (ddr_reset),
      .ALIGNWD (1'b0),
      .Q0      (bits[4*lane]),
      .Q1      (bits[4*lane+1]),
      .Q2      (bits[4*lane+2]),
      .Q3      (bits[4*lane+3])
    );
  end

endmodule
