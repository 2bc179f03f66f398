# Fabric bridge pins and clocks, LFE5U-85F, CABGA756, speed 8

# Reference clock, bank 0, ULC_GPLL1T_IN
LOCATE COMP "ref_clk" SITE "B3";
IOBUF PORT "ref_clk" IO_TYPE=LVCMOS33;
FREQUENCY PORT "ref_clk" 25 MHz;

# PLL outputs
FREQUENCY NET "core_clk" 90 MHz;
FREQUENCY NET "sram_clk" 120 MHz;
FREQUENCY NET "sram_cap_clk" 120 MHz;
FREQUENCY NET "tx_clk" 150 MHz;
FREQUENCY NET "tx_clk_left" 150 MHz;
FREQUENCY NET "mgmt_clk" 50 MHz;
FREQUENCY NET "u_clocks.tx_pll_left_eclk" 300 MHz;
FREQUENCY NET "u_clocks.tx_pll_right_eclk" 300 MHz;

# Receive clocks, forwarded at 300 MHz and divided by CLKDIVF
FREQUENCY PORT "req0_rx_clk_p" 300 MHz;
FREQUENCY PORT "req1_rx_clk_p" 300 MHz;
FREQUENCY PORT "fab0_rx_clk_p" 300 MHz;
FREQUENCY PORT "fab1_rx_clk_p" 300 MHz;
FREQUENCY NET "rx_clk[0]" 150 MHz;
FREQUENCY NET "rx_clk[1]" 150 MHz;
FREQUENCY NET "rx_clk[2]" 150 MHz;
FREQUENCY NET "rx_clk[3]" 150 MHz;

# Requester link 0, bank 7 (left), LVDS
LOCATE COMP "req0_rx_clk_p" SITE "P6";
LOCATE COMP "req0_rx_data_p[0]" SITE "N3";
LOCATE COMP "req0_rx_data_p[1]" SITE "L7";
LOCATE COMP "req0_rx_data_p[2]" SITE "K6";
LOCATE COMP "req0_rx_data_p[3]" SITE "K5";
LOCATE COMP "req0_tx_clk_p" SITE "K2";
LOCATE COMP "req0_tx_data_p[0]" SITE "H6";
LOCATE COMP "req0_tx_data_p[1]" SITE "L2";
LOCATE COMP "req0_tx_data_p[2]" SITE "H2";
LOCATE COMP "req0_tx_data_p[3]" SITE "F2";
IOBUF PORT "req0_rx_clk_p" IO_TYPE=LVDS DIFFRESISTOR=100;
IOBUF PORT "req0_rx_data_p[0]" IO_TYPE=LVDS DIFFRESISTOR=100;
IOBUF PORT "req0_rx_data_p[1]" IO_TYPE=LVDS DIFFRESISTOR=100;
IOBUF PORT "req0_rx_data_p[2]" IO_TYPE=LVDS DIFFRESISTOR=100;
IOBUF PORT "req0_rx_data_p[3]" IO_TYPE=LVDS DIFFRESISTOR=100;
IOBUF PORT "req0_tx_clk_p" IO_TYPE=LVDS;
IOBUF PORT "req0_tx_data_p[0]" IO_TYPE=LVDS;
IOBUF PORT "req0_tx_data_p[1]" IO_TYPE=LVDS;
IOBUF PORT "req0_tx_data_p[2]" IO_TYPE=LVDS;
IOBUF PORT "req0_tx_data_p[3]" IO_TYPE=LVDS;

