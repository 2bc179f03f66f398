// Clock plan placement test
module clockplan_top (
  input  logic       ref_clk,
  input  logic       reset_n,

  input  logic       req0_rx_clk_p,
  input  logic [3:0] req0_rx_data_p,
  output logic       req0_tx_clk_p,
  output logic [3:0] req0_tx_data_p,
  input  logic       req1_rx_clk_p,
  input  logic [3:0] req1_rx_data_p,
  output logic       req1_tx_clk_p,
  output logic [3:0] req1_tx_data_p,
  input  logic       fab0_rx_clk_p,
  input  logic [3:0] fab0_rx_data_p,
  output logic       fab0_tx_clk_p,
  output logic [3:0] fab0_tx_data_p,
  input  logic       fab1_rx_clk_p,
  input  logic [3:0] fab1_rx_data_p,
  output logic       fab1_tx_clk_p,
  output logic [3:0] fab1_tx_data_p,

  output logic [1:0] sram_clk_out,
  input  logic [0:0] sram_dq,
  output logic       sram_we_n,
  output logic       mgmt_int_n,

  output logic [3:0] led_link,
  output logic       led_ready
);

  // Receive edge clock index of each link. A side has one CLKDIVF on ECLK0
  // and one on ECLK1, so the two receive links of a side must differ.
  localparam bit [3:0] RX_ON_ECLK1 = 4'b1010;

  logic       core_clk;
  logic       sram_clk;
  logic       sram_cap_clk;
  logic       tx_clk;
  logic       tx_clk_left;
  logic       mgmt_clk;
  logic [2:0] pll_locked;
  logic [3:0] rx_eclk;
  logic [3:0] rx_clk;
  logic [3:0] tx_eclk;

  logic [3:0] rx_clk_pad;
  logic [3:0][3:0] rx_data_pad;
  logic [3:0] tx_clk_pad;
  logic [3:0][3:0] tx_data_pad;

  logic bridge_reset;
  logic ddr_reset;
  logic [3:0][15:0] rx_bits;
  logic [3:0][15:0] tx_bits;

  assign rx_clk_pad  = {fab1_rx_clk_p, fab0_rx_clk_p, req1_rx_clk_p, req0_rx_clk_p};
  assign rx_data_pad = {fab1_rx_data_p, fab0_rx_data_p, req1_rx_data_p, req0_rx_data_p};
  assign {fab1_tx_clk_p, fab0_tx_clk_p, req1_tx_clk_p, req0_tx_clk_p} = tx_clk_pad;
  assign {fab1_tx_data_p, fab0_tx_data_p, req1_tx_data_p, req0_tx_data_p} = tx_data_pad;

  assign bridge_reset = !reset_n || !(&pll_locked);

  bridge_clocks u_clocks (
    .ref_clk       (ref_clk),
    .rx_clk_pad    (rx_clk_pad),
    .eclk_stop     (1'b0),
    .divider_reset (bridge_reset),
    .core_clk      (core_clk),
    .sram_clk      (sram_clk),
    .sram_cap_clk  (sram_cap_clk),
    .tx_clk        (tx_clk),
    .tx_clk_left   (tx_clk_left),
    .mgmt_clk      (mgmt_clk),
    .pll_locked    (pll_locked),
    .rx_eclk       (rx_eclk),
    .rx_clk        (rx_clk),
    .tx_eclk       (tx_eclk)
  );

  reset_sync u_ddr_reset (.clk(mgmt_clk), .async_reset(bridge_reset), .sync_reset(ddr_reset));

  // Links with the DDR cells, named so that nextpnr promotes each receive
  // edge clock to the index that its CLKDIVF needs
  for (genvar link = 0; link < 4; link++) begin : link_io
    logic [15:0] pattern;

    if (RX_ON_ECLK1[link]) begin : eclk1_rx
      link_rx_io u_rx (
        .rx_eclk      (rx_eclk[link]),
        .rx_clk       (rx_clk[link]),
        .ddr_reset    (ddr_reset),
        .delay_load_n (!ddr_reset),
        .data_pad     (rx_data_pad[link]),
        .bits         (rx_bits[link])
      );
    end else begin : eclk0_rx
      link_rx_io u_rx (
        .rx_eclk      (rx_eclk[link]),
        .rx_clk       (rx_clk[link]),
        .ddr_reset    (ddr_reset),
        .delay_load_n (!ddr_reset),
        .data_pad     (rx_data_pad[link]),
        .bits         (rx_bits[link])
      );
    end

    if (RX_ON_ECLK1[link]) begin : eclk0_tx
      link_tx_io u_tx (
        .tx_eclk      (tx_eclk[link]),
        .tx_clk       (link < 2 ? tx_clk_left : tx_clk),
        .ddr_reset    (ddr_reset),
        .delay_load_n (!ddr_reset),
        .bits         (tx_bits[link]),
        .clk_pad      (tx_clk_pad[link]),
        .data_pad     (tx_data_pad[link])
      );
    end else begin : eclk1_tx
      link_tx_io u_tx (
        .tx_eclk      (tx_eclk[link]),
        .tx_clk       (link < 2 ? tx_clk_left : tx_clk),
        .ddr_reset    (ddr_reset),
        .delay_load_n (!ddr_reset),
        .bits         (tx_bits[link]),
        .clk_pad      (tx_clk_pad[link]),
        .data_pad     (tx_data_pad[link])
      );
    end

    // fold the received bits into the link LED
    always_ff @(posedge rx_clk[link]) led_link[link] <= ^rx_bits[link];

    // send a counting pattern
    if (link < 2) begin : left_pattern
      always_ff @(posedge tx_clk_left) pattern <= pattern + 16'h1111;
    end else begin : right_pattern
      always_ff @(posedge tx_clk) pattern <= pattern + 16'h1111;
    end
    assign tx_bits[link] = pattern;
  end

  // forward the SRAM clocks inverted
  for (genvar part = 0; part < 2; part++) begin : sram_clock
    ODDRX1F u_forward (
      .SCLK (sram_clk),
      .RST  (1'b0),
      .D0   (1'b0),
      .D1   (1'b1),
      .Q    (sram_clk_out[part])
    );
  end

  // capture one data pin and return it on an output register
  logic captured;
  logic captured_sram;
  IFS1P3DX u_capture (.D(sram_dq[0]), .SP(1'b1), .SCLK(sram_cap_clk), .CD(1'b0), .Q(captured));
  always_ff @(posedge sram_clk) captured_sram <= captured;
  OFS1P3BX u_we_n (.D(captured_sram), .SP(1'b1), .SCLK(sram_clk), .PD(1'b0), .Q(sram_we_n));

  // management and core heartbeats
  logic [5:0]  mgmt_count;
  logic [23:0] core_count;
  always_ff @(posedge mgmt_clk) mgmt_count <= mgmt_count + 1'b1;
  OFS1P3BX u_int_n (.D(mgmt_count[5]), .SP(1'b1), .SCLK(mgmt_clk), .PD(1'b0), .Q(mgmt_int_n));
  always_ff @(posedge core_clk) core_count <= core_count + 1'b1;
  always_ff @(posedge core_clk) led_ready <= core_count[23] && !bridge_reset;

endmodule
