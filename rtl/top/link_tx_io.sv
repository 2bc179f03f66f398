// Transmit lanes of one link
module link_tx_io #(
  parameter int DELAY_TAPS = 0
) (
  input  logic        tx_eclk,
  input  logic        tx_clk,
  input  logic        ddr_reset,
  input  logic        delay_load_n,
  input  logic [4:0]  delay_move = '0,
  input  logic        delay_direction = 1'b0,
  input  logic [15:0] bits,
  output logic        clk_pad,
  output logic [3:0]  data_pad
);

  logic [4:0]  serial;
  logic [4:0]  delayed;
  logic [19:0] words;

  // lanes 0 to 3 carry data, lane 4 the forwarded clock (1010, edge-aligned)
  assign words    = {4'b0101, bits};
  assign data_pad = delayed[3:0];
  assign clk_pad  = delayed[4];

  for (genvar lane = 0; lane < 5; lane++) begin : lane_io
    ODDRX2F u_oddr (
      .SCLK (tx_clk),
      .ECLK (tx_eclk),
      .RST  (ddr_reset),
      .D0   (words[4*lane]),
      .D1   (words[4*lane+1]),
      .D2   (words[4*lane+2]),
      .D3   (words[4*lane+3]),
      .Q    (serial[lane])
    );

    // The output delay allows lane deskew from the management port. It also
    // puts the transmit IOLOGIC into the packer's delay pass, the only way to
    // make nextpnr-ecp5 assign edge clocks in instance-name order.
    DELAYF #(
      .DEL_MODE  ("USER_DEFINED"),
      .DEL_VALUE (DELAY_TAPS)
    ) u_delay (
      .A         (serial[lane]),
      .LOADN     (delay_load_n),
      .MOVE      (delay_move[lane]),
      .DIRECTION (delay_direction),
      .Z         (delayed[lane]),
      .CFLAG     ()
    );
  end

endmodule
