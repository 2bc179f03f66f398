# Fabric bridge production image

The bridge joins two requester links and two fabric links on an LFE5U-85F
(speed grade 8, CABGA756). Each link direction has four LVDS lanes at
600 Mb/s with a forwarded clock, 8b/10b coding, CRC-16 frames and go-back-N
link replay. Requests are classified, routed to one of two fabric ports by
line address, checked against that port's hashed table of unacknowledged
writes, and sent on the port's fabric link. Acknowledgments return in any
order, free their entries and advance each requester's frontier, against
which fences complete.

| Document | Contents |
|---|---|
| `doc/specification.rst` | function, units, clocks, resets, budgets with their arithmetic, ordering rules, model check |
| `doc/interface.rst` | ports, management registers, messages, frames, control words, credits, outcomes where requests meet |
| `doc/pinout.rst` | pin and bank plan, PLL and edge-clock sites |
| `doc/design_review.rst` | review table: failing case, severity, fix, covering test |
| `doc/sram_timing.rst` | SRAM interface timing budget |
| `doc/clock_reset_plan.rst` | clocks, every clock crossing with its synchronizer and bound, resets |

## Test command

```
make ci
```

`.ci/run` installs the packages it needs and calls this command. It lints the
RTL, checks the pin plan and the documents, runs the transaction model's unit
tests and the units' testbenches, runs the top-level testbench, synthesizes
`bridge_top` with yosys `synth_ecp5`, packs it with nextpnr-ecp5, checks every
clock crossing of the netlist, and plants the faults of
`tests/cases/mutants.csv` in copies of the design, failing unless each is
caught. On commit e353edc it passed in 15 minutes with an empty `HOME`.

Runs outside CI:

| Target | What it runs |
|---|---|
| `make model` | both Murphi models with rumur, and the planted faults they must find |
| `make pnr` | place and route of `bridge_top` on four seeds |
| `make bitstream` | ecppack of one routed seed |
| `make cdc-routed` | the routed delays of the clock crossings against their bounds |
| `make coverage` | line coverage of the RTL under the `make tb` cases |
| `make tb-latency` | read latency, read rate and responses measured at the pins |
| `make tb-long`, `make tb-resets` | long and colliding scenarios, each domain reset alone in mid-traffic |
| `make release` | all of the above, each run even when an earlier one fails |
| `make clockplan` | the clock-plan design alone on the real pins |
| `make ooc-tracker`, `ooc-link`, `ooc-core`, `ooc-sram`, `ooc-mgmt` | each unit placed and routed out of context |

## Status

The figures below come from commit b2f6cc4 for place and route
(`runs/pnr/record.md`), c15b0cd for latency (`runs/latency/record.md`) and
e353edc for coverage (`runs/coverage/record.md`), and from the unit runs
named with each. The three commits differ only in the stall queue's
free-record search and head read.

Built and tested:

| Unit | Test | Result |
|---|---|---|
| Link endpoint, four instances | `make link-test`, lossy and skewed loopback | 16,127 checks pass |
| Tracker slice, two instances | `make tracker-dev-test`, `tracker-pool-test`, `tracker-full-test` | 42,950, 94,255 and 4 checks pass: probe of 18 cycles at a chain of eight, 31.1 M lookups with 6.2 M inserts and deletes a second, release of stalled requests, first-in, first-out entry pool, 4,094 writes outstanding |
| Stall queue, two instances | `make stall-queue-test`, and the colliding cases of `make tb-long` | 40 checks pass, 7 of 9 `tb-long` cases pass |
| Classifier, port router, port transmit, frontier, response units | `make core-dev-test` | 7 units pass |
| Management port, wired for its bus, identification, epoch, core, SRAM and transmit resets, DELAYF taps and core counters | `make mgmt-dev-test`, and the top-level testbench | 1,961 checks pass |
| SRAM controller, tested alone and not wired | `make sram-dev-test` | 40 checks pass |
| Top level with pins, PLLs, edge clocks and DDR cells | `make tb` (no colliding lines, errors and replay, retrain, transmit reset), `make tb-long` (colliding lines, stalls, overflow, long run) | 4 cases pass, 7 of 9 pass |
| Transaction model | `make model-test` | 35 tests pass |
| Pin plan | `make pins` | 207 of 365 I/O, every port pinned and checked |
| Clock crossings | `make cdc`, `make cdc-selftest` | 376 crossings in the netlist, all listed |

Met:

- Every port is on a real pin with its I/O standard in the bank the plan
  gives, checked against the Trellis database.
- The clock plan was placed and routed alone before the pins were frozen
  (`runs/clockplan/record.md`).
