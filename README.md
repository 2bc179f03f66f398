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
tests, the units' testbenches and the block RAM model of the four-state run,
runs the top-level testbench with its resend cases, synthesizes `bridge_top`
with yosys `synth_ecp5`, packs it with nextpnr-ecp5, checks every clock
crossing of the netlist, and plants the faults
of `tests/cases/mutants.csv` in copies of the design, failing unless each is
caught. On commit 7e78de1 it passed in 50 minutes from a clean clone
with `HOME` unset, on a machine that was running simulations at the same
time. The commits after it change this README and make `acknowledge_run`
call the testbench's shared link name and idle phase (4941441, run on its
16 affected cases).

Runs outside CI:

| Target | What it runs |
|---|---|
| `make model` | both Murphi models with rumur, and the planted faults they must find (`make model-ordering` runs the ordering model alone) |
| `make pnr` | place and route of `bridge_top` on the committed seed and three others, each stopped after 80 minutes; it passes when the committed seed and one other meet every clock with no hold violation |
| `make bitstream` | ecppack of the committed seed |
| `make cdc-routed` | the routed delays of the clock crossings against their bounds |
| `make coverage` | line coverage of the RTL under the `make tb` cases |
| `make tb-latency` | read latency, read rate and responses measured at the pins |
| `make tb-long`, `make tb-resets` | long and colliding scenarios, each domain reset alone in mid-traffic |
| `make tb-partner-reset` | the far end of a fabric link reset alone with writes outstanding |
| `make four-state`, `make four-state-planted` | Icarus run of the synthesized netlist from unknown flip-flops and RAMs, replaying a recorded case with traffic and a whole-bridge reset, every output and bidirectional pin checked for unknown values after the first reset; and the same run with one register's reset taken out, which must fail |
| `make netlist-smoke` | the top-level testbench on the synthesized netlist |
| `make release` | all of the above, each run even when an earlier one fails |
| `make clockplan` | the clock-plan design alone on the real pins |
| `make tb-planted`, `mgmt-dev-planted`, `sram-dev-planted`, `crossing-reset-planted` | faults planted in copies of a unit, each of which its testbench or model must catch |
| `make ooc-tracker`, `ooc-link`, `ooc-core`, `ooc-sram`, `ooc-mgmt` | each unit placed and routed out of context |

## Status

