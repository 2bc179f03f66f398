Pin and bank plan
=================

The bridge uses 207 of the 365 I/O of the LFE5U-85F in the CABGA756 package.
The four links run LVDS on the left and right banks at a VCCIO of 2.5 V, with
the requester links on the left and the fabric links on the right. The SRAM,
the management port, the reference clock, the reset input and the status LEDs
sit in the 3.3 V banks on the top and bottom. The pins, I/O standards and clock
frequencies are given in ``constraints/bridge_top.lpf``, and ``make pins``
checks them against the Trellis device database and against the port list of
``bridge_top``.

Banks
-----

The pin counts include the complement pin of every LVDS pair.

====  ======  =====  ====  ==========  ===================================================
Bank  Side    VCCIO  Used  In package  Use
====  ======  =====  ====  ==========  ===================================================
0     top     3.3 V    54          56  reference clock, SRAM part A data, byte writes 0-3,
                                       clock 0, address 0-11
1     top     3.3 V    47          48  SRAM part B data, byte writes 4-7, clock 1, control
2     right   2.5 V    20          48  fabric link 0
3     right   2.5 V    20          64  fabric link 1
4     bottom  3.3 V    20          24  SRAM address 12-19, management port
6     left    2.5 V    20          64  requester link 1
7     left    2.5 V    20          48  requester link 0
8     bottom  3.3 V     6          13  reset input and status LEDs
====  ======  =====  ====  ==========  ===================================================

Bank 8 is the configuration bank. Its pins used here are clear of the SPI
flash pins (D0 to D3, CSSPIN and SN), so you can keep a quad SPI flash on the
configuration port.

Clocks
------

Three PLLs run from the 25 MHz reference on pin B3. The left transmit PLL sits
next to that pin and takes its dedicated input. The other two take the
reference through the fabric.

==================  =================  ==============  ======  ====================================================
PLL                 Site               Reference       VCO     Outputs
==================  =================  ==============  ======  ====================================================
core PLL            X2/Y94/EHXPLL_LL   fabric          720     CLKOP 90 ``core_clk`` (feedback),
                                                                CLKOS 120 ``sram_clk``,
                                                                CLKOS2 120 at 285 degrees ``sram_cap_clk``
left transmit PLL   X1/Y4/EHXPLL_UL    B3, dedicated   600     CLKOP 300 to the bank 7 and 6 edge clocks (feedback),
                                                                CLKOS 150 ``tx_clk_left``, CLKOS2 50 ``mgmt_clk``
right transmit PLL  X125/Y4/EHXPLL_UR  fabric          600     CLKOP 300 to the bank 2 and 3 edge clocks (feedback),
                                                                CLKOS 150 ``tx_clk``
==================  =================  ==============  ======  ====================================================

All frequencies are in MHz. The reference divider is 5 and the feedback divider
18 in the core PLL, and 1 and 12 in the transmit PLLs. In each transmit PLL,
CLKOS has the same phase setting as CLKOP, so the 150 MHz clock rises with
every second edge of the 300 MHz edge clock. ``sram_cap_clk`` follows
``sram_clk`` by 285 degrees (CLKOS2_CPHASE 8 and CLKOS2_FPHASE 6 against
CLKOS_CPHASE 4), the capture phase that the SRAM interface timing derives.

A PLL output reaches only the edge clocks of its own side of the device, so
each side has its own transmit PLL. ``tx_clk`` from the right PLL clocks the
transmit logic of all four links and the fabric-link DDR cells. The
requester-link words cross to ``tx_clk_left`` through an eight-word elastic
buffer. Both PLLs lock to the same reference, so the buffer fill only wanders
by jitter. The buffer adds about eight ``tx_clk`` cycles (53 ns) to the
requester transmit path and nothing to the fabric transmit path, which carries
the latency-bound reads.