- `make model` passes: the message-level ordering model, the slice pipeline
  models and every planted fault they must find (`runs/model/record.md`,
  `runs/model/pipeline_record.md`). Their counterexamples are step traces in
  `tests/cases/`, replayed by the transaction model's unit tests.
- Every row of the design review names the test or run that covers it.
- The testbench covers 94.6 % of the RTL's lines (limit 90 %).
- Every clock crossing of the synthesized netlist is listed with its
  synchronizer and bound in `doc/clock_reset_plan.rst`.
- The tracker slice meets 120 MHz alone on five seeds.
- The whole top level meets every clock on seed 1, the committed seed, and
  on seed 4 (`runs/pnr/record.md`). It uses 51,077 LUTs, 34,272 flip-flops
  and 183 of 208 EBR. The routed delays of every bounded clock crossing
  are within their bounds on seed 1 (`make cdc-routed`), and seed 1 packs
  into a bitstream.

Open:

- Hold is not checked, because nextpnr-ecp5 reports no hold figures, and
  the setup margins of the seeds that meet every clock are thin (known
  issue 4).
- Reads and flushes miss the 1 us limit at load (`make tb-latency` fails,
  known issue 8), and a port carries 2.419 M reads a second against the
  3.2 M of the specification's arithmetic.
- Payload retention with timeout resend is not built. The SRAM controller
  is built and tested alone, but nothing uses it yet.
- The core-reset cases of `make tb-long` and `make tb-resets` fail on the
  credit totals after a core reset (known issue 11).

## Known issues

Each item gives its reason. Row numbers refer to `doc/design_review.rst`.

1. `make tb-long` runs the colliding scenarios through the stall queue,
   and 7 of its 9 cases pass. The two core-reset cases (reset none 14,
   short core 17) stop after the core reset on the credit fault of item 11.
   The stall queue's counters (requests stalled and released, cycles
   stopped) and the CORE_STATUS full bits are not built, and an
   examination stops the slice's commit stage for about three cycles a
   released request, which is not measured against the specification's
   rates. The stall queue takes 9 EBR against the 8 of the estimate.
2. Payload retention and timeout resend are not built. A write whose
   acknowledgment is lost is never resent.
3. The SRAM controller is not wired into `bridge_top`. When it is, all three
   I/O registers of each data pin must run on `sram_cap_clk` (an ECP5 I/O
   cell has one clock), and the capture phase must move from the placeholder
   90 degrees to the 285 degrees that `doc/sram_timing.rst` derives. Every
   figure of that budget is assumed, and the capture margin is under 1 ns.
4. Seeds 1 and 4 meet every clock with thin margins (`core_clk` 93.6 and
   93.3 MHz against 90, `tx_clk` 152.1 MHz on seed 1 against 150), and seed
   3 misses `core_clk` at 83.9 MHz on a path from the slice's commit stage
   into its stall queue, which are placed far apart (`runs/pnr/record.md`).
   Seed 2 was stopped while routing its last arcs. Hold is not checked.
5. The requester link endpoint misses its 200 MHz out-of-context target on
   some seeds (receive 184 to 201 MHz, transmit 198 to 220 MHz,
   `runs/link/record.md`). Its limits are the deskew's refill enable, the
   commit's copy index and the scheduler's remaining single-cycle loops.
6. The tracker's free-entry pool is first in, first out (row 20), so a
   stale tag must be late by 256 allocations for each free entry. With the
   table nearly full only two entries are free, and an acknowledgment late
   by 512 writes (about 170 us) can delete a live write. An uncorrectable
   word in the pool loses its entry until a core reset, and the slice can
   then stall with every write credit in use (row 23).
7. The release engine waits for the slice's stall output queue to drain
   before it examines a line (row 21), and the commit stage takes nothing
   meanwhile. The release path has not run with a resend waiting, because
   retention is not built.
8. Reads and flushes miss the 1 us limit at load, and `make tb-latency`
   fails on it (`runs/latency/record.md`). A read with nothing ahead takes
   at least 547.7 ns against the 454 ns of the latency sum (row 24). Writes
   forwarded just ahead of a read share the port's one transmit crossing, so
   the read can wait for two long frames (row 25): 861 of 3,967 reads with
   no write of their link and port just ahead took over 1 us, up to
   1,300 ns. A read just behind a write of its link and port waits for the
   write's commit and read-out (row 18, up to 1,530 ns), and one behind a
   write to the same full bucket waits up to 44 cycles in the slice instead
   of 18 (row 22).
9. The read and flush credits that bound the latency limit reads and flushes
   to 2.419 M a second a port as measured, against 3.2 M by the
   specification's arithmetic, because the credit cycle follows the slow
   path of item 8 (row 16). The same credits keep a requester link at about
   1.5 M responses a second, so the 6 M of review row 7 cannot be offered
   at the pins.