The synthesized RTL is that of 0c9bfd5, and every figure below comes from
that commit unless it names another. The later commits change tests,
documents, records, the flow's seeds and the control crossing's comments and
simulation checks. Synthesis of 634133f gives the same netlist as 0c9bfd5
apart from source positions. This covers place and route
(`runs/pnr/record.md`), `make bitstream`, `make cdc-routed`,
`make netlist-smoke`, `make four-state`, `make four-state-planted`,
`make model` and `make coverage` (96.4 % of the RTL's lines, limit 90 %).
The top-level testbench (`make tb`, `make tb-resend`, `make tb-long`,
`make tb-resets`, `make tb-latency` and `make tb-partner-reset`) ran on
634133f. CI passed on 7e78de1. The unit runs name their commits where they
differ. `flow/patches/transmit_stall_hold_cuts.patch` holds the second
round of timing cuts as it was laid out on 42b894d; `git apply` takes it on
e81ec1b. Its transmit half is in the RTL again (0c9bfd5), and its stall queue
and core hold changes are not (known issue 4).

The read path of the specification is built: header lanes and payload
queues on the requester links, rate grants for pools 3 and 4, the slice's
read forward queue into a read crossing on each fabric link with the
crossing writer's hold, the classifier's lane pipeline with its payload
copier, the router's read pacer and input queue, and the slice's issue rules
with a side queue and a release engine that holds its line.

Built and tested:

| Unit | Test | Result |
|---|---|---|
| Link endpoint, four instances, with header lanes, payload queues, rate grants, the read crossing, the far-end ACK and NAK crossing, the restart of one end and the credit return of dropped requests | `make link-test`, `make read-crossing-test`, `make fabric-commit-test`, `make control-crossing-test`, `make control-crossing-planted` | 427,994, 94,551 (4 seeds) and 3,002 checks pass (cad049d), 375,695 checks pass in 6 seeds and the three planted faults of the control crossing are caught (634133f) |
| Tracker slice, two instances | `make tracker-dev-test`, `tracker-pool-test`, `tracker-full-test`, `tracker-limits-test`, `tracker-full-quarantine-test`, `tracker-supersede-test`, `tracker-release-test` | 39,260, 94,255, 4, 14,631, 4, 7,542 and 33 checks pass (9caab00) |
| Stall queue, two instances | `make stall-queue-test`, `make tracker-release-test` (3.00 cycles a released record), the colliding cases of `make tb-long` | 61 checks pass |
| Payload retention and resend, two instances | `make retention-test`, `make tb-resend` | 1,884 checks pass, 5 of 5 cases pass |
| SRAM controller on the real pins, with a checking part model | `make sram-dev-test`, `make sram-load`, and every top-level case | 40 checks pass, 90.9 % of cycles busy with a full queue (`sram-load` not run since b5701e3) |
| Classifier, port router, port transmit, frontier, response units | `make core-dev-test` | 7 units pass |
| Management port with every register, counter and interrupt source | `make mgmt-dev-test`, `make counter-bank-test`, and the top-level testbench | 17,845 and 629 checks pass |
| Handshake crossings with the in-reset flag | `make crossing-reset-test` | 11,884 checks pass in 6 runs |
| Top level with pins, PLLs, edge clocks and DDR cells | `make tb`, `make tb-resend`, `make tb-resets`, `make tb-long`, `make tb-latency`, `make tb-partner-reset` | 4 of 4, 5 of 5, 20 of 20, 32 of 32, 11 of 13 and 1 of 1 cases pass (634133f) |
| Synthesized netlist | `make netlist-smoke`, `make four-state`, `make four-state-planted` | the smoke case passes (146 checks). `make four-state` passes: from unknown flip-flops and RAMs, all 142 pins are known in all 136,597 samples after the first reset, through SRAM writes before and after a whole-bridge reset, and equal the recorded RTL run's in every sample. The planted missing reset is found (`runs/four_state/record.md`) |
| Transaction model | `make model-test` | 39 tests pass |
| Murphi models | `make model` | every run passes and every planted fault is found, the slice pipeline model with three nodes in fixed scripts |
| Pin plan | `make pins` | 207 of 365 I/O, every port pinned and checked |
| Clock crossings | `make cdc`, `make cdc-selftest` | 781 crossings in the netlist, all listed |

Met:

- Every port is on a real pin with its I/O standard in the bank the plan
  gives, checked against the Trellis database.
- The clock plan was placed and routed alone before the pins were frozen
  (`runs/clockplan/record.md`).
- Every read and flush that hits no outstanding write leaves on the fabric
  transmit pins within 1 us in every case of `make tb-latency`
  (`runs/latency/record.md`): 414.8 ns with nothing ahead, 773.5 ns just
  behind a write of its link and port, 912.8 ns behind an older write to
  another line of its bucket, 829.5 ns with a fabric that withholds write
  credit, 780.1 ns with payload slots held, 823.3 ns in the mixed run with
  both links at full rate, 471.0 ns while both fabric links' responses
  converge on one requester link, and 720.4 ns with a polling burst released.
  One read of 1,463 in `bucket_neighbour` is over the 900 ns design target
  (known issue 8). A read counts as hitting a write until the slice
  has taken that write's acknowledgment and examined its line.
- Link 0 reading both ports alone carries 2.727 M read responses a second
  while both fabric links' responses converge on it, both links reading one
  port carry 2.707 M together, and both links reading both ports evenly carry
  2.728 and 2.728 M. Flushes reach 5.566 and 5.715 M a second a
  link against the 5.52 M that the specification derives from the rate grants
  of pools 3 and 4. A read or flush parked in the stall queue holds no
  flow-control credit of its port.
- The order between each port's read and write crossings is model-checked
  (`make model`, with planted faults) and asserted at the fabric transmit
  pins in every top-level case.
- Every accepted write is retained in the external SRAM and resent after the
  timeout when its acknowledgment is lost, at the top level against the
  model: lost, late and racing acknowledgments, a read and a write of the
  line while its resend waits, an SRAM reset longer than the timeout, and
  every link losing its clock and retraining with writes outstanding.
- One end of a link can be reset alone. The ends bring their sequence
  numbers, replay and credit totals back into step with a SYNC control word,
  without touching the tables, and every committed frame is performed exactly
  once (`make tb-partner-reset`, and the restart cases of `make link-test`).
- Each clock domain is reset alone in mid-traffic at the top level (whole
  bridge, core, SRAM, management, transmit and each receive domain), with an
  access as the reset ends, and an assertion on every domain's clock that no
  port moves a transfer or handshake while its domain is in reset
  (`runs/resets/record.md`).
- Every management register of the interface document is built and tested
  over the asynchronous strobes, with the link, SRAM, retention and stall
  queue counters, CORE_STATUS, core ready, every interrupt source, a reset
  controller behind RESET_CAUSE and BRIDGE_RESET, and receive resets through
  the retrain gate. Every status bit is driven, and known issue 15 gives the
  limits of their meaning and tests.
- Every clock crossing of the synthesized netlist is listed with its
  synchronizer and bound in `doc/clock_reset_plan.rst`.
- The tracker slice meets 120 MHz out of context (128.6, 129.4 and
  130.8 MHz on seeds 1 to 3 of 98b8893), payload retention now meets it
  too (131.9 MHz on ca5b283), and the link endpoints' receive clocks meet
  200 MHz out of context on the default seed of 5132f85.
- Started from unknown flip-flops and RAMs, the synthesized netlist drives
  no unknown pin after its first reset, through traffic with SRAM writes, a
  whole-bridge reset and traffic after it (`make four-state`).
- The defects found at the pins are mended, each with a top-level case that
  failed before its mend: a slice that stopped for good after a listed line
  with a stalled read was released, credit totals short after a host's
  restart and a core reset, pool 7 growing with each core reset, an ANSWER
  to a repeated RESTART sent before the totals were lowered, data lanes held
  low through a transmit reset, FEATURES, slice counters +4, +12, +13 and
  +15, transmit +4 and the double count of a type a requester link does not
  carry. Two further defects found on the way are mended too: a payload slot
  handed out twice when a core reset fell one cycle after a write's last
  word was read, which sent another write's data, and a slice lookup lost
  across a core reset. After each ANSWER the bridge sends every pool's
  total.
- Two later defects are mended, each with a top-level case in
  `make tb-long` that failed on 46cced6. A read or flush no longer stalls
  for good on a freed node: an acknowledgment or unlink that frees a node
  between two others now holds its whole bucket until its table writes
  (`bucket_churn`, and the slice pipeline model with three nodes). Transmit
  +4 no longer counts in-range ACKs that the ACK queue merged
  (`acknowledge_run`, one case a link).
- Transmit +4 counts exactly the far-end ACKs and NAKs outside the
  unacknowledged range. Every ACK and NAK crosses to the transmitter in
  arrival order and is checked against the frames sent and not yet
  acknowledged, NAKs included, so an ACK of a frame never sent no longer
  makes the in-range ACKs behind it stale or drops their acknowledgment,
  and ACKs that a NAK made stale are all counted (`acknowledge_unsent` and
  `acknowledge_after_nak` in `make tb-long`, one case a link, each of which
  failed on e81ec1b).
- `core_clk` meets 90 MHz on the committed seed 6 (92.1 MHz) and on seed 18
  (93.9 MHz) of the laid-out RTL, in one run of `make pnr`, and every clock
  but `tx_clk` is met on both, with no hold violation (known issue 4).

Open:

- `tx_clk` misses 150 MHz on every seed: 127.1 MHz on the committed seed
  and 145.7 MHz at best (known issue 4). `make pnr` therefore fails.
- Two requester links reading both ports at full rate carry 2.603 and
  2.605 M read responses a second against 2.7 M, and two links reading their
  own ports carry 2.699 and 2.702 M, just under the floor (known issue 9).
- The link endpoints' transmit clocks miss 200 MHz out of context (known
  issue 5).