Each link bank has two edge clocks, one for the receiver and one for the
transmitter. A side has two CLKDIVF, and CLKDIV0 divides ECLK0 and CLKDIV1
divides ECLK1 of either bank of the side. The two receive links of a side
therefore use different edge clock indices.

====  ===========================  ===========================  =================  ==========
Bank  ECLK0                        ECLK1                        Receive CLKDIVF    Domain
====  ===========================  ===========================  =================  ==========
7     receive, ECLKSYNC0_BK7       transmit, ECLKSYNC1_BK7      X0/Y46/CLKDIV0     rx_clk[0]
6     transmit, ECLKSYNC0_BK6      receive, ECLKSYNC1_BK6       X0/Y46/CLKDIV1     rx_clk[1]
2     receive, ECLKSYNC0_BK2       transmit, ECLKSYNC1_BK2      X126/Y46/CLKDIV0   rx_clk[2]
3     transmit, ECLKSYNC0_BK3      receive, ECLKSYNC1_BK3       X126/Y46/CLKDIV1   rx_clk[3]
====  ===========================  ===========================  =================  ==========

The ECLKSYNCB sites of banks 7 and 2 are at X0/Y46 and X126/Y46, those of banks
6 and 3 at X0/Y47 and X126/Y47. The two bridge ECLKSYNCB and the ECLKBRIDGECS
are not used. Ten global clocks are used: ``core_clk``, ``sram_clk``,
``sram_cap_clk``, ``tx_clk``, ``tx_clk_left``, ``mgmt_clk`` and the four
``rx_clk``.

nextpnr-ecp5 hands out the two edge clocks of a bank in the order of the
instance names of the DDR cells, and it takes the cells that have a DELAYF in
a later pass. Every transmit lane therefore has a DELAYF too, and the generate
blocks of ``bridge_top`` are named ``eclk0_*`` and ``eclk1_*`` after the edge
clock each must receive. Renaming them can make the receive CLKDIVF unroutable.

Receive timing
~~~~~~~~~~~~~~

The forwarded 300 MHz clock enters on the PCLKT pin of its bank and drives the
receive edge clock directly. nextpnr-ecp5 cannot place DLLDELD, so the quarter
period shift of the forwarded clock moves to the data lanes. Every receive data
lane passes through a DELAYF that starts at 32 taps, about 0.8 ns at an assumed
25 ps a tap. DDRDLLA is not used, because only DLLDELD and DQSBUFM take its
code. Each delay can be stepped from its default with the MOVE and DIRECTION
inputs of its DELAYF. They are tied off until the management port exists.

==================  ============  ====================
Delay               Default taps  Default delay
==================  ============  ====================
receive data lane   32            0.8 ns (assumed)
transmit data lane  0             0
transmit clock      0             0
==================  ============  ====================

Start-up
~~~~~~~~

The whole-bridge reset is the reset pin or the loss of lock of any PLL. After
it ends, a sequencer in ``mgmt_clk`` stops all edge clocks, releases the
CLKDIVF and DDR cell resets while they are stopped, and restarts them, so that
every gearbox starts on the same edge. The link domains leave reset only after
this sequence, each through its own synchronizer (asynchronous assertion,
synchronized release). The core, SRAM and management domains follow the
whole-bridge reset directly.

Link pins
---------

Only the true pin of each LVDS pair is named in the constraints. The buffer
takes the complement pin in the Pair column with it. Transmit pairs use PIO A
of an A/B pair, because the true LVDS driver of a left or right PIO group is
connected to that pair only. nextpnr-ecp5 also accepts LVDS outputs on PIO C,
so ``make pins`` checks this rule. Receive pairs use the internal 100 ohm
termination (``DIFFRESISTOR=100``). The forwarded clock of each receiver is on
a PCLKT pin, which has a dedicated path to the edge clocks of its bank.

