# SRAM controller, out-of-context timing and testbench

The SRAM controller was synthesized alone with yosys 0.69 (`read_slang`, `synth_ecp5 -nowidelut`) and placed and
routed alone with nextpnr-ecp5 0.11.1 (`--85k --package CABGA756 --speed 8 --out-of-context --placer static`, default
seed). `sram_clk` and `sram_cap_clk` were constrained to 160 MHz and `core_clk` to 120 MHz, a third above 120 and
90 MHz. The top of the run, `tests/sram_dev/sram_ooc_top.sv`, puts registers in `sram_clk` and `sram_cap_clk` where
`bridge_top` has its I/O-cell registers, so that the paths between the two SRAM clocks are routed. `make ooc-sram`
repeats the run. It fails when a clock misses its target or a path between the SRAM clocks exceeds the bound of the
SRAM timing budget.

## Result

| LUTs | FFs | Distributed RAM | EBR |
|---|---|---|---|
| 1277 | 1331 | 22 | 4 |

| Clock | Target (MHz) | Fmax (MHz) |
|---|---|---|
| sram_clk | 160 | 182.9 |
| core_clk | 120 | 170.0 |

| Path | Routed delay (ns) | Bound (ns) |
|---|---|---|
| posedge core_clk -> posedge sram_clk | 1.12 | |
| posedge sram_cap_clk -> negedge sram_clk | 1.13 | 5.5 |
| posedge sram_clk -> posedge core_clk | 1.12 | |
| posedge sram_clk -> posedge sram_cap_clk | 1.19 | 6.2 |

LUTs are the TRELLIS_COMB cells that nextpnr reports, which include the 171 carry cells (mostly the four 32-bit
counters) and the logic of the 22 distributed RAM cells. The four EBR are the write-data and read-data FIFOs,
512 x 72 and 512 x 65. nextpnr gives no Fmax for `sram_cap_clk`, because that clock has no path of its own. Its paths
are the two related paths in the last table. The worst `sram_clk` path of the last run is the SECDED correction,
from the syndrome register to the corrected word that goes into the read-data FIFO:

```
Info:   clk-to-q  0.40  0.40 Source u_controller.u_read_path.check_syndrome_TRELLIS_FF_Q_6.Q
Info:      setup  0.00  5.47 Source u_controller.u_read_fifo.storage.write_data_LUT4_D_Z_TRELLIS_FF_DI_Q_TRELLIS_FF_Q.DI
```

In the run before it, with the same `sram_clk` logic, the worst path was the block RAM output of the write-data FIFO
(4.26 ns clock to output, 5.19 ns in all), so placement alone moves the worst path between the two.

## Run that passed narrowly, and its fix

The first run met 160 MHz by only 4 %. The worst `sram_clk` path ran through ten LUTs, from the burst state through
the 10-bit compare of the free space in the read-data FIFO, the start decision and the write-enable register:

```
Info: Max frequency for clock 'sram_clk': 166.06 MHz (PASS at 160.00 MHz)
```

Bursts start at least eight cycles apart, so the sequencer now registers its two "resources ready" flags a cycle
early. The data count only grows between starts, so a stale data flag can only hold a write back. The space flag
reserves five bursts of room (two still in the read path, one starting and a margin for the lag), which also replaced
the count of reads in flight.

| Run | Worst sram_clk path | sram_clk Fmax (MHz) | core_clk Fmax (MHz) |
|---|---|---|---|
| first | start decision through the read-space compare, 10 LUTs | 166.1 | 175.8 |
| flags registered | block RAM output of the write-data FIFO | 192.6 | 169.2 |
| last run, response flags reset | SECDED correction | 182.9 | 170.0 |

## Testbench

`make sram-dev-test` lints the controller and runs the testbench four times: with the turnaround idle cycles at the
typical, fast and slow board corners of the timing budget, and with no idle cycles on the typical board. Each run has
ten checked phases, and all 40 passed. With no idle cycles the board model measured up to 1,130 ps of bus contention
at each change of direction, the typical figure of the budget, and the run reports it without failing.

Two testbench faults were found and fixed on the way, and neither was in the controller. Verilator queues repeated
delayed nonblocking assignments to one variable one after another, so the forwarded clock of the board model, delayed
by more than half a period, stopped at the slow corner. Every board delay is now a forked process of its own. The
testbench also drove the controller's inputs, resets included, with nonblocking assignments at the rising edge, and
Verilator let some flip-flops see the new value in the same edge. The testbench now changes inputs on the falling
edge and resets 0.5 ns after the rising edge.

To show that the phases catch faults, changed copies of the final controller were run on the typical board. `make
sram-dev-planted` repeats the first row.

| Change in a copy | Phases that failed |
|---|---|
| restart after an SRAM reset from the fetched commands, not the finished ones | SRAM resets, first cycle after SRAM reset, core resets, counters |
| READ_LATENCY 4 or 6 | all |
| output enable one cycle early | 9 of 10 |
| no idle cycle at a change of direction | turnarounds, contention |
| an idle cycle between bursts of one direction | turnarounds |
| no correction of single-bit errors | single-bit errors |
| last word's own double-bit error not flagged | double-bit errors |
| error flag not carried over the burst | double-bit errors |
| reads before a core reset still answered | core resets |
| write counted done after 2 cycles, not 6 | SRAM resets |
| command ready while the SRAM domain is in reset | SRAM resets, first cycle after SRAM reset |
| read FIFO not aborted by an SRAM reset | SRAM resets and the three phases after it |
| read counted done in a reset cycle | counters |

Two more copies passed. One had no four deselect cycles after each SRAM reset, which an earlier version of the
controller had. The I/O registers already give two deselect cycles after the forwarded clocks restart, which is
enough, so those four cycles were removed. The other copy started a write burst without checking that its data had
crossed. A command and its data are committed in the same `core_clk` cycle and cross by separate synchronizers, which
can differ by one cycle, and the three cycles that the sequencer takes to fetch a command cover that. The check is
kept as an interlock in case that latency changes, and no test can make it bind.

## Not checked

Hold time was not reported, only the default seed was run, and the paths between the SRAM clocks were routed between
fabric registers, not I/O cells. They must be checked again in the whole design against the bounds above.