# Requester link 1, bank 6 (left), LVDS
LOCATE COMP "req1_rx_clk_p" SITE "R7";
LOCATE COMP "req1_rx_data_p[0]" SITE "R6";
LOCATE COMP "req1_rx_data_p[1]" SITE "U6";
LOCATE COMP "req1_rx_data_p[2]" SITE "R4";
LOCATE COMP "req1_rx_data_p[3]" SITE "T4";
LOCATE COMP "req1_tx_clk_p" SITE "R1";
LOCATE COMP "req1_tx_data_p[0]" SITE "P2";
LOCATE COMP "req1_tx_data_p[1]" SITE "N1";
LOCATE COMP "req1_tx_data_p[2]" SITE "T1";
LOCATE COMP "req1_tx_data_p[3]" SITE "Y7";
IOBUF PORT "req1_rx_clk_p" IO_TYPE=LVDS DIFFRESISTOR=100;
IOBUF PORT "req1_rx_data_p[0]" IO_TYPE=LVDS DIFFRESISTOR=100;
IOBUF PORT "req1_rx_data_p[1]" IO_TYPE=LVDS DIFFRESISTOR=100;
IOBUF PORT "req1_rx_data_p[2]" IO_TYPE=LVDS DIFFRESISTOR=100;
IOBUF PORT "req1_rx_data_p[3]" IO_TYPE=LVDS DIFFRESISTOR=100;
IOBUF PORT "req1_tx_clk_p" IO_TYPE=LVDS;
IOBUF PORT "req1_tx_data_p[0]" IO_TYPE=LVDS;
IOBUF PORT "req1_tx_data_p[1]" IO_TYPE=LVDS;
IOBUF PORT "req1_tx_data_p[2]" IO_TYPE=LVDS;
IOBUF PORT "req1_tx_data_p[3]" IO_TYPE=LVDS;

# Fabric link 0, bank 2 (right), LVDS
LOCATE COMP "fab0_rx_clk_p" SITE "P27";
LOCATE COMP "fab0_rx_data_p[0]" SITE "N30";
LOCATE COMP "fab0_rx_data_p[1]" SITE "L26";
LOCATE COMP "fab0_rx_data_p[2]" SITE "K27";
LOCATE COMP "fab0_rx_data_p[3]" SITE "K28";
LOCATE COMP "fab0_tx_clk_p" SITE "K31";
LOCATE COMP "fab0_tx_data_p[0]" SITE "H27";
LOCATE COMP "fab0_tx_data_p[1]" SITE "L31";
LOCATE COMP "fab0_tx_data_p[2]" SITE "H31";
LOCATE COMP "fab0_tx_data_p[3]" SITE "F31";
IOBUF PORT "fab0_rx_clk_p" IO_TYPE=LVDS DIFFRESISTOR=100;
IOBUF PORT "fab0_rx_data_p[0]" IO_TYPE=LVDS DIFFRESISTOR=100;
IOBUF PORT "fab0_rx_data_p[1]" IO_TYPE=LVDS DIFFRESISTOR=100;
IOBUF PORT "fab0_rx_data_p[2]" IO_TYPE=LVDS DIFFRESISTOR=100;
IOBUF PORT "fab0_rx_data_p[3]" IO_TYPE=LVDS DIFFRESISTOR=100;
IOBUF PORT "fab0_tx_clk_p" IO_TYPE=LVDS;
IOBUF PORT "fab0_tx_data_p[0]" IO_TYPE=LVDS;
IOBUF PORT "fab0_tx_data_p[1]" IO_TYPE=LVDS;
IOBUF PORT "fab0_tx_data_p[2]" IO_TYPE=LVDS;
IOBUF PORT "fab0_tx_data_p[3]" IO_TYPE=LVDS;

# Fabric link 1, bank 3 (right), LVDS
LOCATE COMP "fab1_rx_clk_p" SITE "R26";
LOCATE COMP "fab1_rx_data_p[0]" SITE "R27";
LOCATE COMP "fab1_rx_data_p[1]" SITE "U27";
LOCATE COMP "fab1_rx_data_p[2]" SITE "R29";
LOCATE COMP "fab1_rx_data_p[3]" SITE "T29";
LOCATE COMP "fab1_tx_clk_p" SITE "R32";
LOCATE COMP "fab1_tx_data_p[0]" SITE "P31";
LOCATE COMP "fab1_tx_data_p[1]" SITE "N32";
LOCATE COMP "fab1_tx_data_p[2]" SITE "T32";
LOCATE COMP "fab1_tx_data_p[3]" SITE "Y26";
IOBUF PORT "fab1_rx_clk_p" IO_TYPE=LVDS DIFFRESISTOR=100;
IOBUF PORT "fab1_rx_data_p[0]" IO_TYPE=LVDS DIFFRESISTOR=100;
IOBUF PORT "fab1_rx_data_p[1]" IO_TYPE=LVDS DIFFRESISTOR=100;
IOBUF PORT "fab1_rx_data_p[2]" IO_TYPE=LVDS DIFFRESISTOR=100;
IOBUF PORT "fab1_rx_data_p[3]" IO_TYPE=LVDS DIFFRESISTOR=100;
IOBUF PORT "fab1_tx_clk_p" IO_TYPE=LVDS;
IOBUF PORT "fab1_tx_data_p[0]" IO_TYPE=LVDS;
IOBUF PORT "fab1_tx_data_p[1]" IO_TYPE=LVDS;
IOBUF PORT "fab1_tx_data_p[2]" IO_TYPE=LVDS;
IOBUF PORT "fab1_tx_data_p[3]" IO_TYPE=LVDS;