=================  ===  ====  ====  =======  ==================
Port               Pin  Pair  Bank  IO_TYPE  Pin function
=================  ===  ====  ====  =======  ==================
req0_rx_clk_p      P6   P7    7     LVDS     PCLKT7_0, LDQ41
req0_rx_data_p[0]  N3   N4    7     LVDS     GR_PCLK7_1, LDQS41
req0_rx_data_p[1]  L7   L6    7     LVDS     GR_PCLK7_0, LDQ41
req0_rx_data_p[2]  K6   K7    7     LVDS     LDQ41
req0_rx_data_p[3]  K5   L4    7     LVDS     LDQ41
req0_tx_clk_p      K2   J1    7     LVDS     LDQS29
req0_tx_data_p[0]  H6   H5    7     LVDS     LDQ41
req0_tx_data_p[1]  L2   L3    7     LVDS     LDQ29
req0_tx_data_p[2]  H2   H3    7     LVDS     LDQ29
req0_tx_data_p[3]  F2   E1    7     LVDS     LDQ29
req1_rx_clk_p      R7   T7    6     LVDS     PCLKT6_0, LDQ53
req1_rx_data_p[0]  R6   T6    6     LVDS     GR_PCLK6_0, LDQ53
req1_rx_data_p[1]  U6   U7    6     LVDS     GR_PCLK6_1, LDQ53
req1_rx_data_p[2]  R4   T5    6     LVDS     LDQS53
req1_rx_data_p[3]  T4   U5    6     LVDS     LDQ53
req1_tx_clk_p      R1   T2    6     LVDS     LDQS65
req1_tx_data_p[0]  P2   P3    6     LVDS     LDQ65
req1_tx_data_p[1]  N1   P1    6     LVDS     LDQ65
req1_tx_data_p[2]  T1   U1    6     LVDS     LDQ65
req1_tx_data_p[3]  Y7   Y6    6     LVDS     LDQ77
fab0_rx_clk_p      P27  P26   2     LVDS     PCLKT2_0, RDQ41
fab0_rx_data_p[0]  N30  N29   2     LVDS     GR_PCLK2_1, RDQS41
fab0_rx_data_p[1]  L26  L27   2     LVDS     GR_PCLK2_0, RDQ41
fab0_rx_data_p[2]  K27  K26   2     LVDS     RDQ41
fab0_rx_data_p[3]  K28  L29   2     LVDS     RDQ41
fab0_tx_clk_p      K31  J32   2     LVDS     RDQS29
fab0_tx_data_p[0]  H27  H28   2     LVDS     RDQ41
fab0_tx_data_p[1]  L31  L30   2     LVDS     RDQ29
fab0_tx_data_p[2]  H31  H30   2     LVDS     RDQ29
fab0_tx_data_p[3]  F31  E32   2     LVDS     RDQ29
fab1_rx_clk_p      R26  T26   3     LVDS     PCLKT3_0, RDQ53
fab1_rx_data_p[0]  R27  T27   3     LVDS     GR_PCLK3_0, RDQ53
fab1_rx_data_p[1]  U27  U26   3     LVDS     GR_PCLK3_1, RDQ53
fab1_rx_data_p[2]  R29  T28   3     LVDS     RDQS53
fab1_rx_data_p[3]  T29  U28   3     LVDS     RDQ53
fab1_tx_clk_p      R32  T31   3     LVDS     RDQS65
fab1_tx_data_p[0]  P31  P30   3     LVDS     RDQ65
fab1_tx_data_p[1]  N32  P32   3     LVDS     RDQ65
fab1_tx_data_p[2]  T32  U32   3     LVDS     RDQ65
fab1_tx_data_p[3]  Y26  Y27   3     LVDS     RDQ77
=================  ===  ====  ====  =======  ==================


SRAM pins
---------

The two 36-bit synchronous SRAM parts are used side by side as one 72-bit
port. They share the address and control pins and have a clock each. Every
SRAM pin has its register in the I/O cell. Address, byte writes and control
are registered on ``sram_clk``. The input, output and tristate registers of
every data pin share one I/O cell and run on ``sram_cap_clk``. The clocks are
forwarded inverted through ODDRX1F, so that address and control change half a
period before the SRAM samples them. While the SRAM domain is in reset, the
forwarded clocks stop, the data pins are not driven and the outputs are held at
the levels below.

