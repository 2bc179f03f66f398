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

## Status bits, long probes, change flags and the credit of dropped requests

LINK_STATUS bits 3 to 5 and the overflow-list bits of CORE_STATUS read 0, the slice's count of long probes had
no index, counter interrupts watched only the lowest bit of each counter, and a request that a requester link
drops at its commit returned only its rate credit. The link endpoint now exports its transmitter's replay and
credit-wait levels and its receiver's NAK wait, which reach `mgmt_clk` through the status synchronizer. The slice
exports its overflow pressure as "overflow list full", and its long probes are counters 0xE6 and 0xE7. The
counter bank flags every change of the counters that raise interrupts from the low three bits of their tails,
which hold the six events a cycle of the core bank. A new unit of each requester link, `link_drop_credit`, counts
the pools of every request dropped for its requester under the epoch rule of the rate grants, and crosses the
counts as 4-bit Gray codes into the core's totals (pools 0, 1, 2, 5, 6 and 8) and into the transmit side's pool 7.

The full synthesis then crashed in `opt_clean` on every one of three runs. A backtrace showed a failed
assertion in a worker thread of yosys 0.69's parallel pass, which recursed through the logger until the stack
overflowed. Either half of the change alone synthesized, and the whole design passes on one thread, so
`make synth` now sets `YOSYS_MAX_THREADS=1`.

```
synth: LUT4 49255, CCU2C 3759 (LUT estimate 56773), distributed RAM 1211, FF 44325, DP16KD 197, MULT18X18D 0
cdc: 766 crossings found, 766 listed, 0 unlisted, 0 other faults
```

| Figure | Before (706b4e2) | After (f400b03) |
|---|---|---|
| LUT4 | 48,821 | 49,255 |
| CCU2C | 3,732 | 3,759 |
| Flip-flops | 43,885 | 44,325 |
| DP16KD | 197 | 197 |
| Core counters in the snapshot | 74 | 76 |

The figures before come from a synthesis of 706b4e2 on several threads, the figures after from one thread, so
part of the difference can be the thread count.

The top-level testbench first sent its dropped requests right after the links came up, before EPOCH. A host
discards its counts at EPOCH, so the returned credit left every pool above its size, and the model, which did
not know the requests, stopped its traffic. The interface document now states that a host sends nothing before
the first EPOCH after a whole-bridge reset. The requests now follow the first 20 messages, each is sent only when
its host has the credit beyond its queued messages, and the model is charged for it through `bm_host_charge`
right after it has taken the same totals as the host.

On f400b03:

| Test | Result |
|---|---|
| `make lint` | no warning |
| `make mgmt-dev-test` | 17,845 passed, 0 failed |
| `make counter-bank-test` | 629 passed, 0 failed, 658,274 changes of watched counters, 16,965 of them even steps |
| `make link-test` | 393,865 passed, 0 failed |
| `make tracker-dev-test` | 39,055 passed, 0 failed |
| `make core-dev-test` | 7 of 7 units pass |
| `make tb` | 4 of 4 cases pass, 1,134, 1,100, 1,075 and 1,080 checks |
| `make cdc` | 766 crossings, all listed |

In the error case, 323 polls of LINK_STATUS saw 0x33, 0x0B, 0x3B and 0x23 on links 0 to 3. Each new check was
seen to fail with its feature taken out of a copy of the RTL:

| Feature taken out | Testbench | First failing check |
|---|---|---|
| LINK_STATUS bits 3 to 5 read as 0 | `mgmt-dev-planted` row `link_waits_read_0` | LINK_STATUS1: read 0x00, expected 0x08 |
| change flag on the lowest bit only | `mgmt-dev-planted` row `change_flag_low_bit_only` | INT_STATUS1 after 2 corrected words of slice 0 in one cycle |
| long probes under 0xF6 instead of 0xE6 | `mgmt-dev-planted` row `long_probes_unlisted` | every counter under its own index (2 not) |
| change flag on the lowest bit only | counter bank testbench | every change flagged (16,965 flags wrong) |
| overflow list full tied to 0 | `tracker-dev-test` | overflow list reported full while it takes no request |
| NAK wait, replay and credit wait tied to 0, no drop counted | `link-test` loopback, kind 0 | every pool returned (both sides), replay and NAK wait shown, credit wait shown |
| no drop counted | `make tb-planted`, `no_collide none 1` | host pools 0, 1, 2 at 6, 5 and 6 at 2,046, 8 at 15 and 7 at 10 |
| replay tied to 0 | `make tb-planted`, `no_collide errors 2` | LINK_STATUS showed the bridge replaying on requester link 1 and fabric link 0 |

The loopback plant and the top-level plant without drop counts were made before the pool table of a host
request and the Gray count follower became shared, which changed no behaviour. The planted runs of the
management table were made for the three new rows only, and the earlier rows were
checked to apply to the changed files, not run. The top-level checks of LINK_STATUS bits 3 and 5 rest on
polling, so they are likely but not certain to see short states on another seed. `make tb-resets`,
`tb-long`, `tb-latency`, `netlist-smoke` and place and route were not run. The overflow-list bits are checked
in the slice and management testbenches only, because no top-level case fills the list.

## LINK_STATUS waits seen by design in the error case

The checks that LINK_STATUS showed bit 3 on links 1 and 2 and bit 5 on links 0 and 3 passed or failed by seed.
`short errors` 9 and 10 failed the bit 3 check on 226e840. While host 1 and fabric 0 withheld their ACKs, the
NAKs that they sent for their injected receive errors still acknowledged the bridge's frames, so the replay
after the timeout carried only the few frames sent since and was over between two polls. `no_collide errors 2`
of `make tb` failed the bit 5 check, because the bridge's waits after its NAKs on link 3 lasted 0.37 to 1.29 us
and each link was polled every 2.76 us.

The partner now holds its NAKs with its ACKs. In a new phase host 0 and fabric 1 hold each replay for 5 us
after a NAK while links 0 and 3 are polled alone, every 1.38 us each, so every wait spans at least three polls
and the check asks for two polls with bit 5 for each held replay. Counter snapshots bracket both phases: NAKs
requested (receive +2) and sent (transmit +6) on links 0 and 3 reach the number of held replays, and replay
timeouts (transmit +3) and frames replayed (+1) rise on links 1 and 2 while their NAKs received (+2) stay.

| Run | Before | After |
|---|---|---|
| `short errors` seeds 1 to 15 | 9 and 10 fail the bit 3 check, 4 fails the alignment gap (226e840) | 15 pass |
| `no_collide errors 2 4000` | fails the bit 5 check (link 3 read 0x03) | passes |
| `no_collide errors` seeds 5, 6, 7 | not run | pass |
| `make tb` | `no_collide errors 2` fails | 4 of 4 cases pass, 1,127, 1,115, 1,070 and 1,082 checks |

The runs after were made with the change on fc7fa7b and again on fbe5ea2, with the same figures. After the
change, bit 5 was seen in 3 to 5 polls for each held replay. Over the ACK hold every run counted one
replay timeout on each held link, 9 to 41 frames replayed and no NAK received.

| Fault in a scratch copy | `no_collide errors 2 4000` fails |
|---|---|
| partner sends NAKs during the ACK hold | links 1 and 2 NAKs received +2 and +1, frames replayed +9 and +3 |
| replay held 1 ns instead of 5 us | bit 5 seen in 0 and 2 polls for 1 and 1 held replays |
| replay timeout never fires (RTL) | bit 3 check, and links 1 and 2 count no timeout and no replay |
| ALIGN_INTERVAL 250 instead of 224 (RTL) | more than 256 columns without an alignment column (264, 264 and 258) |

Bit 3 still rests on polling, because a replay after the timeout lasts only as long as its frames take to send.
In `short errors 4` link 2 counted 41 frames replayed against one timeout and no NAK, more than the 32 frames of
its replay buffer, and the cause was not traced.
