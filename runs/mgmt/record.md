# Management port, out-of-context timing and testbench

The management port was synthesized with yosys 0.69 (`read_slang`, `synth_ecp5 -nowidelut`) and placed and routed
alone with nextpnr-ecp5 0.11.1 (`--85k --package CABGA756 --speed 8 --out-of-context --placer static`). The timed
design is `mgmt_port` with a core-side instance of every domain cell: `domain_reset_control`, the resend-timeout
`config_receiver`, the epoch `config_sender`, `event_toggle` and a `counter_snapshot` of the 56 core counters of the
*Fabric bridge interface*. The targets are 67 MHz for `mgmt_clk` and 120 MHz for `core_clk`, about a third above
50 and 90 MHz. You can repeat the run with `make ooc-mgmt`, which fails when a clock misses its target or a figure
is missing from the report.

## Result

| Figure | Value |
|---|---|
| LUTs (TRELLIS_COMB) | 2,986 |
| Flip-flops | 2,689 |
| Distributed RAM (TRELLIS_RAMW) | 18 |
| EBR | 1 |
| Fmax `mgmt_clk` | 106.1 MHz (target 67 MHz) |
| Fmax `core_clk` | 264.3 MHz (target 120 MHz) |

```
Info: Max frequency for clock 'core_clk': 264.30 MHz (PASS at 120.00 MHz)
Info: Max frequency for clock      'clk': 106.14 MHz (PASS at 67.00 MHz)
Info: Max delay posedge clk      -> posedge core_clk: 1.16 ns
Info: Max delay posedge core_clk -> posedge clk     : 5.30 ns
```

The worst `mgmt_clk` path runs from the bus address register through the tap lane select and the read
multiplexer into the fetch register. The 5.30 ns from `core_clk` to `mgmt_clk` is the read of the core's counter
shadow, whose source holds still for the whole read, so it needs only to stay below one `mgmt_clk` period.

Yosys counts for the parts, before packing (LUT4 cells, with each CCU2C carry cell counting as two LUTs once
packed):

| Module | LUT4 | CCU2C | Flip-flops | Other |
|---|---|---|---|---|
| `mgmt_port`, with `delay_stepper` | 1,054 | 52 | 780 | 1 DP16KD, 18 DPR16X4 |
| `delay_stepper` alone (36 lanes) | 508 | 14 | 155 | 18 DPR16X4 |
| `counter_snapshot`, 56 counters of 32 bits | 1,579 | 0 | 1,835 | |

The counter shadows and their read multiplexer dominate. A counter bit costs one flip-flop and about 0.9 LUT in
its own domain. Counters narrower than 32 bits, such as the 16-bit link counters, should be passed with constant
upper bits, which synthesis removes. With every counter of the interface attached, the read multiplexers come to
about 2,800 LUTs, so the unit as a whole will exceed the 2,500 LUTs estimated for it.

## Runs that changed the design

The first run stepped all 36 DELAYF lanes in parallel, each with its own up/down counter and comparator. Stepping
one lane at a time, still one tap every four cycles, and later keeping the requested and current taps in
distributed RAM, took most of that logic away. A one-hot AND-OR read-out of the counter shadow was tried in place
of the binary multiplexer and came out larger (2,647 against 1,577 LUT4), so the multiplexer stayed.

| Run | LUTs | `mgmt_clk` | `core_clk` |
|---|---|---|---|
| parallel tap stepping | 4,443 | 135.5 MHz | 268.5 MHz |
| one lane at a time, taps in flip-flops | 3,316 | 106.9 MHz | 308.4 MHz |
| taps in distributed RAM | 2,915 | 112.2 MHz | 256.4 MHz |
| array parameters flattened for Icarus | 2,932 | 103.3 MHz | 271.0 MHz |
| event toggles held for 8 cycles (final) | 2,986 | 106.1 MHz | 264.3 MHz |

## Testbench

`make mgmt-dev-test` runs `tests/mgmt_dev/tb_mgmt.sv` in Verilator 5.046. The microcontroller model drives the bus
on its own 80 MHz clock, which drifts by up to 2% against `mgmt_clk`. The core, receive and SRAM domains run on
their own drifting clocks, and the SRAM clock is stopped for the missing-domain case. Seeds 1 to 40 passed, with
1,961 checks on seed 1:

```
mgmt-dev: whole-bridge reset in mid-traffic
mgmt-dev: 1961 passed, 0 failed
```

A case added late, two events in consecutive core cycles, failed with `back-to-back events seen (7 of 12 lost)`.
The event toggle flipped twice within one `mgmt_clk` period, so the sampler often saw no change and the interrupt
was lost. Each toggle level is now held for 8 cycles of its domain (53 ns at 150 MHz), and pulses in that time
wait and merge into the next toggle. The case then passed on every seed.

