# Clock plan placement

The clock plan was placed and routed before the pins were frozen, with only the
PLLs, edge clocks, clock dividers, DDR cells, delays and I/O buffers of the top
level on their real pins and a few registers per domain so that nothing is
swept. The final run places three PLLs, eight ECLKSYNCB and all four CLKDIVF,
routes, meets every clock and packs with ecppack. Four parts of the plan did not
survive the tools, and the design was changed for each of them.

## Command

```
make clockplan
```

This runs yosys (`read_slang`, `synth_ecp5`) on `tests/clockplan/clockplan_top.sv`
with the `rtl/top` clock and I/O modules, then

```
nextpnr-ecp5 --85k --package CABGA756 --speed 8 --json clockplan.json \
  --lpf constraints/bridge_top.lpf --placer static --seed 1 \
  --textcfg clockplan.config --report report.json
ecppack clockplan.config clockplan.bit
```

The constraints are those of `bridge_top`, so every pin and frequency of the
clock plan is the one the full design uses. Tools: yosys 0.69, nextpnr-ecp5
0.11.1, ecppack from Trellis 1.4.

## What failed and the fix

| Plan | Run | Result | Change |
|---|---|---|---|
| Receive clock shifted a quarter period by DLLDELD, code from a DDRDLLA per side | probe with pin, DLLDELD, ECLKSYNCB, CLKDIVF, IDDRX2F | `ERROR: cell type 'DLLDELD' is unsupported` | DLLDELD and DDRDLLA dropped. The receive data DELAYF starts at 32 taps (about a quarter clock period at an assumed 25 ps a tap) and the management port trains it per lane |
| All four receive edge clocks on ECLK0 | probe, one receive link per bank | `ERROR: failed to route bank 2 ECLK0 to X126/Y46/CLKDIV0.CLKI` | CLKDIVz of a side divides ECLKz of either bank of that side. Receive is on ECLK0 in banks 7 and 2 and on ECLK1 in banks 6 and 3 |
| One transmit PLL driving the transmit edge clocks of all four banks | probe, PLL at EHXPLL_UL | `ERROR: Unable to route edge clock source 'c300' to pin 'g[2].tes.ECLKI' using dedicated routing.` | A second transmit PLL (EHXPLL_UR) for the right banks |
| Same, through ECLKBRIDGECS | probe, bridge fed from the left PLL | the bridge reaches only ECLK1 of the right banks, so both right receivers fall on ECLK0: `ERROR: failed to route bank 2 ECLK0 to X126/Y46/CLKDIV0.CLKI` | not used |
| DELAYF on receive lanes only | first run of `clockplan_top` | nextpnr gave ECLK0 to the transmitter in every bank: `ERROR: failed to route bank 2 ECLK1 to X126/Y46/CLKDIV1.CLKI` | DELAYF on every transmit lane as well (0 taps), and generate blocks named `eclk0_*` and `eclk1_*` |

The routing database shows why a single transmit PLL cannot work. The ECLKSYNCB
inputs of banks 6 and 7 come from the ULC and LLC PLLs, the PCLKT pins of banks
6 and 7 and the fabric. Those of banks 2 and 3 come from the URC and LRC PLLs,
the PCLKT pins of banks 2 and 3 and the fabric. The fabric path
(`--allow-fabric-eclk`) was not taken, because the skew between such an edge
clock and the 150 MHz clock of the same DDR cells could not be bounded with the
available tools.

With two transmit PLLs the 150 MHz transmit domain is `tx_clk` of the right PLL,
which clocks all transmit logic and the fabric-link DDR cells. The requester
links cross to `tx_clk_left` through an elastic buffer in the top level. Both
PLLs share the reference, so the fill only wanders by jitter. `make top-test`
runs the buffer in Icarus with the read clock at five offsets from 0 to 6.6 ns,
without jitter and with up to 400 ps of jitter on every read edge. Every run read
about 397 words, each exactly once and in order, with a latency of 7 to 9 words.
The buffer sits on the requester side so that the latency-bound fabric transmit
path does not see it.

nextpnr-ecp5 promotes the edge clocks of a bank in the order of the DDR cells
that use them, taking the cells that have a DELAYF in a later pass and otherwise
going by instance name. With DELAYF on all lanes, the label of the generate block
decides which link of a bank gets ECLK0.

## Result

Sites:

| Cell | Site |
|---|---|
| core PLL | X2/Y94/EHXPLL_LL |
| left transmit PLL | X1/Y4/EHXPLL_UL (reference on B3, dedicated input) |
| right transmit PLL | X125/Y4/EHXPLL_UR |
| receive CLKDIVF, links 0 to 3 | X0/Y46/CLKDIV0, X0/Y46/CLKDIV1, X126/Y46/CLKDIV0, X126/Y46/CLKDIV1 |
| receive ECLKSYNCB, links 0 to 3 | ECLKSYNC0_BK7, ECLKSYNC1_BK6, ECLKSYNC0_BK2, ECLKSYNC1_BK3 |
| transmit ECLKSYNCB, links 0 to 3 | ECLKSYNC1_BK7, ECLKSYNC0_BK6, ECLKSYNC1_BK2, ECLKSYNC0_BK3 |
| DDRDLLA, DLLDELD, ECLKBRIDGECS | not used |

Utilization: 3 of 4 EHXPLLL, 4 of 4 CLKDIVF, 8 of 10 ECLKSYNCB, 8 of 8 edge
clock buffers, 10 of 56 DCCA, 36 IOLOGIC, 5 SIOLOGIC, 52 I/O ports.

Frequencies after routing (seed 1):

| Clock | Constraint (MHz) | Achieved (MHz) |
|---|---|---|
| `core_clk` | 90 | 385.5 |
| `sram_clk` | 120 | 801.9 |
| `tx_clk` | 150 | 401.3 |
| `tx_clk_left` | 150 | 410.5 |
| `rx_clk[0]` | 150 | 328.4 |
| `rx_clk[1]` | 150 | 311.0 |
| `rx_clk[2]` | 150 | 315.1 |
| `rx_clk[3]` | 150 | 308.4 |
| `mgmt_clk` | 50 | 499.0 |

```
Info: Promoted 'rx_eclk[0]' to bank 7 ECLK0.
Info: Promoted 'tx_eclk[0]' to bank 7 ECLK1.
Info: Promoted 'tx_eclk[1]' to bank 6 ECLK0.
Info: Promoted 'rx_eclk[1]' to bank 6 ECLK1.
Info: Promoted 'rx_eclk[2]' to bank 2 ECLK0.
Info: Promoted 'tx_eclk[2]' to bank 2 ECLK1.
Info: Promoted 'tx_eclk[3]' to bank 3 ECLK0.
Info: Promoted 'rx_eclk[3]' to bank 3 ECLK1.
Info: Max delay posedge $glbnet$sram_cap_clk -> posedge $glbnet$sram_clk   : 2.94 ns
```

The logic in the clock plan is a few counters, so these figures prove the clock
structure and the routing of the clocks, not the timing of the real design.

## Not checked

- nextpnr-ecp5 prints no hold analysis, and it does not time the transfer from
  SCLK to ECLK inside the DDR cells. That transfer relies on the 150 and 300 MHz
  outputs of one PLL sharing their coarse phase.
- The path from `sram_cap_clk` to `sram_clk` is reported (2.94 ns) but not
  checked, because nextpnr treats it as a clock crossing. The 90 degree capture
  phase is provisional until the SRAM timing budget is written.
- The DELAYF tap size and the default taps are assumed figures. No board was
  measured.
