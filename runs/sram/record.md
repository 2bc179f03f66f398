# SRAM controller, out-of-context timing and testbench

## Ten-word bursts

A retained WRITE is now 10 words of 64 bits (two header words and eight data words), so the controller has a `BURST`
parameter, 10 in the design. Bursts lie back to back in the 512-word data FIFOs, 51 of them, and the sequencer and the
response reader address them by a running word position instead of a burst number. The word address on the pins is
{port, entry, word[3:0]}. `make sram-dev-test` passes all 40 phases at BURST 10, and `make sram-dev-planted` still
catches its fault. `make ooc-sram` was run again on the new controller (yosys 0.69, nextpnr-ecp5 0.11.1, default
seed).

| Run | LUTs | FFs | EBR | sram_clk Fmax (MHz) | core_clk Fmax (MHz) | sram_cap_clk -> negedge sram_clk (ns) | sram_clk -> sram_cap_clk (ns) |
|---|---|---|---|---|---|---|---|
| 8-word bursts (below) | 1277 | 1331 | 4 | 182.9 | 170.0 | 1.13 | 1.19 |
| BURST 10 | 1382 | 1382 | 4 | 195.7 | 181.8 | 1.36 | 1.16 |

Targets were 160 MHz for `sram_clk` and 120 MHz for `core_clk`, and the bounds of the two related paths 5.5 and 6.2 ns.

## Load

`make sram-load` runs the controller's testbench on the typical board with Bernoulli arrivals in every `core_clk`
cycle at 6 M lines a second, the long-frame rate of both fabric links, for 2 ms each with 20 % and with 50 % of the
lines resend reads, and then with the command queue kept full. Efficiency is the share of `sram_clk` cycles with chip
enable asserted, each of which carries one word.

| Load | Lines carried (M/s) | Payload (MB/s) | Bus (MB/s) | Busy cycles | Changes of direction |
|---|---|---|---|---|---|
| 6 M/s offered, 20 % resend reads | 6.01 | 384.6 | 480.8 | 50.1 % | 3,848 of 12,020 bursts |
| 6 M/s offered, 50 % resend reads | 5.96 | 381.5 | 476.8 | 49.7 % | 5,946 of 11,921 bursts |
| queue full, 20 % resend reads | 10.99 | 703.5 | 879.2 | 91.6 % | 1,258 of 3,931 bursts |
| queue full, reads and writes alternating | 10.91 | 698.1 | 872.7 | 90.9 % | 3,920 of 3,920 bursts |

At the rated load no more than eight commands were ever waiting. With a full queue the controller keeps 90.9 % or
more of the cycles busy, against the 70 % that the requirements assume, and the bus carries 873 MB/s or more against
the 672 MB/s available at that efficiency. The 480 MB/s of the requirements is the bus load of 6 M retained lines of
80 bytes, 384 MB/s of it payload.

```
sram-dev: 20 % resend reads at 6.00 M lines/s offered: 6.01 M lines/s, 384.6 MB/s of payload, 480.8 MB/s on the bus, busy 50.1 %
sram-dev: writes and resend reads alternating, queue full: 10.91 M lines/s, 698.1 MB/s of payload, 872.7 MB/s on the bus, busy 90.9 %
```

Both checks were shown to fail once. With `+offered_percent=200` (12 M lines a second) the controller carried
10.93 M and 11.42 M lines a second and both rated phases failed. With `+saturated_reads=100` the full queue of resend
reads kept only 68.3 % of the cycles busy (655.5 MB/s) and the phase failed. That run also shows a limit of the core
side. The response reader returns 10 words in 11 `core_clk` cycles, so reads alone cannot use more than 68 % of the
bus. The design's load never comes near it, because resends are a share of the 6 M lines a second.

## Capture phase

`make sram-dev-phase` moves `sram_cap_clk` a quarter period from 6.597 ns. At 8.680 ns every read word was captured
one word late, and nine of ten phases failed. At 4.514 ns the reads still passed on the typical board, but the parts
reported 44,166 write data hold violations and the last phase failed.

```
sram-dev: 300 lines written and read back in random order, 300 responses: FAILED (2700 errors)
sram part A: 687485 ps: write data hold violated
```

## On the pins of bridge_top

`bridge_top` now holds the controller. Address, byte writes and control leave from I/O-cell registers on `sram_clk`,
and the output, tristate and capture registers of every data pin run on `sram_cap_clk`, whose PLL phase is now
285 degrees. The controller's four counters reach the management port through a snapshot in `sram_clk` (indices
0xE0 to 0xE3), and its ECC events through two event toggles. The core side is tied off in this step (no command,
responses taken), so synthesis removes the FIFO storage and the write path. To see the wired design, a copy of
`bridge_core` that sends the controller a command every cycle from a counter was synthesized and packed as well. The
copy is not part of the design.

| Netlist | TRELLIS_COMB | TRELLIS_FF | DP16KD | Data-pin registers |
|---|---|---|---|---|
| b2f6cc4, SRAM pins idle (place and route record) | 51,077 | 34,272 | 183 | 72 |
| tied-off core side | 51,752 | 34,907 | 183 | 216 |
| counter copy of `bridge_core` | 52,622 | 35,683 | 187 | 216 |