## Known issues

Each item gives its reason. Row numbers refer to `doc/design_review.rst`.

1. `make tb-long` passes all 32 cases of its list and `make tb-resets` all 20.
   The cases for the defects found at the pins each failed before their mend
   for the reason the defect gives. Each case runs one seed, and the
   overflow release case hits the stop only with the timing of its seeds (31
   and 51; seed 41 did not on four rounds). `bucket_churn` fails on seeds 2
   to 5 of 46cced6 and passes on seed 1. The freed-node stall shows there as
   a WRITE that leaves ahead of the FLUSH of its line, which the model's end
   check finds and `tb/order_monitor.sv` does not, and a trial that changed
   only the acknowledgment also made it pass, so no top-level case shows the
   unlink's half of that defect. Each `acknowledge_run` case holds one
   link's ACKs through a run of 23 or 24 frames, never 22, and sends exactly
   one ACK a frame. The `acknowledge_unsent` and `acknowledge_after_nak`
   cases hold a run of 19 to 21 frames; on e81ec1b they stepped +4 by 9 to
   11 and by 13 to 15 where 1 and the run's length are due. Their far end
   grants one credit to an empty fabric pool when the bridge stops short of
   the run, and that credit could be used while the case waits and fail its
   setup checks, which no run did. `acknowledge_run` caps both fabric pools
   together in the same way without that grant, so another seed could end
   its run short. The five further seeds of the core-reset case were run
   on b5701e3. The stall queue takes 9 EBR against the 8 of the estimate.
