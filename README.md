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
tests and the units' testbenches, runs the top-level testbench with its resend
cases, synthesizes `bridge_top` with yosys `synth_ecp5`, packs it with
nextpnr-ecp5, checks every clock crossing of the netlist, and plants the faults
of `tests/cases/mutants.csv` in copies of the design, failing unless each is
caught. On commit be6e143 it passed in 22 minutes with an empty `HOME`.

Runs outside CI:

| Target | What it runs |
|---|---|
| `make model` | both Murphi models with rumur, and the planted faults they must find (`make model-ordering` runs the ordering model alone) |
| `make pnr` | place and route of `bridge_top` on four seeds |
| `make bitstream` | ecppack of one routed seed |
| `make cdc-routed` | the routed delays of the clock crossings against their bounds |
| `make coverage` | line coverage of the RTL under the `make tb` cases |
| `make tb-latency` | read latency, read rate and responses measured at the pins |
| `make tb-long`, `make tb-resets` | long and colliding scenarios, each domain reset alone in mid-traffic |
| `make tb-partner-reset` | the far end of a fabric link reset alone with writes outstanding |
| `make four-state` | Icarus run of the synthesized netlist, every output pin checked for unknown values after reset |
| `make netlist-smoke` | the top-level testbench on the synthesized netlist |
| `make release` | all of the above, each run even when an earlier one fails |
| `make clockplan` | the clock-plan design alone on the real pins |
| `make ooc-tracker`, `ooc-link`, `ooc-core`, `ooc-sram`, `ooc-mgmt` | each unit placed and routed out of context |

## Status

The figures below come from commit be6e143 for place and route
(`runs/pnr/record.md`), the testbench runs, coverage and the netlist runs,
and from the unit runs named with each. Latency was measured on the same
tree before its last two timing commits, which do not touch the traffic path
(`runs/latency/record.md`).

Built and tested:

| Unit | Test | Result |
|---|---|---|
| Link endpoint, four instances, with the restart of one end | `make link-test`, lossy and skewed loopback, each side reset alone in mid-traffic | 18,189 checks pass |
| Tracker slice, two instances | `make tracker-dev-test`, `tracker-pool-test`, `tracker-full-test`, `tracker-limits-test`, `tracker-full-quarantine-test`, `tracker-supersede-test`, `tracker-release-test` | 39,106, 94,255, 4, 14,631, 4, 7,542 and 14 checks pass |
| Stall queue, two instances | `make stall-queue-test`, and the colliding cases of `make tb-long` | 40 checks pass |
| Payload retention and resend, two instances | `make retention-test`, `make tb-resend` | 1,880 checks pass, 5 of 5 cases pass |
| SRAM controller on the real pins, with a checking part model | `make sram-dev-test`, `make sram-load`, and every top-level case | 40 checks pass, 90.9 % of cycles busy with a full queue |
| Classifier, port router, port transmit, frontier, response units | `make core-dev-test` | 7 units pass |
| Management port, wired for its bus, identification, epoch, resend timeout, core, SRAM and transmit resets, DELAYF taps, core and SRAM counters | `make mgmt-dev-test` (on b2f6cc4), and the top-level testbench | 1,961 checks pass |
| Top level with pins, PLLs, edge clocks and DDR cells | `make tb`, `make tb-resend`, `make tb-resets`, `make tb-long` | 4 of 4, 5 of 5, 13 of 14 and 14 of 14 cases pass |
| Synthesized netlist | `make netlist-smoke`, `make four-state` | 1 case passes (136 checks), and all 137 output and bidirectional pins are known in 18,000 samples after reset |
| Transaction model | `make model-test` | 36 tests pass |
| Pin plan | `make pins` | 207 of 365 I/O, every port pinned and checked |
| Clock crossings | `make cdc`, `make cdc-selftest` | 538 crossings in the netlist, all listed |

Met:

- Every port is on a real pin with its I/O standard in the bank the plan
  gives, checked against the Trellis database.
- The clock plan was placed and routed alone before the pins were frozen
  (`runs/clockplan/record.md`).
- Every accepted write is retained in the external SRAM and resent after the
  timeout when its acknowledgment is lost, at the top level against the
  model: lost, late and racing acknowledgments, a read and a write of the
  line while its resend waits, and every link losing its clock and
  retraining with writes outstanding (`runs/retention/record.md`).
- One end of a link can be reset alone. The ends bring their sequence
  numbers, replay and credit totals back into step with a SYNC control word,
  without touching the tables.
- The credit totals after a core reset: requests of the old epoch are
  dropped without credit, and every host pool is back at its size at the end
  of every top-level run.
- `make model-ordering` passes the message-level ordering model with the
  resend rule as built, and finds every planted fault
  (`runs/model/record.md`).
- Every row of the design review names the test or run that covers it, and
  the redesign of the read path has been reviewed before its RTL.
- Every clock crossing of the synthesized netlist is listed with its
  synchronizer and bound in `doc/clock_reset_plan.rst`.
- The testbench covers 94.4 % of the RTL's lines (limit 90 %).
- The routed delays of every bounded clock crossing are within their bounds
  on seed 1 (`make cdc-routed`), and seed 1 packs into a bitstream.
