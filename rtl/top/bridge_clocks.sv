// PLLs and edge clocks
module bridge_clocks (
  input  logic       ref_clk,
  input  logic [3:0] rx_clk_pad,
  input  logic       eclk_stop,
  input  logic       divider_reset,

  output logic       core_clk,
  output logic       sram_clk,
  output logic       sram_cap_clk,
  output logic       tx_clk,
  output logic       tx_clk_left,
  output logic       mgmt_clk,
  output logic [2:0] pll_locked,

  output logic [3:0] rx_eclk,
  output logic [3:0] rx_clk,
  output logic [3:0] tx_eclk
);

  logic tx_pll_left_eclk;
  logic tx_pll_right_eclk;

  // Core PLL: VCO 720 MHz, 90, 120 and 120 MHz 285 degrees behind. The
  // loop filter attributes are the values ecppll writes, because nextpnr
  // writes zero for any that is missing. The sites are fixed, because nextpnr
  // otherwise gives the reference pin's dedicated PLL to the first PLL by name.
  (* BEL = "X2/Y94/EHXPLL_LL", FREQUENCY_PIN_CLKI = "25", ICP_CURRENT = "12", LPF_RESISTOR = "8",
     MFG_ENABLE_FILTEROPAMP = "1", MFG_GMCREF_SEL = "2" *)
  EHXPLLL #(
    .CLKI_DIV      (5),
    .CLKFB_DIV     (18),
    .FEEDBK_PATH   ("CLKOP"),
    .CLKOP_ENABLE  ("ENABLED"),
    .CLKOP_DIV     (8),
    .CLKOP_CPHASE  (4),
    .CLKOP_FPHASE  (0),
    .CLKOS_ENABLE  ("ENABLED"),
    .CLKOS_DIV     (6),
    .CLKOS_CPHASE  (4),
    .CLKOS_FPHASE  (0),
    .CLKOS2_ENABLE ("ENABLED"),
    .CLKOS2_DIV    (6),
    .CLKOS2_CPHASE (8),
    .CLKOS2_FPHASE (6)
  ) u_core_pll (
    .CLKI         (ref_clk),
    .CLKFB        (core_clk),
    .PHASESEL1    (1'b0),
    .PHASESEL0    (1'b0),
    .PHASEDIR     (1'b0),
    .PHASESTEP    (1'b0),
    .PHASELOADREG (1'b0),
    .STDBY        (1'b0),
    .PLLWAKESYNC  (1'b0),
    .RST          (1'b0),
    .ENCLKOP      (1'b0),
    .ENCLKOS      (1'b0),
    .ENCLKOS2     (1'b0),
    .ENCLKOS3     (1'b0),
    .CLKOP        (core_clk),
    .CLKOS        (sram_clk),
    .CLKOS2       (sram_cap_clk),
    .CLKOS3       (),
    .LOCK         (pll_locked[0]),
    .INTLOCK      (),
    .REFCLK       (),
    .CLKINTFB     ()
  );

  // Left transmit PLL: VCO 600 MHz, 300 to the left edge clocks, 150 for the
  // left DDR cells and 50 for the management port. It sits next to the
  // reference pin and takes its dedicated input.
  (* BEL = "X1/Y4/EHXPLL_UL", FREQUENCY_PIN_CLKI = "25", ICP_CURRENT = "12", LPF_RESISTOR = "8",
     MFG_ENABLE_FILTEROPAMP = "1", MFG_GMCREF_SEL = "2" *)
  EHXPLLL #(
    .CLKI_DIV      (1),
    .CLKFB_DIV     (12),
    .FEEDBK_PATH   ("CLKOP"),
    .CLKOP_ENABLE  ("ENABLED"),
    .CLKOP_DIV     (2),
    .CLKOP_CPHASE  (1),
    .CLKOP_FPHASE  (0),
    .CLKOS_ENABLE  ("ENABLED"),
    .CLKOS_DIV     (4),
    .CLKOS_CPHASE  (1),
    .CLKOS_FPHASE  (0),
    .CLKOS2_ENABLE ("ENABLED"),
    .CLKOS2_DIV    (12),
    .CLKOS2_CPHASE (1),
    .CLKOS2_FPHASE (0)
  ) u_tx_pll_left (
    .CLKI         (ref_clk),
    .CLKFB        (tx_pll_left_eclk),
    .PHASESEL1    (1'b0),
    .PHASESEL0    (1'b0),
    .PHASEDIR     (1'b0),
    .PHASESTEP    (1'b0),
    .PHASELOADREG (1'b0),
    .STDBY        (1'b0),
    .PLLWAKESYNC  (1'b0),
    .RST          (1'b0),
    .ENCLKOP      (1'b0),
    .ENCLKOS      (1'b0),
    .ENCLKOS2     (1'b0),
    .ENCLKOS3     (1'b0),
    .CLKOP        (tx_pll_left_eclk),
    .CLKOS        (tx_clk_left),
    .CLKOS2       (mgmt_clk),
    .CLKOS3       (),
    .LOCK         (pll_locked[1]),
    .INTLOCK      (),
    .REFCLK       (),
    .CLKINTFB     ()
  );

  // Right transmit PLL: same VCO, 300 to the right edge clocks and 150 for
  // the transmit logic of all links. A PLL output only reaches the edge
  // clocks of its own side, so each side has its own transmit PLL. The
  // fabric links take the PLL that also clocks the transmit logic, to keep
  // the elastic buffer out of the read latency.
  (* BEL = "X125/Y4/EHXPLL_UR", FREQUENCY_PIN_CLKI = "25", ICP_CURRENT = "12", LPF_RESISTOR = "8",
     MFG_ENABLE_FILTEROPAMP = "1", MFG_GMCREF_SEL = "2" *)
  EHXPLLL #(
    .CLKI_DIV      (1),
    .CLKFB_DIV     (12),
    .FEEDBK_PATH   ("CLKOP"),
    .CLKOP_ENABLE  ("ENABLED"),
    .CLKOP_DIV     (2),
    .CLKOP_CPHASE  (1),
    .CLKOP_FPHASE  (0),
    .CLKOS_ENABLE  ("ENABLED"),
    .CLKOS_DIV     (4),
    .CLKOS_CPHASE  (1),
    .CLKOS_FPHASE  (0)
  ) u_tx_pll_right (
    .CLKI         (ref_clk),
    .CLKFB        (tx_pll_right_eclk),
    .PHASESEL1    (1'b0),
    .PHASESEL0    (1'b0),
    .PHASEDIR     (1'b0),
    .PHASESTEP    (1'b0),
    .PHASELOADREG (1'b0),
    .STDBY        (1'b0),
    .PLLWAKESYNC  (1'b0),
    .RST          (1'b0),
    .ENCLKOP      (1'b0),
    .ENCLKOS      (1'b0),
    .ENCLKOS2     (1'b0),
    .ENCLKOS3     (1'b0),
    .CLKOP        (tx_pll_right_eclk),
    .CLKOS        (tx_clk),
    .CLKOS2       (),
    .CLKOS3       (),
    .LOCK         (pll_locked[2]),
    .INTLOCK      (),
    .REFCLK       (),
    .CLKINTFB     ()
  );

  // Link edge clocks: 0 and 1 on the left, 2 and 3 on the right
  for (genvar link = 0; link < 4; link++) begin : edge_clocks
    ECLKSYNCB u_rx_sync (
      .ECLKI (rx_clk_pad[link]),
      .STOP  (eclk_stop),
      .ECLKO (rx_eclk[link])
    );

    CLKDIVF #(
      .DIV ("2.0")
    ) u_rx_divider (
      .CLKI    (rx_eclk[link]),
      .RST     (divider_reset),
      .ALIGNWD (1'b0),
      .CDIVX   (rx_clk[link])
    );

    ECLKSYNCB u_tx_sync (
      .ECLKI (link < 2 ? tx_pll_left_eclk : tx_pll_right_eclk),
      .STOP  (eclk_stop),
      .ECLKO (tx_eclk[link])
    );
  end

endmodule