=================  ======  ==========================================
Output             Level   Effect
=================  ======  ==========================================
``sram_ce_n``      1       part deselected
``sram_adv_ld_n``  0       every cycle loads, so the deselect is taken
``sram_we_n``      1       read cycle
``sram_oe_n``      1       data outputs off
``sram_cke_n``     0       clock enabled
``sram_zz``        0       sleep mode off
``sram_bw_n``      all 1   no byte written
``sram_addr``      0
=================  ======  ==========================================

The outputs and the data pins use ``SLEWRATE=FAST`` and ``DRIVE=8``.

===============  ====  ====  ====  ========  =============
Port             Pin   Pair  Bank  IO_TYPE   Pin function
===============  ====  ====  ====  ========  =============
sram_clk_out[0]  C13   -     0     LVCMOS33  -
sram_clk_out[1]  E23   -     1     LVCMOS33  -
sram_addr[0]     A2    -     0     LVCMOS33  -
sram_addr[1]     A3    -     0     LVCMOS33  -
sram_addr[2]     A4    -     0     LVCMOS33  -
sram_addr[3]     A5    -     0     LVCMOS33  -
sram_addr[4]     D7    -     0     LVCMOS33  -
sram_addr[5]     C7    -     0     LVCMOS33  -
sram_addr[6]     B7    -     0     LVCMOS33  -
sram_addr[7]     A7    -     0     LVCMOS33  -
sram_addr[8]     F8    -     0     LVCMOS33  -
sram_addr[9]     E8    -     0     LVCMOS33  -
sram_addr[10]    D8    -     0     LVCMOS33  -
sram_addr[11]    C8    -     0     LVCMOS33  -
sram_addr[12]    AM28  -     4     LVCMOS33  -
sram_addr[13]    AM29  -     4     LVCMOS33  -
sram_addr[14]    AL28  -     4     LVCMOS33  -
sram_addr[15]    AK28  -     4     LVCMOS33  -
sram_addr[16]    AK32  -     4     LVCMOS33  -
sram_addr[17]    AJ32  -     4     LVCMOS33  -
sram_addr[18]    AM30  -     4     LVCMOS33  -
sram_addr[19]    AL30  -     4     LVCMOS33  -
sram_bw_n[0]     B8    -     0     LVCMOS33  -
sram_bw_n[1]     A8    -     0     LVCMOS33  -
sram_bw_n[2]     B17   -     0     LVCMOS33  PCLKC0_1
sram_bw_n[3]     C17   -     0     LVCMOS33  PCLKT0_0
sram_bw_n[4]     A19   -     1     LVCMOS33  -
sram_bw_n[5]     B19   -     1     LVCMOS33  -
sram_bw_n[6]     A31   -     1     LVCMOS33  -
sram_bw_n[7]     B30   -     1     LVCMOS33  URC_GPLL1C_IN
sram_ce_n        E17   -     1     LVCMOS33  PCLKT1_1
sram_we_n        F17   -     1     LVCMOS33  PCLKC1_1
sram_adv_ld_n    A18   -     1     LVCMOS33  PCLKT1_0
sram_oe_n        C18   -     1     LVCMOS33  PCLKC1_0
sram_cke_n       D18   -     1     LVCMOS33  GR_PCLK1_0
sram_zz          F18   -     1     LVCMOS33  GR_PCLK1_1
sram_dq[0]       F9    -     0     LVCMOS33  -
sram_dq[1]       D9    -     0     LVCMOS33  -
sram_dq[2]       C9    -     0     LVCMOS33  -
sram_dq[3]       A9    -     0     LVCMOS33  -
sram_dq[4]       F10   -     0     LVCMOS33  -
sram_dq[5]       E10   -     0     LVCMOS33  -
sram_dq[6]       D10   -     0     LVCMOS33  -
sram_dq[7]       C10   -     0     LVCMOS33  -
sram_dq[8]       B10   -     0     LVCMOS33  -
sram_dq[9]       A10   -     0     LVCMOS33  -
sram_dq[10]      F11   -     0     LVCMOS33  -
sram_dq[11]      E11   -     0     LVCMOS33  -
sram_dq[12]      D11   -     0     LVCMOS33  -
sram_dq[13]      C11   -     0     LVCMOS33  -
sram_dq[14]      B11   -     0     LVCMOS33  -
sram_dq[15]      A11   -     0     LVCMOS33  -
sram_dq[16]      F13   -     0     LVCMOS33  -
sram_dq[17]      D13   -     0     LVCMOS33  -
sram_dq[18]      A13   -     0     LVCMOS33  -
sram_dq[19]      F14   -     0     LVCMOS33  -
sram_dq[20]      E14   -     0     LVCMOS33  -
sram_dq[21]      D14   -     0     LVCMOS33  -
sram_dq[22]      C14   -     0     LVCMOS33  -
sram_dq[23]      B14   -     0     LVCMOS33  -
sram_dq[24]      A14   -     0     LVCMOS33  -
sram_dq[25]      F15   -     0     LVCMOS33  -
sram_dq[26]      D15   -     0     LVCMOS33  -
sram_dq[27]      C15   -     0     LVCMOS33  -
sram_dq[28]      A15   -     0     LVCMOS33  -
sram_dq[29]      F16   -     0     LVCMOS33  -
sram_dq[30]      E16   -     0     LVCMOS33  -
sram_dq[31]      D16   -     0     LVCMOS33  -
sram_dq[32]      C16   -     0     LVCMOS33  -
sram_dq[33]      B16   -     0     LVCMOS33  GR_PCLK0_1
sram_dq[34]      A16   -     0     LVCMOS33  GR_PCLK0_0
sram_dq[35]      A17   -     0     LVCMOS33  PCLKT0_1
sram_dq[36]      C19   -     1     LVCMOS33  -
sram_dq[37]      D19   -     1     LVCMOS33  -
sram_dq[38]      E19   -     1     LVCMOS33  -
sram_dq[39]      F19   -     1     LVCMOS33  -
sram_dq[40]      A20   -     1     LVCMOS33  -
sram_dq[41]      C20   -     1     LVCMOS33  -
sram_dq[42]      D20   -     1     LVCMOS33  -
sram_dq[43]      F20   -     1     LVCMOS33  -
sram_dq[44]      A22   -     1     LVCMOS33  -
sram_dq[45]      B22   -     1     LVCMOS33  -
sram_dq[46]      C22   -     1     LVCMOS33  -
sram_dq[47]      D22   -     1     LVCMOS33  -
sram_dq[48]      E22   -     1     LVCMOS33  -
sram_dq[49]      F22   -     1     LVCMOS33  -
sram_dq[50]      A23   -     1     LVCMOS33  -
sram_dq[51]      B23   -     1     LVCMOS33  -
sram_dq[52]      C23   -     1     LVCMOS33  -
sram_dq[53]      D23   -     1     LVCMOS33  -
sram_dq[54]      F23   -     1     LVCMOS33  -
sram_dq[55]      A24   -     1     LVCMOS33  -
sram_dq[56]      C24   -     1     LVCMOS33  -
sram_dq[57]      D24   -     1     LVCMOS33  -
sram_dq[58]      F24   -     1     LVCMOS33  -
sram_dq[59]      A25   -     1     LVCMOS33  -
sram_dq[60]      B25   -     1     LVCMOS33  -
sram_dq[61]      C25   -     1     LVCMOS33  -
sram_dq[62]      D25   -     1     LVCMOS33  -
sram_dq[63]      E25   -     1     LVCMOS33  -
sram_dq[64]      F25   -     1     LVCMOS33  -
sram_dq[65]      A26   -     1     LVCMOS33  -
sram_dq[66]      B26   -     1     LVCMOS33  -
sram_dq[67]      C26   -     1     LVCMOS33  -
sram_dq[68]      D26   -     1     LVCMOS33  -
sram_dq[69]      A28   -     1     LVCMOS33  -
sram_dq[70]      A29   -     1     LVCMOS33  -
sram_dq[71]      A30   -     1     LVCMOS33  -
===============  ====  ====  ====  ========  =============