- The synthesized netlist passes the smoke test of the top-level testbench,
  and shows no unknown output pin after reset in the four-state run.

Open:

- No seed meets every clock (`runs/pnr/record.md`). On commit be6e143
  `core_clk` reaches 77.9 to 89.0 MHz against 90, `sram_clk` 102.1 to
  116.4 MHz against 120, `tx_clk` 145.3 to 158.2 MHz against 150 and
  `rx_clk[0]` 117.9 to 167.8 MHz against 150 (known issue 4).
- Reads and flushes miss the 1 us limit at load (`make tb-latency` fails,
  known issue 8), and a port carries fewer reads than the specification's
  arithmetic. The read path that would meet both is specified and reviewed
  but not built.
- Hold: nextpnr-ecp5 found no hold violation on any of the four seeds of
  be6e143. Its hold analysis covers paths within a clock and between related
  clocks, and it prints a count only when it is not zero, so the summary of
  `make pnr` reads the section after routing and fails on a missing one
  (`make hold-selftest` shows it failing on a planted violation).
- `make tb-partner-reset` fails: read responses that a reset memory node lost
  are never recovered.

## Known issues

Each item gives its reason. Row numbers refer to `doc/design_review.rst`.

1. `make tb-long` runs the colliding scenarios through the stall queue, and
   all 14 cases of its list pass, the core-reset cases among them. Of five
   further seeds of the core-reset case `reset none` run once (31 to 35), 34
   and 35 fail: after the core reset, host 1 stays one credit short in its
   port queue and write-entry pools, and a READ and a FLUSH that it sent are
   never forwarded. The cause was not found. Five further seeds of the
   `no_collide core` case of `make tb-resets` (36 to 40) pass. The stall queue's counters (requests stalled and released,
   cycles stopped) and the CORE_STATUS full bits are not built, and an
   examination stops the slice's commit stage for about three cycles a
   released request, which is not measured against the specification's
   rates. The stall queue takes 9 EBR against the 8 of the estimate.
2. Payload retention has these limits (specification, Listed limits). A
   resend holds the port's transmit stream for 19 cycles, up to 211 ns ahead
   of a read. During an SRAM reset no WRITE passes the retention unit, so the
   reads behind one wait. A lost write whose SRAM slot holds an uncorrectable
   word is never resent and blocks its line, and no register names its entry.
   One resend is in progress a port at a time, and one that waits for room or
   for its SRAM read delays the others. The departure time is 16 bits of
   microseconds, so a resend that is held longer than about 64 ms can be late
   by up to 65.5 ms. No committed test moves a delete across a resend's first
   word, and none resets the core at every word of a WRITE.
3. The SRAM interface budget (`doc/sram_timing.rst`) rests on assumed part and
   board figures, and its capture margins are 0.86 and 0.97 ns. The SRAM load
   was measured in the controller's own testbench, not in a long top-level
   run. The response reader returns 10 words in 11 `core_clk` cycles, so reads
   alone cannot use more than 68 % of the bus.
4. No seed meets every clock on commit be6e143 (`runs/pnr/record.md`).
   `sram_clk` (102.1 to 116.4 MHz against 120) has missed on every seed of
   three runs: the controller's sequencer sits by the data pins on the top
   banks, and its read path and FIFOs are spread toward the address pins on
   bank 4 at the bottom. `core_clk` (77.9 to 89.0 MHz against 90) is limited
   by the core reset into a requester link's receive queue reader, port
   transmit's issue and the slice's delete report into the retention unit.
   `tx_clk` misses on seeds 1 and 3 (147.8 and 145.3 MHz) and `rx_clk[0]`
   on seeds 1, 2 and 4. The fixes not yet made are a fabric register stage
   for the bank-4 address pins, a register on the delete report and a reset
   copy driven from within the core region. The design before retention met
   every clock on seeds 1 and 4 of b2f6cc4.
5. The requester link endpoint misses its 200 MHz out-of-context target on
   some seeds (`runs/link/record.md`). With the restart logic it reached 192.2,
   189.3 and 194.7 MHz (receive, transmit, core) on one seed, and the fabric
   endpoint 190.3, 178.9 and 194.4 MHz.
6. The tracker's free-entry pool holds a freed entry for 512 to 576 us, so a
   stale acknowledgment must be 131 ms late to match a live write (row 20).
   With more than 638 writes outstanding at a port a write waits at the
   slice's request port for an entry to leave its quarantine, up to 576 us,
   and the reads and flushes behind it wait with it. A second uncorrectable
   pool word during a recovery still loses its entry until a core reset, and
   the scrub runs only in spare cycles.
7. The release engine waits for the slice's stall output queue to drain
   before it examines a line (row 21), and the commit stage takes nothing
   meanwhile. It also waits for room in the write forward queue with the
   commit stage stopped, so a fabric that returns write credit only after it
   sees its acknowledgments taken can deadlock a port.