2. Payload retention has these limits (specification, Listed limits). A
   resend holds the port's write crossing for 19 cycles. During an SRAM
   reset at most one WRITE a port passes the retention unit, and the writes
   behind it wait. Reads wait only once every payload slot of the port is in
   use. A lost write whose SRAM slot holds an uncorrectable word is never
   resent and blocks its line, and no register names its entry. One resend is
   in progress a port at a time. The departure time is 16 bits of microseconds,
   so a resend that is held longer than about 64 ms can be late by up to
   65.5 ms. No committed test moves a delete across a resend's first word,
   and none resets the core at every word of a WRITE.
3. The SRAM interface budget (`doc/sram_timing.rst`) rests on assumed part and
   board figures, and its capture margins are 0.86 and 0.97 ns. The address
   and control outputs now pass a fabric register before the pin registers,
   which adds a cycle to every access. The SRAM load was measured in the
   controller's own testbench, not in a long top-level run. The response
   reader returns 10 words in 11 `core_clk` cycles, so reads alone cannot use
   more than 68 % of the bus.
4. `tx_clk` misses 150 MHz on every seed, so no seed meets every clock
   (`runs/pnr/record.md`). The committed seed is 6, with seeds 16, 17 and 18
   as the three others. In that run `core_clk` reaches 92.1 and 93.9 MHz on
   seeds 6 and 18, which meet every other clock with no hold violation, and
   83.9 and 84.9 MHz on seeds 16 and 17. `tx_clk` reaches 117.9 to 145.7 MHz.
   Its path starts at a fabric link's read crossing flag (`frame_waiting`),
   which crosses up to 3.5 ns of routing to the sender and then passes eight
   LUTs of the pick. Four earlier runs of the same netlist placed seeds 1 to
   15: `core_clk` met only on seeds 6 and 10 (93.0 MHz, where `rx_clk[1]`
   missed by 0.2 MHz), and seeds 4, 5, 8, 14 and 15 were still routing at the
   flow's 80-minute limit and count as failed. Whether a seed meets
   `core_clk` depends on its placement at 81 % of the TRELLIS_COMB sites; the
   worst core paths move between the stall queue, the slice's walk and issue
   check, the frontier, the response split and the port's transmit crossing
   from seed to seed. The second round of cuts (42b894d) registered the
   sender's pick flags from next values, the stall queue's head and tail and
   a copy of the core hold for each endpoint unit. With it `core_clk` missed
   on all eleven seeds that routed (81.1 to 89.9 MHz), so it was taken back.
   Its transmit half is in the RTL again (0c9bfd5) and the rest is kept in
   `flow/patches/transmit_stall_hold_cuts.patch`, which `git apply` takes on
   e81ec1b.