10. A FRONTIER_SET and a following write travel in different receive queues,
    so the host must send a FENCE after FRONTIER_SET and wait for its
    FENCE_DONE before writing (row 19).
11. After a core reset, credit totals can exceed their pools: frames that the
    host sent before it saw EPOCH are popped after the reset. The core-reset
    case of `make tb-resets` passed on seeds 5 and 6 and stopped on seeds 7, 8
    and 9 on commit 4010460 (host 0 held 10 of 8 port-queue credits and 2,049
    of 2,048 write entries, and a read and a write were never sent). The case
    list keeps seeds 5 and 7, so `make tb-resets` fails, and the two
    core-reset cases of `make tb-long` stop the same way. No case offers a
    transfer in the first cycle after a core reset ends (0 on every seed).
12. DLLDELD is not supported by nextpnr-ecp5, so the receive data lanes are
    delayed by DELAYF at a fixed 32 taps instead of a tracked quarter-period
    clock shift. The tap size is assumed (25 ps), and the delay does not
    follow voltage and temperature.
13. The transmit side needs two PLLs, because a PLL reaches only the edge
    clocks of its own side. The requester links' transmit words cross to the
    left PLL's clock through an elastic buffer. Which link of a bank gets
    which edge clock depends on nextpnr's instance-name order, and renaming
    the generate blocks in `rtl/top/link_rx_io.sv` and `link_tx_io.sv`
    breaks routing.
14. Hold is not checked, because nextpnr-ecp5 reports no hold figures.
    `make cdc` (in CI) finds every clock crossing of the synthesized netlist
    and fails on one that `tests/cases/cdc_crossings.csv` does not list or
    that has logic in front of its first synchronizer stage. The routed
    delays are compared with the bounds by `make cdc-routed` after
    `make pnr`. The elastic buffer's distributed RAM path and the management
    bus pins have bounds in `doc/clock_reset_plan.rst` but no check, because
    nextpnr does not time them.
15. Receive-domain reset requests of the management port do nothing, because
    the link endpoint has no retrain-gate input. RESET_CAUSE and the
    whole-bridge reset register have no reset controller behind them. Link
    and SRAM counters read 0, only the protocol-error interrupt source is
    wired, and the management port's core-ready status bit reads 0.
16. Unit counters are cleared by a core reset, while the interface document
    says only the whole-bridge reset clears them. The slice's lookup counter
    counts a miss and a hit finished in the same cycle as one lookup.
17. Resource estimates are exceeded: each link endpoint takes about 5,400 or
    5,050 LUTs and 9 or 10 EBR against 3,000 and 8, each tracker slice 8,625
    LUT4 in synthesis and 59 EBR against 6,500 and 24, each stall queue 9 EBR
    against 8, and the management port with every counter attached would
    take about 4,100 LUTs against 2,500. The design uses 51,124 LUTs and
    183 of 208 EBR against the estimate's 46,700 and 116, before retention
    and the wired SRAM controller. It is neither padded nor cut to the
    estimates.
18. A whole-bridge reset of one end of a link alone cannot resynchronize its
    link sequence numbers, so both ends must be reset together. The bridge
    also sends one NAK on every link when it comes up, which causes a
    harmless replay.
19. A write keeps its classifier payload slot while it waits in the slice,
    and a stalled write until the stall queue has copied its payload, so
    writes held by a slice that takes no request can stop a port queue once
    its 32 slots are taken.
20. Release checks not met or not run: hold is not checked (item 4),
    `make tb-latency` fails (items 8 and 9), the core-reset cases of
    `make tb-long` and `make tb-resets` fail (item 11), and the netlist
    smoke test of the testbench and the four-state Icarus run do not exist.
    Icarus 13 rejects the constant functions of the link package
    (variable-indexed assignments inside a constant function).
21. `make model-pipeline` uses all 15 threads and about 8.4 GB, and took
    about 2 to 3 minutes; on a smaller machine it can pass the five-minute
    limit.
22. A link's transmit logic and the core side of its crossings leave the
    whole-bridge reset only once that link's forwarded clock runs, which the
    specification does not state. The handshake registers of the crossings
    have no in-reset flag.
23. The slice uses the offered request's line in the cycle it is offered, for
    the bucket address, the hazard compares and the overflow search, which is
    the next `core_clk` limit after the router's stages. Ready chains of the
    same kind remain in the acknowledgment decoder, the frontier's done port
    (one slice's done output reaches the other slice) and the response split.
24. With the overflow list saturated, the slice reinserts overflow lines only
    in cycles with no request or acknowledgment to issue, and every write in
    flight reserves an overflow place, so with 11 or more overflow lines even
    reads stop until the list drains.