# SRAM, banks 0, 1 and 4
LOCATE COMP "sram_clk_out[0]" SITE "C13";
LOCATE COMP "sram_clk_out[1]" SITE "E23";
LOCATE COMP "sram_addr[0]" SITE "A2";
LOCATE COMP "sram_addr[1]" SITE "A3";
LOCATE COMP "sram_addr[2]" SITE "A4";
LOCATE COMP "sram_addr[3]" SITE "A5";
LOCATE COMP "sram_addr[4]" SITE "D7";
LOCATE COMP "sram_addr[5]" SITE "C7";
LOCATE COMP "sram_addr[6]" SITE "B7";
LOCATE COMP "sram_addr[7]" SITE "A7";
LOCATE COMP "sram_addr[8]" SITE "F8";
LOCATE COMP "sram_addr[9]" SITE "E8";
LOCATE COMP "sram_addr[10]" SITE "D8";
LOCATE COMP "sram_addr[11]" SITE "C8";
LOCATE COMP "sram_addr[12]" SITE "AM28";
LOCATE COMP "sram_addr[13]" SITE "AM29";
LOCATE COMP "sram_addr[14]" SITE "AL28";
LOCATE COMP "sram_addr[15]" SITE "AK28";
LOCATE COMP "sram_addr[16]" SITE "AK32";
LOCATE COMP "sram_addr[17]" SITE "AJ32";
LOCATE COMP "sram_addr[18]" SITE "AM30";
LOCATE COMP "sram_addr[19]" SITE "AL30";
LOCATE COMP "sram_bw_n[0]" SITE "B8";
LOCATE COMP "sram_bw_n[1]" SITE "A8";
LOCATE COMP "sram_bw_n[2]" SITE "B17";
LOCATE COMP "sram_bw_n[3]" SITE "C17";
LOCATE COMP "sram_bw_n[4]" SITE "A19";
LOCATE COMP "sram_bw_n[5]" SITE "B19";
LOCATE COMP "sram_bw_n[6]" SITE "A31";
LOCATE COMP "sram_bw_n[7]" SITE "B30";
LOCATE COMP "sram_ce_n" SITE "E17";
LOCATE COMP "sram_we_n" SITE "F17";
LOCATE COMP "sram_adv_ld_n" SITE "A18";
LOCATE COMP "sram_oe_n" SITE "C18";
LOCATE COMP "sram_cke_n" SITE "D18";
LOCATE COMP "sram_zz" SITE "F18";
LOCATE COMP "sram_dq[0]" SITE "F9";
LOCATE COMP "sram_dq[1]" SITE "D9";
LOCATE COMP "sram_dq[2]" SITE "C9";
LOCATE COMP "sram_dq[3]" SITE "A9";
LOCATE COMP "sram_dq[4]" SITE "F10";
LOCATE COMP "sram_dq[5]" SITE "E10";
LOCATE COMP "sram_dq[6]" SITE "D10";
LOCATE COMP "sram_dq[7]" SITE "C10";
LOCATE COMP "sram_dq[8]" SITE "B10";
LOCATE COMP "sram_dq[9]" SITE "A10";
LOCATE COMP "sram_dq[10]" SITE "F11";
LOCATE COMP "sram_dq[11]" SITE "E11";
LOCATE COMP "sram_dq[12]" SITE "D11";
LOCATE COMP "sram_dq[13]" SITE "C11";
LOCATE COMP "sram_dq[14]" SITE "B11";
LOCATE COMP "sram_dq[15]" SITE "A11";
LOCATE COMP "sram_dq[16]" SITE "F13";
LOCATE COMP "sram_dq[17]" SITE "D13";
LOCATE COMP "sram_dq[18]" SITE "A13";
LOCATE COMP "sram_dq[19]" SITE "F14";
LOCATE COMP "sram_dq[20]" SITE "E14";
LOCATE COMP "sram_dq[21]" SITE "D14";
LOCATE COMP "sram_dq[22]" SITE "C14";
LOCATE COMP "sram_dq[23]" SITE "B14";
LOCATE COMP "sram_dq[24]" SITE "A14";
LOCATE COMP "sram_dq[25]" SITE "F15";
LOCATE COMP "sram_dq[26]" SITE "D15";
LOCATE COMP "sram_dq[27]" SITE "C15";
LOCATE COMP "sram_dq[28]" SITE "A15";
LOCATE COMP "sram_dq[29]" SITE "F16";
LOCATE COMP "sram_dq[30]" SITE "E16";
LOCATE COMP "sram_dq[31]" SITE "D16";
LOCATE COMP "sram_dq[32]" SITE "C16";
LOCATE COMP "sram_dq[33]" SITE "B16";
LOCATE COMP "sram_dq[34]" SITE "A16";
LOCATE COMP "sram_dq[35]" SITE "A17";
LOCATE COMP "sram_dq[36]" SITE "C19";
LOCATE COMP "sram_dq[37]" SITE "D19";
LOCATE COMP "sram_dq[38]" SITE "E19";
LOCATE COMP "sram_dq[39]" SITE "F19";
LOCATE COMP "sram_dq[40]" SITE "A20";
LOCATE COMP "sram_dq[41]" SITE "C20";
LOCATE COMP "sram_dq[42]" SITE "D20";
LOCATE COMP "sram_dq[43]" SITE "F20";
LOCATE COMP "sram_dq[44]" SITE "A22";
LOCATE COMP "sram_dq[45]" SITE "B22";
LOCATE COMP "sram_dq[46]" SITE "C22";
LOCATE COMP "sram_dq[47]" SITE "D22";
LOCATE COMP "sram_dq[48]" SITE "E22";
LOCATE COMP "sram_dq[49]" SITE "F22";
LOCATE COMP "sram_dq[50]" SITE "A23";
LOCATE COMP "sram_dq[51]" SITE "B23";
LOCATE COMP "sram_dq[52]" SITE "C23";
LOCATE COMP "sram_dq[53]" SITE "D23";
LOCATE COMP "sram_dq[54]" SITE "F23";
LOCATE COMP "sram_dq[55]" SITE "A24";
LOCATE COMP "sram_dq[56]" SITE "C24";
LOCATE COMP "sram_dq[57]" SITE "D24";
LOCATE COMP "sram_dq[58]" SITE "F24";
LOCATE COMP "sram_dq[59]" SITE "A25";
LOCATE COMP "sram_dq[60]" SITE "B25";
LOCATE COMP "sram_dq[61]" SITE "C25";
LOCATE COMP "sram_dq[62]" SITE "D25";
LOCATE COMP "sram_dq[63]" SITE "E25";
LOCATE COMP "sram_dq[64]" SITE "F25";
LOCATE COMP "sram_dq[65]" SITE "A26";
LOCATE COMP "sram_dq[66]" SITE "B26";
LOCATE COMP "sram_dq[67]" SITE "C26";
LOCATE COMP "sram_dq[68]" SITE "D26";
LOCATE COMP "sram_dq[69]" SITE "A28";
LOCATE COMP "sram_dq[70]" SITE "A29";
LOCATE COMP "sram_dq[71]" SITE "A30";
IOBUF PORT "sram_clk_out[0]" IO_TYPE=LVCMOS33 SLEWRATE=FAST DRIVE=8;
IOBUF PORT "sram_clk_out[1]" IO_TYPE=LVCMOS33 SLEWRATE=FAST DRIVE=8;
IOBUF PORT "sram_addr[0]" IO_TYPE=LVCMOS33 SLEWRATE=FAST DRIVE=8;
IOBUF PORT "sram_addr[1]" IO_TYPE=LVCMOS33 SLEWRATE=FAST DRIVE=8;
IOBUF PORT "sram_addr[2]" IO_TYPE=LVCMOS33 SLEWRATE=FAST DRIVE=8;
IOBUF PORT "sram_addr[3]" IO_TYPE=LVCMOS33 SLEWRATE=FAST DRIVE=8;
IOBUF PORT "sram_addr[4]" IO_TYPE=LVCMOS33 SLEWRATE=FAST DRIVE=8;
IOBUF PORT "sram_addr[5]" IO_TYPE=LVCMOS33 SLEWRATE=FAST DRIVE=8;
IOBUF PORT "sram_addr[6]" IO_TYPE=LVCMOS33 SLEWRATE=FAST DRIVE=8;
IOBUF PORT "sram_addr[7]" IO_TYPE=LVCMOS33 SLEWRATE=FAST DRIVE=8;
IOBUF PORT "sram_addr[8]" IO_TYPE=LVCMOS33 SLEWRATE=FAST DRIVE=8;
IOBUF PORT "sram_addr[9]" IO_TYPE=LVCMOS33 SLEWRATE=FAST DRIVE=8;
IOBUF PORT "sram_addr[10]" IO_TYPE=LVCMOS33 SLEWRATE=FAST DRIVE=8;
IOBUF PORT "sram_addr[11]" IO_TYPE=LVCMOS33 SLEWRATE=FAST DRIVE=8;
IOBUF PORT "sram_addr[12]" IO_TYPE=LVCMOS33 SLEWRATE=FAST DRIVE=8;
IOBUF PORT "sram_addr[13]" IO_TYPE=LVCMOS33 SLEWRATE=FAST DRIVE=8;
IOBUF PORT "sram_addr[14]" IO_TYPE=LVCMOS33 SLEWRATE=FAST DRIVE=8;
IOBUF PORT "sram_addr[15]" IO_TYPE=LVCMOS33 SLEWRATE=FAST DRIVE=8;
IOBUF PORT "sram_addr[16]" IO_TYPE=LVCMOS33 SLEWRATE=FAST DRIVE=8;
IOBUF PORT "sram_addr[17]" IO_TYPE=LVCMOS33 SLEWRATE=FAST DRIVE=8;
IOBUF PORT "sram_addr[18]" IO_TYPE=LVCMOS33 SLEWRATE=FAST DRIVE=8;
IOBUF PORT "sram_addr[19]" IO_TYPE=LVCMOS33 SLEWRATE=FAST DRIVE=8;
IOBUF PORT "sram_bw_n[0]" IO_TYPE=LVCMOS33 SLEWRATE=FAST DRIVE=8;
IOBUF PORT "sram_bw_n[1]" IO_TYPE=LVCMOS33 SLEWRATE=FAST DRIVE=8;
IOBUF PORT "sram_bw_n[2]" IO_TYPE=LVCMOS33 SLEWRATE=FAST DRIVE=8;
IOBUF PORT "sram_bw_n[3]" IO_TYPE=LVCMOS33 SLEWRATE=FAST DRIVE=8;
IOBUF PORT "sram_bw_n[4]" IO_TYPE=LVCMOS33 SLEWRATE=FAST DRIVE=8;
IOBUF PORT "sram_bw_n[5]" IO_TYPE=LVCMOS33 SLEWRATE=FAST DRIVE=8;
IOBUF PORT "sram_bw_n[6]" IO_TYPE=LVCMOS33 SLEWRATE=FAST DRIVE=8;
IOBUF PORT "sram_bw_n[7]" IO_TYPE=LVCMOS33 SLEWRATE=FAST DRIVE=8;
IOBUF PORT "sram_ce_n" IO_TYPE=LVCMOS33 SLEWRATE=FAST DRIVE=8;
IOBUF PORT "sram_we_n" IO_TYPE=LVCMOS33 SLEWRATE=FAST DRIVE=8;
IOBUF PORT "sram_adv_ld_n" IO_TYPE=LVCMOS33 SLEWRATE=FAST DRIVE=8;
IOBUF PORT "sram_oe_n" IO_TYPE=LVCMOS33 SLEWRATE=FAST DRIVE=8;
IOBUF PORT "sram_cke_n" IO_TYPE=LVCMOS33 SLEWRATE=FAST DRIVE=8;
IOBUF PORT "sram_zz" IO_TYPE=LVCMOS33 SLEWRATE=FAST DRIVE=8;
IOBUF PORT "sram_dq[0]" IO_TYPE=LVCMOS33 SLEWRATE=FAST DRIVE=8;
IOBUF PORT "sram_dq[1]" IO_TYPE=LVCMOS33 SLEWRATE=FAST DRIVE=8;
IOBUF PORT "sram_dq[2]" IO_TYPE=LVCMOS33 SLEWRATE=FAST DRIVE=8;
IOBUF PORT "sram_dq[3]" IO_TYPE=LVCMOS33 SLEWRATE=FAST DRIVE=8;
IOBUF PORT "sram_dq[4]" IO_TYPE=LVCMOS33 SLEWRATE=FAST DRIVE=8;
IOBUF PORT "sram_dq[5]" IO_TYPE=LVCMOS33 SLEWRATE=FAST DRIVE=8;
IOBUF PORT "sram_dq[6]" IO_TYPE=LVCMOS33 SLEWRATE=FAST DRIVE=8;
IOBUF PORT "sram_dq[7]" IO_TYPE=LVCMOS33 SLEWRATE=FAST DRIVE=8;
IOBUF PORT "sram_dq[8]" IO_TYPE=LVCMOS33 SLEWRATE=FAST DRIVE=8;
IOBUF PORT "sram_dq[9]" IO_TYPE=LVCMOS33 SLEWRATE=FAST DRIVE=8;
IOBUF PORT "sram_dq[10]" IO_TYPE=LVCMOS33 SLEWRATE=FAST DRIVE=8;
IOBUF PORT "sram_dq[11]" IO_TYPE=LVCMOS33 SLEWRATE=FAST DRIVE=8;
IOBUF PORT "sram_dq[12]" IO_TYPE=LVCMOS33 SLEWRATE=FAST DRIVE=8;
IOBUF PORT "sram_dq[13]" IO_TYPE=LVCMOS33 SLEWRATE=FAST DRIVE=8;
IOBUF PORT "sram_dq[14]" IO_TYPE=LVCMOS33 SLEWRATE=FAST DRIVE=8;
IOBUF PORT "sram_dq[15]" IO_TYPE=LVCMOS33 SLEWRATE=FAST DRIVE=8;
IOBUF PORT "sram_dq[16]" IO_TYPE=LVCMOS33 SLEWRATE=FAST DRIVE=8;
IOBUF PORT "sram_dq[17]" IO_TYPE=LVCMOS33 SLEWRATE=FAST DRIVE=8;
IOBUF PORT "sram_dq[18]" IO_TYPE=LVCMOS33 SLEWRATE=FAST DRIVE=8;
IOBUF PORT "sram_dq[19]" IO_TYPE=LVCMOS33 SLEWRATE=FAST DRIVE=8;
IOBUF PORT "sram_dq[20]" IO_TYPE=LVCMOS33 SLEWRATE=FAST DRIVE=8;
IOBUF PORT "sram_dq[21]" IO_TYPE=LVCMOS33 SLEWRATE=FAST DRIVE=8;
IOBUF PORT "sram_dq[22]" IO_TYPE=LVCMOS33 SLEWRATE=FAST DRIVE=8;
IOBUF PORT "sram_dq[23]" IO_TYPE=LVCMOS33 SLEWRATE=FAST DRIVE=8;
IOBUF PORT "sram_dq[24]" IO_TYPE=LVCMOS33 SLEWRATE=FAST DRIVE=8;
IOBUF PORT "sram_dq[25]" IO_TYPE=LVCMOS33 SLEWRATE=FAST DRIVE=8;
IOBUF PORT "sram_dq[26]" IO_TYPE=LVCMOS33 SLEWRATE=FAST DRIVE=8;
IOBUF PORT "sram_dq[27]" IO_TYPE=LVCMOS33 SLEWRATE=FAST DRIVE=8;
IOBUF PORT "sram_dq[28]" IO_TYPE=LVCMOS33 SLEWRATE=FAST DRIVE=8;
IOBUF PORT "sram_dq[29]" IO_TYPE=LVCMOS33 SLEWRATE=FAST DRIVE=8;
IOBUF PORT "sram_dq[30]" IO_TYPE=LVCMOS33 SLEWRATE=FAST DRIVE=8;
IOBUF PORT "sram_dq[31]" IO_TYPE=LVCMOS33 SLEWRATE=FAST DRIVE=8;
IOBUF PORT "sram_dq[32]" IO_TYPE=LVCMOS33 SLEWRATE=FAST DRIVE=8;
IOBUF PORT "sram_dq[33]" IO_TYPE=LVCMOS33 SLEWRATE=FAST DRIVE=8;
IOBUF PORT "sram_dq[34]" IO_TYPE=LVCMOS33 SLEWRATE=FAST DRIVE=8;
IOBUF PORT "sram_dq[35]" IO_TYPE=LVCMOS33 SLEWRATE=FAST DRIVE=8;
IOBUF PORT "sram_dq[36]" IO_TYPE=LVCMOS33 SLEWRATE=FAST DRIVE=8;
IOBUF PORT "sram_dq[37]" IO_TYPE=LVCMOS33 SLEWRATE=FAST DRIVE=8;
IOBUF PORT "sram_dq[38]" IO_TYPE=LVCMOS33 SLEWRATE=FAST DRIVE=8;
IOBUF PORT "sram_dq[39]" IO_TYPE=LVCMOS33 SLEWRATE=FAST DRIVE=8;
IOBUF PORT "sram_dq[40]" IO_TYPE=LVCMOS33 SLEWRATE=FAST DRIVE=8;
IOBUF PORT "sram_dq[41]" IO_TYPE=LVCMOS33 SLEWRATE=FAST DRIVE=8;
IOBUF PORT "sram_dq[42]" IO_TYPE=LVCMOS33 SLEWRATE=FAST DRIVE=8;
IOBUF PORT "sram_dq[43]" IO_TYPE=LVCMOS33 SLEWRATE=FAST DRIVE=8;
IOBUF PORT "sram_dq[44]" IO_TYPE=LVCMOS33 SLEWRATE=FAST DRIVE=8;
IOBUF PORT "sram_dq[45]" IO_TYPE=LVCMOS33 SLEWRATE=FAST DRIVE=8;
IOBUF PORT "sram_dq[46]" IO_TYPE=LVCMOS33 SLEWRATE=FAST DRIVE=8;
IOBUF PORT "sram_dq[47]" IO_TYPE=LVCMOS33 SLEWRATE=FAST DRIVE=8;
IOBUF PORT "sram_dq[48]" IO_TYPE=LVCMOS33 SLEWRATE=FAST DRIVE=8;
IOBUF PORT "sram_dq[49]" IO_TYPE=LVCMOS33 SLEWRATE=FAST DRIVE=8;
IOBUF PORT "sram_dq[50]" IO_TYPE=LVCMOS33 SLEWRATE=FAST DRIVE=8;
IOBUF PORT "sram_dq[51]" IO_TYPE=LVCMOS33 SLEWRATE=FAST DRIVE=8;
IOBUF PORT "sram_dq[52]" IO_TYPE=LVCMOS33 SLEWRATE=FAST DRIVE=8;
IOBUF PORT "sram_dq[53]" IO_TYPE=LVCMOS33 SLEWRATE=FAST DRIVE=8;
IOBUF PORT "sram_dq[54]" IO_TYPE=LVCMOS33 SLEWRATE=FAST DRIVE=8;
IOBUF PORT "sram_dq[55]" IO_TYPE=LVCMOS33 SLEWRATE=FAST DRIVE=8;
IOBUF PORT "sram_dq[56]" IO_TYPE=LVCMOS33 SLEWRATE=FAST DRIVE=8;
IOBUF PORT "sram_dq[57]" IO_TYPE=LVCMOS33 SLEWRATE=FAST DRIVE=8;
IOBUF PORT "sram_dq[58]" IO_TYPE=LVCMOS33 SLEWRATE=FAST DRIVE=8;
IOBUF PORT "sram_dq[59]" IO_TYPE=LVCMOS33 SLEWRATE=FAST DRIVE=8;
IOBUF PORT "sram_dq[60]" IO_TYPE=LVCMOS33 SLEWRATE=FAST DRIVE=8;
IOBUF PORT "sram_dq[61]" IO_TYPE=LVCMOS33 SLEWRATE=FAST DRIVE=8;
IOBUF PORT "sram_dq[62]" IO_TYPE=LVCMOS33 SLEWRATE=FAST DRIVE=8;
IOBUF PORT "sram_dq[63]" IO_TYPE=LVCMOS33 SLEWRATE=FAST DRIVE=8;
IOBUF PORT "sram_dq[64]" IO_TYPE=LVCMOS33 SLEWRATE=FAST DRIVE=8;
IOBUF PORT "sram_dq[65]" IO_TYPE=LVCMOS33 SLEWRATE=FAST DRIVE=8;
IOBUF PORT "sram_dq[66]" IO_TYPE=LVCMOS33 SLEWRATE=FAST DRIVE=8;
IOBUF PORT "sram_dq[67]" IO_TYPE=LVCMOS33 SLEWRATE=FAST DRIVE=8;
IOBUF PORT "sram_dq[68]" IO_TYPE=LVCMOS33 SLEWRATE=FAST DRIVE=8;
IOBUF PORT "sram_dq[69]" IO_TYPE=LVCMOS33 SLEWRATE=FAST DRIVE=8;
IOBUF PORT "sram_dq[70]" IO_TYPE=LVCMOS33 SLEWRATE=FAST DRIVE=8;
IOBUF PORT "sram_dq[71]" IO_TYPE=LVCMOS33 SLEWRATE=FAST DRIVE=8;