5. The link endpoints' transmit clocks miss their 200 MHz out-of-context
   target. On 0c9bfd5 the flow of `make ooc-link` gives 187.4, 182.2 and
   188.9 MHz for the requester kind and 191.1, 194.3 and 191.2 MHz for the
   fabric kind on seeds 1 to 3, against 183.2, 183.6 and 183.2 and 185.4,
   185.1 and 168.4 MHz on a754bcc (`runs/link/record.md`). The requester
   kind's seed 2 is 1.4 MHz under a754bcc's, on the sender's credit choice
   (six LUT levels and 4.0 ns of routing). The worst paths left are the
   sender's pick, issue and credit choice, with no single cause. The receive
   clocks reach 201.1 to 211.2 MHz on the same runs, and the core clocks keep
   their third of margin.
6. The tracker's free-entry pool holds a freed entry for 512 to 576 us, so a
   stale acknowledgment must be 131 ms late to match a live write (row 20).
   With more than 638 writes outstanding at a port a write waits at the
   slice's request port for an entry to leave its quarantine, up to 576 us,
   and the reads and flushes behind it wait with it. A second uncorrectable
   pool word during a recovery still loses its entry until a core reset, and
   the scrub runs only in spare cycles.
7. The slice keeps one acknowledgment in flight at a time and issues none
   while the release engine works, so deletes run at about 7.2 M a second a
   port (row 67). A write waiting in the side queue goes ahead of a new
   request when the writer context is free, which can cost a read one issue
   cycle (908 ns in the latency sum, row 65).
8. `make tb-latency` fails two cases of thirteen, `reads_both_ports` and
   `reads_own_port`, on their rates (item 9); their worst reads took 521.7
   and 412.9 ns. Every case runs one seed. The worst read of
   `bucket_neighbour` took 912.8 ns, 12.8 ns over the 900 ns design target
   and within the 1 us limit. It was 903.7 ns on ccca0ea, and this read was
   not traced; the slice now holds a bucket behind a middle-node free and
   sends its decide pulse a cycle later. The port router's input queue adds
   one core cycle to every read (the latency sum is 897 ns). A read is
   exempt from the limit while a write of its line is unacknowledged at the
   pins or its acknowledgment is not yet settled in the slice. In
   `polling_burst` 47 reads were exempt behind an unsettled acknowledgment,
   and 59 reads that the former fixed 2 us window after the WRITE_ACK
   exempted are now measured (`runs/latency/record.md`). On the RTL of
   6f0e15c one read of `bucket_neighbour` took 1,002.0 ns after two WRITEs on
   its fabric link, and the cause of that read was not traced. The figures of
   the latency sum for a bucket of two or more line nodes, for an
   acknowledgment walk, for a middle-node free and for a key-fold match
   (item 25) are derived, not measured.
9. Two requester links that both read both ports at their full rate carry
   2.603 and 2.605 M read responses a second each against 2.7 M
   (`reads_both_ports`, ccca0ea). 52.7 % of the case's lines map to port 0,
   so fabric link 0 runs full, and the specification derives the bound
   2.73 M / (2 max(s, 1 - s)) for a port share s. With the lines alternating
   between the ports but picked at random (a build not committed) the links
   reached 2.64 to 2.67 M. Two links reading their own ports
   (`reads_own_port`) carry 2.699 and 2.702 M, up to 0.04 % under the floor: two
   credits of pool 3 or 4 go round in two response slots each, so a link
   gets exactly one read a slot, its own 2.73 M, and cannot make up a slot
   lost to an alignment column or a late response (specification, Each link
   reading its own port). Three designs were tried for the read rate: pool 7
   returned ahead of the ACK, 13 credits of pool 7, and the credit order that
   keeps the ACK out of the frame hold (kept). A third credit of pools 3 and 4
   would cost the latency sum, and a credit loop about 100 ns shorter was not
   tried. An exact even spread (2.728 and 2.728 M), one link reading both
   ports while the responses converge (2.727 M) and both links reading one
   port (2.707 M together) meet the target on ccca0ea.
10. A FRONTIER_SET and a following write travel in different lanes, so the
    host must send a FENCE after FRONTIER_SET and wait for its FENCE_DONE
    before writing (row 19).