The first run failed its 75 ns read-data checks because the model's `mgmt_clk` drifted by up to 3% in frequency. A
PLL output only jitters, so `mgmt_clk` now keeps a 20 ns mean with 20 ps of jitter, and the checks allow 0.1 ns. The
75 ns of the bus table is exactly three 20 ns cycles and the 15 ns output delay, so it has no margin for jitter or
for the settling of a metastable first stage.

`make mgmt-dev-planted` copies the RTL into the build folder, lets a clearing write of INT_STATUS0 win over an event
in the same cycle, and passes only if the testbench then fails. It reported `1960 passed, 1 failed`. Further bugs
were planted by hand in copies, and each made the testbench fail: the address or the write data taken from the
first-stage samples, a register write taken while the core is in reset, a second write to a domain in reset lost,
a late domain not asked again for its snapshot, the interrupt edge detectors or the snapshot toggles reset by the
management reset, the event toggle without its hold time.

## Not checked

The timed design has the core-side cells only, so the receive, transmit and SRAM sides were not placed. Out of
context, nextpnr reports but does not constrain the paths between the two clocks. The routed-delay bounds of the
crossings must be checked in the full design. The four-state check was a short Icarus run of the timing wrapper,
which showed every output known after reset. No netlist simulation was run.

## Every register, the reset controller and the core monitor

The port now has every register of the *Fabric bridge interface* behind it except three LINK_STATUS bits and the
overflow-list bits of CORE_STATUS (see Not checked). New cells: `core_monitor` (core counters, stall queue counters,
CORE_STATUS, core ready and the core interrupt sources), `receive_monitor` and `transmit_monitor` (link counters and
link interrupt sources) and `reset_controller` on `ref_clk`. Counter increments and the snapshot copy enable are now
registers of their own.

`make ooc-mgmt` times `mgmt_port` with the core monitor and the reset controller. On commit 3af2417:

| Figure | Value |
|---|---|
| LUTs (TRELLIS_COMB) | 3,680 |
| Flip-flops | 3,441 |
| Distributed RAM (TRELLIS_RAMW) | 18 |
| EBR | 1 |
| Fmax `mgmt_clk` | 111.6 MHz (target 67 MHz) |
| Fmax `core_clk` | 354.9 MHz (target 120 MHz) |
| Fmax `ref_clk` | 255.2 MHz (target 33.3 MHz) |

With 10 fewer core counters (commit 6857662) the run gave 107.5, 348.3 and 273.6 MHz and 3,368 LUTs. The whole
design grew from 60,558 (be6e143) to 65,072 TRELLIS_COMB in `make pack` (commit 7a2797d), mostly because the link counters
that nothing read before were removed by synthesis and are now kept.

`make mgmt-dev-test` now drives the real monitors and the reset controller from model counters. Each model counter
carries its own index and a cycle stamp, so a full read of all 256 indices shows whether every counter sits under
its index, whether the counters of one domain were taken in one cycle, and whether unlisted indices read 0. Seed 1
passed 17,430 checks. The testbench raises each interrupt source alone, each CORE_STATUS flag alone, every
RESET_CTRL request with a count taken in the first cycle after the reset ends, each PLL's loss of lock, the reset pin
and BRIDGE_RESET, with a read in the first cycle after the whole-bridge reset.

`make mgmt-dev-planted` plants each fault of `tests/cases/mgmt_planted_faults.csv` in a copy and fails unless the
testbench fails on every one. On commit 6857662 all 20 were caught. The first failure of each:

| Fault | First failing check |
|---|---|
| clearing write wins over an event | event and clearing write in one cycle leave the bit set |
| RESET_CAUSE bits read out of order | RESET_CAUSE after the reset pin |
| EPOCH taken from any word, or not waited for | CORE_STATUS: not ready before EPOCH is queued |
| stopped cycles counted without a refusal | counted events match |
| a counter index moved (stall, link core, receive, transmit) | unlisted indices read 0, or every counter under its own index |
| CORE_STATUS flags swapped | CORE_STATUS bit 1 |
| resend and stale interrupts swapped | resend and link error set INT_STATUS1 |
| events taken during a core reset | INT_STATUS1 after a retention counter cleared in a core reset |
| slice 1 corrections not watched | INT_STATUS1 after a corrected word in slice 1 |
| code errors watched on one bit | INT_STATUS1 after four code errors in one cycle |
| cause published at the start, lost lock on one bit, request as the pin, clear ignored | the RESET_CAUSE checks |
| BRIDGE_RESET request ignored | the testbench's time-out, because the reset it waits for never comes |
| retrain ends while the request stays | counted events match (the first-cycle counts of the receive domains) |

In the top-level testbench, `make tb-planted` caught a core that never reports ready, RESET_CAUSE tied to 0, the
receive counters of the links swapped and the link endpoint's retrain input left unused. Moving the retention
counters back to the whole-bridge reset was not caught, because in every core-reset case of the lists the core
reset comes before the first WRITE (the testbench now prints the counts at each core reset).