# Management port, bank 4
LOCATE COMP "mgmt_ad[0]" SITE "AK31";
LOCATE COMP "mgmt_ad[1]" SITE "AJ31";
LOCATE COMP "mgmt_ad[2]" SITE "AM31";
LOCATE COMP "mgmt_ad[3]" SITE "AL32";
LOCATE COMP "mgmt_ad[4]" SITE "AG28";
LOCATE COMP "mgmt_ad[5]" SITE "AG29";
LOCATE COMP "mgmt_ad[6]" SITE "AJ28";
LOCATE COMP "mgmt_ad[7]" SITE "AH28";
LOCATE COMP "mgmt_ale" SITE "AH30";
LOCATE COMP "mgmt_rd_n" SITE "AG30";
LOCATE COMP "mgmt_wr_n" SITE "AK29";
LOCATE COMP "mgmt_int_n" SITE "AK30";
IOBUF PORT "mgmt_ad[0]" IO_TYPE=LVCMOS33;
IOBUF PORT "mgmt_ad[1]" IO_TYPE=LVCMOS33;
IOBUF PORT "mgmt_ad[2]" IO_TYPE=LVCMOS33;
IOBUF PORT "mgmt_ad[3]" IO_TYPE=LVCMOS33;
IOBUF PORT "mgmt_ad[4]" IO_TYPE=LVCMOS33;
IOBUF PORT "mgmt_ad[5]" IO_TYPE=LVCMOS33;
IOBUF PORT "mgmt_ad[6]" IO_TYPE=LVCMOS33;
IOBUF PORT "mgmt_ad[7]" IO_TYPE=LVCMOS33;
IOBUF PORT "mgmt_ale" IO_TYPE=LVCMOS33;
IOBUF PORT "mgmt_rd_n" IO_TYPE=LVCMOS33;
IOBUF PORT "mgmt_wr_n" IO_TYPE=LVCMOS33;
IOBUF PORT "mgmt_int_n" IO_TYPE=LVCMOS33 DRIVE=4;

# Reset and status LEDs, bank 8, clear of the SPI flash pins
LOCATE COMP "reset_n" SITE "AG1";
LOCATE COMP "led_link[0]" SITE "AH1";
LOCATE COMP "led_link[1]" SITE "AJ1";
LOCATE COMP "led_link[2]" SITE "AK1";
LOCATE COMP "led_link[3]" SITE "AH3";
LOCATE COMP "led_ready" SITE "AK3";
IOBUF PORT "reset_n" IO_TYPE=LVCMOS33 PULLMODE=UP;
IOBUF PORT "led_link[0]" IO_TYPE=LVCMOS33 DRIVE=4;
IOBUF PORT "led_link[1]" IO_TYPE=LVCMOS33 DRIVE=4;
IOBUF PORT "led_link[2]" IO_TYPE=LVCMOS33 DRIVE=4;
IOBUF PORT "led_link[3]" IO_TYPE=LVCMOS33 DRIVE=4;
IOBUF PORT "led_ready" IO_TYPE=LVCMOS33 DRIVE=4;