Management port
---------------

The multiplexed address and data bus, the latch and the two strobes are
sampled into I/O-cell registers in ``mgmt_clk``, and the strobe registers are
the first stage of their synchronizers. The bus is an input only and the
interrupt is held inactive (high) until the management port exists.

==========  ====  ====  ====  ========  ============
Port        Pin   Pair  Bank  IO_TYPE   Pin function
==========  ====  ====  ====  ========  ============
mgmt_ad[0]  AK31  -     4     LVCMOS33  -
mgmt_ad[1]  AJ31  -     4     LVCMOS33  -
mgmt_ad[2]  AM31  -     4     LVCMOS33  -
mgmt_ad[3]  AL32  -     4     LVCMOS33  -
mgmt_ad[4]  AG28  -     4     LVCMOS33  -
mgmt_ad[5]  AG29  -     4     LVCMOS33  -
mgmt_ad[6]  AJ28  -     4     LVCMOS33  -
mgmt_ad[7]  AH28  -     4     LVCMOS33  -
mgmt_ale    AH30  -     4     LVCMOS33  -
mgmt_rd_n   AG30  -     4     LVCMOS33  -
mgmt_wr_n   AK29  -     4     LVCMOS33  -
mgmt_int_n  AK30  -     4     LVCMOS33  -
==========  ====  ====  ====  ========  ============