The figures are those of `nextpnr-ecp5 --pack-only`. Yosys reports 41,086 LUT4, 2,809 CCU2C and 35,945 flip-flops
for the counter copy, and 40,644, 2,699 and 35,169 for the tied-off netlist.

`nextpnr-ecp5 --pack-only` accepts the counter copy with its 216 data-pin registers in the I/O cells, and the
crossing check lists every crossing of it. An earlier copy mixed the `sram_clk` counters into the core's write data,
and the check rightly reported those 36 inputs as unlisted.

```
cdc: 535 crossings found, 535 listed, 0 unlisted, 0 other faults
cdc: pass
```

On the tied-off netlist, which `make cdc` reads by default, three SRAM rows (`sram_storage`, `sram_fifo_reset_flags`
and `sram_write_retime`) match nothing, and the check fails until payload retention sends commands:

```
cdc: FAULT table line 33: crossing sram_storage matches nothing in the netlist
cdc: 383 crossings found, 383 listed, 0 unlisted, 3 other faults
```

The top-level testbench places two copies of the part model (`tb/sram_part.sv`) on the SRAM pins with the typical
board delays. `make tb` passed its four cases (1,102, 1,078, 1,064 and 1,075 checks). With the bus idle no
synchronous pin of the parts changes, so their setup and hold checks have nothing to find yet, and the run checks
that the parts are clocked and report no error. A copy with the part clock trace cut failed as it should:

```
[196573277] FAIL: SRAM parts clocked (0 and 0 edges)
```

## Not checked

The whole design was not placed and routed with the controller, so the related paths between `sram_clk` and
`sram_cap_clk` have been routed only out of context. The top-level testbench has not moved a word through the SRAM,
because nothing sends commands yet.

## Eight-word bursts, first out-of-context runs

The SRAM controller was synthesized alone with yosys 0.69 (`read_slang`, `synth_ecp5 -nowidelut`) and placed and
routed alone with nextpnr-ecp5 0.11.1 (`--85k --package CABGA756 --speed 8 --out-of-context --placer static`, default
seed). `sram_clk` and `sram_cap_clk` were constrained to 160 MHz and `core_clk` to 120 MHz, a third above 120 and
90 MHz. The top of the run, `tests/sram_dev/sram_ooc_top.sv`, puts registers in `sram_clk` and `sram_cap_clk` where
`bridge_top` has its I/O-cell registers, so that the paths between the two SRAM clocks are routed. `make ooc-sram`
repeats the run. It fails when a clock misses its target or a path between the SRAM clocks exceeds the bound of the
SRAM timing budget.

### Result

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

### Run that passed narrowly, and its fix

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

### Testbench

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

### Not checked

Hold time was not reported, only the default seed was run, and the paths between the SRAM clocks were routed between
fabric registers, not I/O cells. They must be checked again in the whole design against the bounds above.

## Pin stage and output-enable groups

On the integrated tree of be6e143 `sram_clk` missed 120 MHz on every seed of three place-and-route runs (102.1 to
116.4 MHz). The sequencer is placed by the data pins on the top banks, and address bits 12 to 19 are on bank 4 at the
bottom, so the path from the sequencer's address register to those I/O-cell registers crossed the die. Every
address, byte-write and control output now passes one more register in the fabric (the pin stage), which the placer
can put half way. The write data and the output enable are delayed with it, so the word stays two cycles behind its
address at the pins. READ_LATENCY went from 5 to 6, and a write counts as done seven cycles after its last address
instead of six. The single output-enable register, which fed all 72 tristate registers, became nine registers of
eight pins each, kept apart in synthesis.

`make sram-dev-test` passed its 40 checks on the four boards, and `make sram-load` passed its 6 checks with 90.9 % of
the cycles busy with a full queue, as before the change.
`make ooc-sram` on the SRAM controller of commit 7a2797d:

| LUTs | FFs | Distributed RAM | EBR |
|---|---|---|---|
| 1425 | 1486 | 22 | 4 |

| Clock | Target (MHz) | Fmax (MHz) |
|---|---|---|
| sram_clk | 160 | 196.2 |
| core_clk | 120 | 173.7 |

| Path | Routed delay (ns) | Bound (ns) |
|---|---|---|
| posedge sram_cap_clk -> negedge sram_clk | 1.13 | 5.5 |
| posedge sram_clk -> posedge sram_cap_clk | 1.40 | 6.2 |

Out of context the pins have no places, so this run cannot show the gain on the bank-4 path. Only a full place and
route can, and none was run with the change.

Planted in copies and run on the typical board: READ_LATENCY left at 5 (10 of 10 phases failed), the write data
without its pin-stage register (9 of 10), and one output-enable group a cycle early (9 of 10). A write counted done
after six cycles instead of seven was not caught, because no phase resets the SRAM domain in exactly that cycle.
The value of seven rests on the timing table above.