11. The 2-bit epoch repeats after four core resets while old WRITEs may still
    be queued. The rate grants restart at a core reset and count only frames
    with the current epoch mark; the received count drops to 0 in one Gray
    step, which is safe only while a core reset lasts more than about three
    transmit cycles.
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
15. "Stall queue full" means fewer than three free records, "overflow list
    full" that the list's lines and the places that writes in flight reserve
    reach 8, and "no free entry" 4,096 entries in use, without the
    quarantined ones. LINK_STATUS bits 3 to 5 are levels sampled in
    `mgmt_clk`, so a replay or wait shorter than 40 ns can be missed, and bit
    5 stays set after a retrain until the partner's next frame. In the error
    case of the top-level testbench, host 0 and fabric 1 hold each replay for
    5 us after a NAK while links 0 and 3 are polled alone, so each wait of bit
    5 spans at least three polls. Bit 3 is polled while host 1 and fabric 0
    hold their ACKs and NAKs, and a replay after the timeout lasts only as
    long as its frames take to send, so that poll is likely but not certain
    to see it. The replay timeout, frames replayed and NAK counters are
    checked over both phases. In `short errors 4` the bridge replayed 41
    frames on link 2 over the ACK hold with one replay timeout and no NAK,
    more than its 32-frame window, and the cause was not traced. The counter
    snapshots and interrupt toggles have no in-reset flag. At the top level,
    receive resets through RESET_CTRL are tested on link 0 at the end of a
    run; the other links are reset through the port only in the unit
    testbench.
16. Pool 7 comes back to its size after a core reset only if the fabric
    answers every read taken before the reset within 45.5 us, because a
    response that leaves after the EPOCH raises the total again. A slower
    fabric can leave up to 12 more a link for each core reset, on top of what
    the previous reset left, as the specification's Resets text states. The
    bound also assumes that each EPOCH leaves before the next core reset
    starts.
17. Resource estimates are exceeded: synthesis of 0c9bfd5 gives 49,366 LUT4
    and 3,906 CCU2C (57,178 LUTs by the summary's estimate), 1,223
    distributed RAMs, 45,630 flip-flops and 197 of 208 EBR, against the
    estimate's 46,700 LUTs and 116 EBR. Packed, the design fills 68,110 of
    83,640 TRELLIS_COMB sites (81 %). It is neither padded nor cut to the
    estimates.
18. `make tb-partner-reset` passes, on its one seed, and the
    restart cases of `make link-test` perform every committed request exactly
    once. A memory node that powers up, or a whole-bridge reset, still loses
    the READ and FLUSH frames and the READ_RESP and FLUSH_DONE frames that the
    interface document lists as lost, and the host's read then waits without
    end. The Murphi models do not cover the restart. The restart depends on
    the timing of the ACK count's crossing: registering the ACK count and
    sequence one cycle later made the restart cases of `make link-test`
    report a commit that the node had not seen acknowledged, so that change
    was not kept, and the sensitivity was not investigated further. The ACK
    queue that now carries every far-end ACK across adds delay of its own,
    and the restart cases still pass with it.
19. A write keeps its classifier payload slot while it waits in the slice, so
    writes held by a slice that takes no request can stop a port's lane once
    its 32 slots are taken; the reads behind such a write then wait.
20. Release checks not met: `tx_clk` misses on every seed, so `make pnr`
    fails (item 4), and `make tb-latency` fails `reads_both_ports` and
    `reads_own_port` (item 9). `make four-state` passes, with these limits
    (`runs/four_state/record.md`). The replay is open-loop, so it checks the
    netlist only while it follows the recorded RTL run, which it does in
    every sample of this case. Only the whole-bridge reset follows traffic;
    the domain resets are not run from an unknown start, and no SRAM read is
    exercised. The three flip-flops of the reset controller's power-up
    register start at their configuration value, because every domain reset
    starts from it. The slice forms its refusal flags and side queue compares
    from held fields whether a source is pending or not, so other data
    registers that are never written since power-up could reach its pending
    flags in the same way; none does in this case. `make sram-load` and
    `make tb-planted` were not run. The netlist runs use the project's own
    DP16KD model, because the DP16KD of yosys has no behaviour, and it covers
    only what this netlist uses (the same width on both ports, no initial
    values, chip select 0).
21. The Murphi models run on one thread at cut sizes so that each finishes
    within five minutes: the ordering model at four requests (three with a
    core reset) and one read in flight, and the slice pipeline model freely at
    two lines, two nodes and a side queue of two in one bucket. Three nodes
    are checked only with fixed request scripts and free timing
    (`runs/model/pipeline_record.md`), because a free search of three nodes
    did not finish. Sequences of five or six requests, such as two resends or
    two writes around a core reset, are not checked, and the read-wait bound
    and reuse delay are scaled to the model (`runs/model/record.md`). The
    pipeline models do not have the quarantine, the pool scrub, the bounded
    reinsertion or the delete report.
22. The header lanes open in the third core
    cycle after a core reset ends, behind the endpoint's copy of the reset. A
    value written for a domain in reset lands once its in-reset flag has
    crossed back, 9 core cycles after the reset. The whole-bridge case resets
    the far ends with the bridge; a whole-bridge reset while the far ends keep
    their state is not run (`runs/resets/record.md`).
23. The slice uses the offered request's line in the cycle it is offered, for
    the bucket address, the hazard compares and the overflow search. Ready
    chains of the same kind remain in the acknowledgment decoder and the
    response split.
24. Every write in flight reserves an overflow place, so once the list
    holds two lines a burst of writes can hold back every request of the port,
    reads too, until a line is reinserted. A full table holds two or more
    overflow lines with a probability of 0.14 and fills all 8 with
    1.0 x 10^-4, and a host that writes 16 new lines of one bucket fills the
    list. A reinsertion that has waited 32 cycles takes the next issue slot,
    after the release engine's unlink (80 cycles measured under reads, 100
    from the acknowledgment at most). The unlink itself can still wait while
    the other walk context keeps holding writers; that delay ends, and no test
    covers it.