Reference clock, reset and LEDs
-------------------------------

``reset_n`` has the internal pull-up. The LEDs are driven high when lit.
``led_link`` shows ``link_up`` of each link (requester 0, requester 1, fabric
0, fabric 1), and ``led_ready`` lights once the DDR start-up sequence has
ended.

===========  ===  ====  ====  ========  =============
Port         Pin  Pair  Bank  IO_TYPE   Pin function
===========  ===  ====  ====  ========  =============
ref_clk      B3   -     0     LVCMOS33  ULC_GPLL1T_IN
reset_n      AG1  -     8     LVCMOS33  D7/IO7
led_link[0]  AH1  -     8     LVCMOS33  D6/IO6
led_link[1]  AJ1  -     8     LVCMOS33  D5/MISO2/IO5
led_link[2]  AK1  -     8     LVCMOS33  D4/MOSI2/IO4
led_link[3]  AH3  -     8     LVCMOS33  CS1N
led_ready    AK3  -     8     LVCMOS33  DOUT/CSON
===========  ===  ====  ====  ========  =============


Checks
------

``make pins`` runs ``scripts/check_pins.py``. It fails when a port of
``bridge_top`` has no pin or I/O standard, a constraint names no port, a pin is
not bonded in CABGA756 or is used twice (complements included), a port group
leaves its bank, LVDS leaves banks 2, 3, 6 and 7, an LVDS output is not on PIO
A, a forwarded clock is not on a PCLKT pin, the reference clock is not on a PLL
or PCLK input, bank 8 holds anything other than the reset input and LEDs, two
I/O standards in one bank need different VCCIO, a clock input has no
frequency, a line of the constraints cannot be parsed, or a row of the tables
in this document differs from the constraints and the database.

``make clockplan`` places and routes ``tests/clockplan/clockplan_top.sv``,
which holds the PLLs, edge clocks, dividers and DDR cells of ``bridge_top`` on
these pins, with the same constraints, and packs the result. ``make top-test``
runs the elastic buffer testbench in Icarus at five clock offsets, with and
without jitter, and fails if a word is lost, repeated or late by more than one
cycle.