8. Reads and flushes miss the 1 us limit at load, and `make tb-latency` fails
   (`runs/latency/record.md`). On the integrated tree the shortest read takes 558.7 ns
   against the 454 ns of the present latency sum (row 24). Writes forwarded
   just ahead of a read share the port's one transmit crossing, and a resend
   can be inserted ahead of it, so reads with no write of their link and port
   just ahead reach 1,333.6 ns (row 25), and reads just behind such a write
   1,601.6 ns (row 18). A read behind a write to the same full bucket waits up
   to 44 cycles in the slice instead of 18 (row 22). The redesign in the
   specification (a header lane past the payload, a read crossing of its own,
   a probe that waits only for its own line, rate-based read credits) gives a
   worst case of 886 ns, but the 900 ns target then holds only while a read's
   bucket has at most one line node, and 1 us up to six. Its review found
   sixteen faults (rows 27 to 43), each fixed in the text. None of it is
   built.
9. The read and flush credits limit reads and flushes to 2.373 M a second a
   port as measured on the tree of be6e143, against 3.2 M by the present
   arithmetic, and keep a requester link at about 1.5 M responses a second
   (row 16). The
   redesign gives 2.76 M reads a second on one port with the testbench host,
   and 2.7 M only if the host answers a credit word within 89 ns.
10. A FRONTIER_SET and a following write travel in different receive queues,
    so the host must send a FENCE after FRONTIER_SET and wait for its
    FENCE_DONE before writing (row 19).
11. After a core reset, reads that left before it can still push pools 3, 4 and
    7 above their sizes (one read credit a port, up to 8 responses), and
    responses that waited through the reset are passed on to the host. The
    2-bit epoch repeats after four core resets while old WRITEs may still be
    queued.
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
14. nextpnr times hold only within a clock and between related clocks.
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
    counters read 0, the retention interrupt sources are not wired, and the
    management port's core-ready status bit reads 0.
16. The slice's lookup counter counts a miss and a hit finished in the same
    cycle as one lookup. The port transmit unit's counters are not connected.
17. Resource estimates are exceeded: each link endpoint takes about 5,400 or
    5,050 LUTs before the restart logic (about 800 more each) and 9 or 10 EBR
    against 3,000 and 8, each tracker slice 8,742 LUT4 and 59 EBR against 6,500
    and 24, each stall queue 9 EBR against 8, and the management port with
    every counter attached would take about 4,100 LUTs against 2,500. The
    design uses about 53,000 LUTs in synthesis and 195 of 208 EBR against the
    estimate's 46,700 and 116. It is neither padded nor cut to the estimates.
18. After one end of a link restarts, the frames it had committed and then
    lost are lost. The writes among them are resent, but lost read responses
    are not, so `make tb-partner-reset` fails. An end that is reset twice
    before it sends a frame, ACK or NAK leaves its partner short of the
    credit committed in between until the next restart, and the partner
    model drops its unsent messages at its own reset.
19. A write keeps its classifier payload slot while it waits in the slice,
    and a stalled write until the stall queue has copied its payload, so
    writes held by a slice that takes no request can stop a port queue once
    its 32 slots are taken.
20. Release checks not met: no seed meets every clock (item 4), `make tb-latency`
    fails (items 8 and 9) and `make tb-partner-reset` fails (item 18).
    The netlist runs use the project's own DP16KD model, because the
    DP16KD of yosys has no behaviour, and it covers only what this netlist
    uses (the same width on both ports, no initial values, chip select 0).
21. `make model-pipeline` uses all 15 threads and about 8.4 GB. The pipeline
    models do not have the quarantine, the pool scrub, the bounded
    reinsertion or the delete report, and were not run on this design.
    `make model-ordering` passes within its 300 s limit only with enough
    threads (ordering_reset took 267 s on 8 threads, and ran out of time on
    6 and on 2 on a loaded machine).
22. A link's transmit logic and the core side of its crossings leave the
    whole-bridge reset only once that link's forwarded clock runs, which the
    specification does not state. The header lanes open in the third core
    cycle after a core reset ends, behind the endpoint's copy of the reset
    (`runs/resets/record.md`). An SRAM reset longer than the resend
    timeout makes retention resend a write about 1 us after its first copy,
    because its departure time is taken before the reset releases its
    payload. The counter snapshots and interrupt toggles have no in-reset
    flag.
23. The slice uses the offered request's line in the cycle it is offered, for
    the bucket address, the hazard compares and the overflow search. Ready
    chains of the same kind remain in the acknowledgment decoder, the
    frontier's done port (one slice's done output reaches the other slice)
    and the response split.
24. With the overflow list saturated, every write in flight reserves an
    overflow place, so with 11 or more overflow lines even reads stop until
    the list drains. A reinsertion that has waited 32 cycles takes the next
    issue slot (100 cycles from the acknowledgment at most).
25. The tracker slice with the issue rules of the read path misses its
    out-of-context target of 120 MHz on seeds 1 and 3 (116.8 and 119.2 MHz)
    and meets it on seed 2 (126.0 MHz), as `runs/tracker/record.md` shows. Before the issue
    rules it met 120 MHz on four seeds. A read also waits for the walk of an
    acknowledgment of its bucket, and lines are compared at issue by a 10-bit
    fold, so a read can wait for another line with the same fold (design
    review rows 66 and 68).