25. The tracker slice meets its out-of-context target of 120 MHz on seeds 1 to
    5, at 126.3 to 137.1 MHz on the RTL of 36faf3e (`runs/tracker/record.md`),
    and on seed 1 at 130.9 MHz after the unlink mend (f9dcdd3) and 123.2 MHz
    after the lookup mend (9361cc8); other seeds were not run on these. The
    seeds of one netlist spread over up to 21 MHz, so the margin is thin. The issue choice at the request port, the acknowledgment
    check, the hazard compares and the walk's checks remain the deepest logic.
    The slice of 98b8893 reaches 128.6, 129.4 and 130.8 MHz on seeds 1 to 3.
    A read waits for the walk of an acknowledgment or unlink of its bucket
    (941 ns in the latency sum at one node, over the 900 ns target, row 66),
    and behind one that frees a node between two others until its table
    writes (1,097 ns at three nodes, over the 1 us limit), and lines
    are compared at issue by a 10-bit fold of the key, so with a probability
    of 1/1,024 for each other line in flight a read can wait for a line with
    the same fold, up to about 1,200 ns, over the 1 us limit (row 68). These
    figures are derived, not measured.
26. An ACK on a requester link waits for its place in the credit turn, and
    only one that has waited 3.4 us goes ahead of it. With reads to one port
    at full rate the ACK came every 2.4 to 2.7 us on average and at most
    3.8 us apart (`reads_own_port`, 389079c). A host sending short frames at
    full rate would fill its replay window in such a wait. No case checks
    this.
27. `make synth` runs yosys on one thread (`YOSYS_MAX_THREADS=1`). With the
    link status export and the credit return of dropped requests, the
    parallel `opt_clean` of yosys 0.69 failed an assertion in a worker thread
    on three runs of three and crashed (`runs/mgmt/record.md`). The
    out-of-context targets still run on several threads.
28. Each fabric link's responses share one crossing queue in arrival order,
    not the two halves that the specification once gave, because the
    response split's buffer for each requester link already keeps a slow link
    from holding the other. A response can still wait behind those of the
    other requester link while both fabric links send that link responses
    faster than its router moves them, for at most about 5 us (specification,
    Responses). No such wait was counted in `response_converge` on 389079c.
29. The time from a frame to its ACK is derived, not checked by any case:
    2.17 us on a fabric link and 4.75 us on a requester link (specification,
    Time to an ACK). Behind short frames sent back to back on a requester
    link, the credit words of pools 3 and 4 can take gap after gap ahead of
    the ACK, and that wait has no bound. The resend time of 2.52 us for each
    resend ahead (specification, Resend) and the 28.2 us within which the
    slice takes a WRITE_ACK behind one examination of the longest list
    (specification, Time to take an acknowledgment) are derived as well; the
    second rests on a measured mean of 12.6 cycles an acknowledgment, and no
    case checks either against a limit.
30. Transmit +4 counts each far-end ACK or NAK outside the unacknowledged
    range, and the transmitter checks every one in arrival order. The
    crossing that carries them holds 16 entries and has no room check: it
    relies on columns arriving one every 2.5 `rx_clk` cycles, or a few in
    consecutive cycles while the deskew's lane buffers drain, against one
    taken every two `tx_clk` cycles. `make control-crossing-test` saw at most
    15 waiting with a reader that is late now and then, and a scratch run
    with the sender's own pattern, not committed, saw 8. An overrun would overwrite an entry unseen in the
    hardware; simulation checks the true count at every `rx_clk` edge. A frame counts as sent
    two `tx_clk` cycles after its last column issues, so an ACK of it in
    those cycles would be counted as stale, which no far end can do.
31. The slice's development test draws its random traffic after its fixed
    cases. When two more random numbers are drawn first, two reads stall
    where the test's own model expects them to be forwarded, on the current
    slice and on f8408ff alike. Whether the slice or the test's model is
    wrong was not found. An insert that the slice records just before a core
    reset can lose its count in slice +1; its write cannot reach the pins, so
    the testbench's bounds still hold.
32. The top-level case for a payload slot freed across a core reset
    (`no_collide core_then_restart 50` of `make tb-resets`) hits the one-cycle
    window only through its seed's timing. The port transmit unit test
    resets the unit in that cycle on every run. No top-level check watches
    for a slot that is handed out twice.
33. The link restart cases of the top-level testbench hold the core reset
    for 0.6 to 2 us, because two management writes take that long, and
    repeat the RESTART 17 to 100 ns after the first; the stale-ACK case runs
    on idle links at the end of traffic, and only the unit test
    (`make partner-restart-test`) sends them on a busy link.
    `response_excess` lets the model's hosts use up to 48 pool 7 credits
    above the reset margin, so that the testbench, not the host, judges the
    excess. Requester links now answer a host's RESTART at start-up 333 ns
    later than on f8408ff (4.31 us), because the answer waits for the lowered
    totals.
34. `make top-test`, which is not in CI, fails on 46cced6 and on the
    current RTL at a clock offset of 0 ps with 400 ps of jitter: the elastic
    buffer's first word out is 8, not 0. The nine other offsets and jitters
    pass. The cause was not traced.
35. `no_collide errors 2` of `make tb` depends on the cycle in which the core
    and the receive lanes start. Releasing the core reset copies one cycle
    later, or adding a register to each lane's reset, left no replay held
    after a NAK in its 40 us phase, and the case failed on that check. Both
    changes were dropped, and why one cycle removes those events was not
    traced.
36. The transmitter takes a far-end restart one cycle later than before,
    from a register; the restart then waits for a frame picked in that cycle
    like any frame under way.
37. The testbench's PLL model raised LOCK on the reference edge that samples
    it, so Verilator saw lock one reference cycle before Icarus did. It now
    rises on a falling edge, which moves the whole start-up of every
    top-level case 40 ns later than in the figures of dd281bc and before.
    That shift exposed a testbench fault in the whole-bridge reset case: the
    partners kept credit words received before their ANSWER and handed a
    total sent just before the reset to the new model, which reported a
    total above the pool. The partners now drop them, and the old model's
    mismatches are checked before the reset replaces it. Frames and credit
    words that the bridge sends while the exchange is paused before a
    whole-bridge reset reach no model, so they are not checked.
38. Fifteen commits that older run records and this README name (36faf3e and
    5132f85 among them) are not in the history of main, because they were
    commits of working clones before their changes were applied to main.
    Their figures were not run again on main's commits.
