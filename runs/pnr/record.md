# Place and route of bridge_top

The runs of `make pnr` are recorded here, oldest first, with the causes
and fixes between them. The last run that met every clock, on seeds 1 and 4,
was on commit b2f6cc4 (Seventh run), before retention, the read path and the
management registers were added. No later run meets every clock on any seed.

The first run placed and routed the whole top level on the real pins, with
the RTL of commit da8573e. The design then held the four link
endpoints, both tracker slices, the classifiers, port routers, port transmit
units, frontiers, response units, the management port and the top-level
clocks and I/O. The stall queue and the retention unit are not built, and the
SRAM controller is not wired in, so the SRAM pins carry only their I/O-cell
registers.

```
make pnr        # yosys synth_ecp5 -nowidelut, then nextpnr-ecp5 --85k --package CABGA756 --speed 8
                # --lpf constraints/bridge_top.lpf --placer static, seeds 1 to 4 side by side
```

Synthesis took about 5 minutes. The four seeds ran side by side, one core
each, and finished 24, 25, 31 and 41 minutes after synthesis (seeds 2, 4, 3
and 1). No allow-fail option was given, so nextpnr exits with an error on
every seed, after routing and after writing its report.

## Results

Achieved frequency after routing, in MHz:

| Clock | Target | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|---|
| `core_clk` | 90 | 79.4 (fail) | 79.1 (fail) | 90.5 | 91.3 |
| `tx_clk` | 150 | 119.5 (fail) | 121.7 (fail) | 117.4 (fail) | 124.7 (fail) |
| `tx_clk_left` | 150 | 219.3 | 218.2 | 194.9 | 209.2 |
| `rx_clk[0]` | 150 | 162.1 | 168.3 | 165.9 | 164.8 |
| `rx_clk[1]` | 150 | 169.2 | 169.5 | 167.9 | 155.5 |
| `rx_clk[2]` | 150 | 174.2 | 170.0 | 186.3 | 174.9 |
| `rx_clk[3]` | 150 | 184.4 | 172.6 | 173.4 | 175.1 |
| `sram_clk` | 120 | 127.7 | 147.9 | 148.1 | 133.7 |
| `sram_cap_clk` | 120 | 147.1 | 162.2 | 187.4 | 234.3 |
| `mgmt_clk` | 50 | 111.9 | 111.1 | 104.5 | 112.1 |

Utilization, the same on every seed:

| Cell | Used | Available |
|---|---|---|
| TRELLIS_COMB (LUT4 and carry) | 47,061 | 83,640 |
| TRELLIS_FF | 30,766 | 83,640 |
| TRELLIS_RAMW (distributed RAM) | 490 | 10,455 |
| DP16KD | 147 | 208 |
| EHXPLLL | 3 | 4 |
| CLKDIVF | 4 | 4 |
| ECLKSYNCB | 8 | 10 |
| TRELLIS_IO | 167 | 365 |

The placement of this run's seed 1 is not kept. The picture in
`placement.png`, shaded by the share of used sites in each block of the die,
is of a later run.

Hold was not checked in this run, and the routed delays of the clock crossings
were not checked either.

## Critical paths

On seed 1 the placer estimated 63.2 MHz for `core_clk` and 84.0 MHz for
`tx_clk`, and routing reached 79.4 and 119.5 MHz.

```
Info: Critical path report for clock '$glbnet$core_clk' (posedge -> posedge):
Info:   clk-to-q  0.40  0.40 Source u_core.g_port[0].u_slice.held_pending_TRELLIS_FF_Q.Q
...                            Sink u_core.g_requester[1].u_classifier.g_port[0].decoder.message_dropped_TRELLIS_FF_Q.DI
Info: 2.56 ns logic, 10.04 ns routing

Info: Critical path report for clock '$glbnet$tx_clk' (posedge -> posedge):
Info:   clk-to-q  0.40  0.40 Source u_core.g_link[0].u_link.lanes_in_reset_TRELLIS_FF_Q.Q
...                            Sink u_core.g_link[0].u_link.sender.pick_next_..._TRELLIS_FF_Q.DI
Info: 1.67 ns logic, 6.69 ns routing
```

The `core_clk` path is a ready chain through three units: the slice's issue
logic decides `req_ready`, the port router passes it to its grant, and the
classifier's decoder uses the grant in the same cycle. Routing is four fifths
of it, because the slice and the classifier sit far apart. A registered buffer
between the port router and the slice (or between the classifier and the
router) cuts the chain.

The `tx_clk` path starts at the transmit-lane reset flag of requester link 0
and runs through the column push into the sender's scheduler. The flag fans
out across the endpoint, and 6.7 ns of the 8.4 ns are routing. A local copy of
the flag registered next to the lane FIFO, and a registered column push, would
shorten it. The same endpoint reached 192 MHz transmit out of context
(`runs/link/record.md`), so the loss is in placement far from the left I/O.

Neither fix was made in this run. `core_clk` is met on seeds 3 and 4 and missed
on seeds 1 and 2, and `tx_clk` is missed on all four.

## Second run, with the retimed tracker slice

The same flow ran on commit 4010460, which brought the tracker slice that
meets 120 MHz alone. Synthesis gave 46,979 TRELLIS_COMB, 31,924 TRELLIS_FF
and 151 DP16KD. The four seeds took 61 minutes side by side. Seed 4 spent
about 30 minutes routing its last thousand arcs.

| Clock | Target | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|---|
| `core_clk` | 90 | 81.0 (fail) | 87.6 (fail) | 85.1 (fail) | 82.1 (fail) |
| `tx_clk` | 150 | 107.1 (fail) | 131.3 (fail) | 109.0 (fail) | 125.9 (fail) |
| `rx_clk[0]` | 150 | 162.8 | 160.6 | 172.2 | 141.1 (fail) |
| `rx_clk[2]` | 150 | 176.5 | 167.6 | 164.2 | 144.5 (fail) |

Every other clock was met on every seed. The faster slice did not help the
full design, because the worst `core_clk` path of every seed was still the
ready chain from a slice's walk state through the receive queue's pop and
the port router's grant into the classifier's decoder (2.38 ns logic, 9.98 ns
routing on seed 1), and the worst `tx_clk` path was still the transmit-lane
reset flag of requester link 0. The two receive clocks of seed 4 missed on
paths that wound around the congested routing of that seed.

## Third run, with the path fixes

Commit a022286 adds the port router's registered stages, the endpoints' own
reset synchronizers and the EPOCH hold. Synthesis gave 47,367 TRELLIS_COMB,
32,722 TRELLIS_FF and 165 DP16KD (the first-in, first-out entry pools add
seven a slice). The four seeds took 46 minutes side by side, with
`--detailed-timing-report`.

| Clock | Target | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|---|
| `core_clk` | 90 | 98.5 | 106.3 | 93.1 | 85.1 (fail) |
| `tx_clk` | 150 | 138.4 (fail) | 148.1 (fail) | 143.4 (fail) | 137.1 (fail) |
| `tx_clk_left` | 150 | 159.3 | 204.8 | 201.3 | 179.2 |
| `rx_clk[0]` | 150 | 148.1 (fail) | 158.0 | 151.3 | 158.5 |
| `rx_clk[1]` | 150 | 158.9 | 152.8 | 141.5 (fail) | 147.1 (fail) |
| `rx_clk[2]` | 150 | 158.7 | 158.4 | 156.3 | 164.1 |
| `rx_clk[3]` | 150 | 170.3 | 170.2 | 162.0 | 177.2 |
| `sram_clk` | 120 | 130.4 | 123.3 | 126.1 | 125.4 |
| `sram_cap_clk` | 120 | 151.4 | 148.5 | 147.9 | 138.2 |
| `mgmt_clk` | 50 | 98.2 | 111.4 | 112.1 | 99.2 |

`core_clk` is now met on three seeds. Its worst path on seeds 1, 3 and 4 ran
from the frontier's masks through the run search into the write data of the
frontier's distributed RAM, 2.38 ns of logic and up to 9.38 ns of routing,
and commit 8869ce5 registers the new value before the write. On seed 2 it is
the response split's buffer count (2.95 ns logic, 6.45 ns routing). No path
starts at the slice's ready any more.

`tx_clk` misses on every seed, by 1 % to 9 %. Seed 2's worst path is the
scheduler loop of requester link 0's sender, from the registered pick
through the column issue into the round-robin choice of the credit pool:

```
Info:   clk-to-q  0.40  0.40 Source u_core.g_link[0].u_link.sender.pick_next_TRELLIS_FF_DI_Q_TRELLIS_FF_Q.Q
Info: 1.48 ns logic, 5.28 ns routing
```

Seed 3's is the transmit domain reset, routed 5.47 ns from the top-level
reset register into link 0's transmit lanes. The receive clocks of the two
requester links miss on three seeds, in the framer's CRC step, its buffer
address and a lane's symbol error flag (about 2 ns logic and 4.5 to 5 ns
routing). Its placement picture (seed 2) has since been replaced.

`make cdc-routed` on seed 2 checked 874 bounded crossing inputs against their
routed delays with no fault, and `make bitstream` packed seed 2.

## Fourth run, with the sender and frontier fixes

Commit efb0c9f adds the frontier's registered write and the sender's
registered pick, credit booking and lane reset copy. Seeds 1 to 3 routed in
about 45 minutes. Seed 4 was still routing its last arcs after 30 minutes
and was stopped, so it has no figures.

| Clock | Target | Seed 1 | Seed 2 | Seed 3 |
|---|---|---|---|---|
| `core_clk` | 90 | 109.9 | 100.5 | 100.9 |
| `tx_clk` | 150 | 141.3 (fail) | 164.9 | 147.1 (fail) |
| `tx_clk_left` | 150 | 173.7 | 178.7 | 174.2 |
| `rx_clk[0]` | 150 | 167.9 | 153.6 | 155.5 |
| `rx_clk[1]` | 150 | 179.5 | 173.8 | 151.6 |
| `rx_clk[2]` | 150 | 165.2 | 177.3 | 164.0 |
| `rx_clk[3]` | 150 | 175.3 | 146.0 (fail) | 167.5 |
| `sram_clk` | 120 | 121.9 | 135.5 | 119.8 (fail) |
| `sram_cap_clk` | 120 | 136.4 | 157.9 | 134.1 |
| `mgmt_clk` | 50 | 104.2 | 93.7 | 99.8 |

`core_clk` is met on every routed seed, with 11 % to 22 % to spare.
`tx_clk` is met on seed 2 and missed by 2 % and 6 % on seeds 1 and 3, on a
path through requester link 0's transmit crossing flags into the sender's
credit choice (1.48 ns logic, 5.3 to 5.6 ns routing). Seed 2 misses only
`rx_clk[3]`, and seed 3 misses `sram_clk` by 0.2 MHz, so no seed meets every
clock.

## Fifth run, with the stall queue and the receive cuts

Commit c15b0cd adds the stall queue, the release engine and the receive
deskew and decode cuts (183 DP16KD). Seeds 1, 2 and 4 routed; seed 3 was
stopped once the cause below was clear.

| Clock | Target | Seed 1 | Seed 2 | Seed 4 |
|---|---|---|---|---|
| `core_clk` | 90 | 38.9 (fail) | 36.8 (fail) | 40.0 (fail) |
| `tx_clk` | 150 | 167.7 | 166.0 | 157.8 |
| `tx_clk_left` | 150 | 223.4 | 232.0 | 248.9 |
| `rx_clk[0]` | 150 | 182.1 | 152.2 | 158.4 |
| `rx_clk[1]` | 150 | 182.7 | 187.6 | 183.2 |
| `rx_clk[2]` | 150 | 170.7 | 169.8 | 184.1 |
| `rx_clk[3]` | 150 | 199.5 | 182.5 | 169.6 |
| `sram_clk` | 120 | 136.7 | 149.1 | 146.9 |
| `sram_cap_clk` | 120 | 154.6 | 136.3 | 166.9 |
| `mgmt_clk` | 50 | 75.6 | 81.6 | 75.6 |

Every clock but `core_clk` is met on all three seeds. `core_clk` failed on
one path in every seed: the stall queue's search for its lowest free record,
a 128-way priority chain from the in-use flags to the record memory's write
address, 41 logic levels with 7.80 ns of logic and 17.92 ns of routing. The
search now runs in groups of eight and is registered, which is safe because
the index is used only in the idle intake state, at least two cycles after
the previous take. A simulation check in `rtl/core/stall_queue.sv` stops the
run if a taken record is still in use, and it fired on a copy whose index was
held at 0.

## Sixth run, with the registered free-record search

Commit e353edc routed all four seeds in 19 minutes on a quieter machine,
with 51,124 TRELLIS_COMB, 34,272 TRELLIS_FF and 183 DP16KD.

| Clock | Target | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|---|
| `core_clk` | 90 | 87.1 (fail) | 81.0 (fail) | 82.6 (fail) | 86.6 (fail) |
| `tx_clk` | 150 | 154.6 | 150.3 | 149.5 (fail) | 158.3 |
| `tx_clk_left` | 150 | 164.9 | 210.9 | 192.6 | 216.9 |
| `rx_clk[0]` | 150 | 150.7 | 125.2 (fail) | 177.3 | 162.8 |
| `rx_clk[1]` | 150 | 153.4 | 181.9 | 172.0 | 191.6 |
| `rx_clk[2]` | 150 | 179.4 | 175.3 | 189.3 | 186.9 |
| `rx_clk[3]` | 150 | 185.6 | 183.4 | 184.2 | 196.2 |
| `sram_clk` | 120 | 136.3 | 129.6 | 125.7 | 124.4 |
| `sram_cap_clk` | 120 | 148.8 | 143.3 | 149.1 | 143.3 |
| `mgmt_clk` | 50 | 109.2 | 107.9 | 107.3 | 112.9 |

Seed 1 misses only `core_clk`. On every seed its worst path is again in a
stall queue: the tail word leaves its block RAM, the successor of the tail is
looked up in distributed RAM, and the result addresses the record memory in
the same cycle (5.2 to 5.3 ns of logic, 6.2 to 7.0 ns of routing). The head
record is now read only from the registered head, which the examination
already re-read one cycle later, so no cycle is added.

## Seventh run: every clock met on seeds 1 and 4

Commit b2f6cc4 (51,077 TRELLIS_COMB, 34,272 TRELLIS_FF, 183 DP16KD) meets
every clock on seed 1, the committed seed, and on seed 4.

| Clock | Target | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|---|
| `core_clk` | 90 | 93.6 | stopped | 83.9 (fail) | 93.3 |
| `tx_clk` | 150 | 152.1 | stopped | 169.7 | 154.6 |
| `tx_clk_left` | 150 | 172.5 | stopped | 201.0 | 202.2 |
| `rx_clk[0]` | 150 | 160.5 | stopped | 166.5 | 177.8 |
| `rx_clk[1]` | 150 | 167.3 | stopped | 176.9 | 165.7 |
| `rx_clk[2]` | 150 | 187.7 | stopped | 170.9 | 190.5 |
| `rx_clk[3]` | 150 | 174.3 | stopped | 184.3 | 166.3 |
| `sram_clk` | 120 | 122.7 | stopped | 137.5 | 135.6 |
| `sram_cap_clk` | 120 | 129.0 | stopped | 147.0 | 132.5 |
| `mgmt_clk` | 50 | 115.8 | stopped | 113.7 | 100.5 |

Seed 2 was still routing its last 524 arcs after 30 minutes and was stopped,
so it has no figures. The margins are thin: `core_clk` has 4 % on seeds 1
and 4, `tx_clk` 1 % on seed 1 and `sram_clk` 2 % on seed 1. Seed 3 misses
`core_clk` on a path from the slice's commit stage into the stall queue's
successor write (2.46 ns logic, 9.46 ns routing), because the slice and its
stall queue are placed far apart. Hold was not checked in this run. `make cdc-routed` on seed 1 checked 874 bounded
crossing inputs with no fault, `make bitstream` packed seed 1, and
The placement picture of this run (seed 1) has since been replaced.

## Path fixes

Both failing paths were cut in the RTL after this run. The full place and
route has not been repeated, so every figure below is out of context and none
of them is a full-design result.

### `core_clk`: the request ready chain

The tracker slice decides `req_ready` late in the cycle from its issue state,
and the slice, with its 52 block RAMs, is placed far from the classifiers. The
port router now has two stages, each a skid buffer whose ready toward its
source is a register:

| Stage | Registers | Ready toward the source |
|---|---|---|
| Arbitration | routed request, one spare per classifier | `in_ready` of a classifier is set while its spare is empty |
| Output | slice request, one spare | the arbitration stage may move while the output spare is empty |

The slice's ready reaches only the output stage, so that stage can be placed
next to the slice. Neither that ready nor the other classifier's valid reaches a
classifier. One classifier alone still gets a request through every cycle, and
a stalled slice holds five requests before both classifiers stop. The output
stage adds one cycle (11.1 ns at 90 MHz) to every read, flush and write between
the classifier and the slice, so the path alone in the read latency budget of
the specification grows from 436 to 447 ns and the sum from 869 to 880 ns,
still under the 900 ns design target.

The same pattern was checked at the other ready and valid ports of the
classifier and the router, and two more were cut. The request decoder now
takes the last word of a message only into an empty request register, and the
fence queue only into an empty fence register. The router's and the
frontier's readies therefore end at a register and no longer pass through the
classifier into the receive queue reader of the link endpoint. A message has
at least three words, so this costs no throughput while each request is taken
within two cycles. The window query was already registered in both directions,
and slot frees and payload reads have no ready.

The path alone cannot be seen when a unit is placed by itself, because
nextpnr times no path to or from a port out of context. A wrapper of the two
classifiers, the two port routers and the two tracker slices, with all other
ports left open, was therefore placed and routed at 120 MHz. The wrapper is not
kept in the repository.

| Request path wrapper | Seed 1 | Seed 2 | Seed 3 | Worst path |
|---|---|---|---|---|
| before | 106.0 | 99.0 | 96.5 | slice walk state, `req_ready`, router grant, decoder enables |
| after | 126.8 | 111.1 | 118.7 | inside the request decoder (seeds 1, 2), router request into the slice's hazard check (seed 3) |

```
before  Source g_port[1].u_slice.g_walk[1].u_walk.state_TRELLIS_FF_Q.Q
        Sink   g_requester[0].u_classifier.g_port[1].decoder.request_seq_TRELLIS_FF_Q.CE
        2.02 ns logic, 7.42 ns routing
after   Source g_requester[1].u_classifier.g_port[0].decoder.word_index_TRELLIS_FF_Q_1.Q
        Sink   g_requester[1].u_classifier.g_port[0].decoder.query_valid_TRELLIS_FF_Q.DI
        1.84 ns logic, 6.05 ns routing
```

With `make ooc-core` the router alone goes from 188 LUTs, 171 FFs and
346.7 MHz to 554 LUTs, 458 FFs and 231.3 MHz, and the classifier from 185.8 to
188.1 MHz. Every other unit is unchanged.

### `tx_clk`: the transmit-lane reset flag

The netlist shows why the flag fans out so far. Every endpoint synchronized
`tx_reset` with its own `reset_sync`, but all four endpoints get the same
`tx_reset`, so synthesis merged the four synchronizers into one register. That
one flag gated the column push of all four endpoints, on both sides of the
die. The synchronizer of `core_reset` (`core_hold`) was merged in the same way,
and it gates the receive queue outputs and the transmit writer's ready of all
four endpoints at `core_clk`.

The changes are:

- Each endpoint synchronizes `tx_reset` and `core_reset` with chains of its
  own, marked `keep` so that synthesis does not merge them.
- The sender keeps two registered copies of the flag, one for the pick (space
  flags and rewind) and one for the column push, and the lanes keep one for
  the underflow count. All are marked `keep`.
- The column push is gated in the sender's own output register, so the flag
  copy only reaches the D input of that register. The endpoint no longer
  gates the push. The sender's count of columns in flight counts every column
  that leaves, so columns dropped during a reset still leave the count.
- Each copy is one register behind the flag, so after a transmit reset the
  sender starts and the lanes take columns one cycle later than before.

Out of context, with the flag gone from the critical path, two more paths were
shortened. The disparity flip of each lane is registered with the codes and
taken from the parts of the code (the 6b block after negative disparity, and
the unbalanced 4b blocks of y = 0, 4 and 7) instead of from a count of ones,
and the frame picks of the scheduler are registered one-hot as well. Neither
change adds a cycle.

The effect of the merged flag shows only when the four endpoints are placed
together. `bridge_core` was therefore also placed and routed out of context
(all four endpoints and the core, no pins, 120 MHz core clock and 200 MHz link
clocks). Before the fix its worst transmit path was the merged flag itself
(seed 1):

```
Info:   clk-to-q  0.40  0.40 Source g_link[0].u_link.lanes_in_reset_TRELLIS_FF_Q.Q
Info:    routing  4.36  4.76 Net g_link[0].u_link.lanes_in_reset (107,67) -> (12,74)
Info:                          Sink g_link[2].u_link.transmit_lanes.column_push_LUT4_Z.D
```

| `bridge_core` out of context | `core_clk` | `tx_clk` | `rx_clk` (worst of four) |
|---|---|---|---|
| seed 1, before | 107.9 | 127.6 | 161.5 |
| seed 1, after | 109.3 | 155.6 | 153.1 |
| seed 2, before | 103.0 | 114.4 | 148.1 |
| seed 2, after | 117.0 | 156.2 | 162.6 |

On seed 2 the worst paths before the fix are the two paths of the full design,
the slice's `held_fresh` into the decoder's request register (1.84 ns logic,
7.88 ns routing) and `g_link[0].u_link.lanes_in_reset` into the sender of the
same endpoint (1.67 ns logic, 7.07 ns routing). After the fix the worst
transmit path on both seeds is the scheduler of fabric link 2 (1.48 and 1.84
ns logic, 4.95 and 4.57 ns routing), and no path starts at a reset flag. The
receive side was not changed, and its figures move with placement. The worst
`core_clk` path on both seeds is now the router's request register into the
slice's hazard check, because the slice uses `req_line` in the cycle it is
offered, for the bucket address, the hazard compares and the overflow search:

```
Info:   clk-to-q  0.40  0.40 Source g_port[0].u_router.req_line_TRELLIS_FF_Q_28.Q
Info:                          Sink g_port[0].u_slice.new_hazard_TRELLIS_FF_Q.LSR
Info: 1.94 ns logic, 7.21 ns routing
```

Post-route `tx_clk` of one endpoint with `make ooc-link` (target 200 MHz), in
MHz:

| Kind | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|
| requester, before | 191.9 | 197.6 | 207.1 | 191.7 |
| requester, after | 188.5 | 209.0 | 180.2 | 191.5 |
| fabric, before | 207.9 | 178.5 | 188.5 | 184.7 |
| fabric, after | 215.1 | 175.7 | 204.5 | 199.4 |

A single endpoint never had the merged flag, so these figures stay within
the spread between seeds. Out of context the transmit side still misses
200 MHz on most seeds, as before. Its worst paths are now the scheduler's
single-cycle loops (a frame's commit into the source's read pointer, the pick
into the fabric queues' offer, and the offer's own choice of queue), not the
reset flag.

### `tx_clk`: the sender's scheduler loops and the lane reset

The run of the ready chain and flag fixes met `core_clk` on seeds 1 to 3 but
missed `tx_clk` on every seed (138.4, 148.1 and 143.4 MHz). On seeds 1 and 2
the worst path is inside a requester link's sender, through nets of the
registered pick, the issued column and the next pick (seed 1) or the
round-robin credit choice (seed 2). The credit logic is placed next to the grant totals, far from the
scheduler. On seed 3 the single `tx_reset` register reaches the lanes of link
0 from across the die:

```
seed 1  sender.pick_replay_q ... -> sender.pick_next -> sender register   2.02 ns logic, 5.21 ns routing
seed 2  sender.pick_next ... -> sender.credit_pick -> sender register     1.48 ns logic, 5.28 ns routing
seed 3  u_tx_reset.domain_reset -> transmit_lanes LSR                     0.86 ns logic, 6.11 ns routing
Info:    routing  2.72  5.02 Net u_core.g_link[0].u_link.sender.credit_pick_..._C[2] (24,26) -> (75,29)
Info:    routing  5.47  5.86 Net domain_in_reset[2] (82,71) -> (4,23)
```

The sender now holds its pick as one-hot flags, books a sent credit a cycle
after the pick from registered pool and total, and registers its commit toward
the source. The fabric queues follow the offer while the sender is idle, and
each endpoint resets its lanes from a registered copy of `tx_reset`. What goes
on the wire is unchanged, except that a pool is no longer reported twice in a
row and the lanes leave a transmit reset one cycle later. The cuts and the
out-of-context figures are in *Link endpoint out-of-context timing*, section
"Scheduler loops and the lane reset copy". Out of context the worst `tx_clk`
of the eight runs rose from 175.7 to 198.1 MHz. The paths left there are the
pick into the first pipeline stage and the far-end check into the replay
timer, about 5 ns each. The fourth and later runs above include these
changes.

Synthesis cannot win back the room. On 4af61dc, `synth_ecp5` with wide LUT
multiplexers packs into 69,103 TRELLIS_COMB against 68,850 with
`-nowidelut`, and `-abc9` is already the default mapping. The logic that was
added must shrink, the management counters first.

### Not checked

The path fixes were each timed out of context first, and the full design
figures after them are in the runs above. Hold was not checked in any run.
Two ready chains of the same kind remain outside the units
that were changed: the ack decoder passes the slice's `ack_ready` to the fabric
link's receive queue, and the frontier's `done_ready` depends on the `done_valid`
of both slices, so one slice's done output reaches the other slice through the
frontier. The response split's receive queue ready, which depends on the
queue's own output word, was the worst `core_clk` path of `bridge_core` before
the fix. The slice's wide use of `req_line` in its first cycle, the worst
`core_clk` path after the fix, can only be shortened inside the slice.

## Retention, the SRAM controller on its pins and the link restart

Commit be6e143 adds the two retention units, the SRAM controller on the
real pins with 216 data-pin registers on `sram_cap_clk`, the SRAM port
arbiter and the link restart. Synthesis gives 45,062 LUT4 and 3,980 CCU2C
(53,022 LUTs estimated), 40,701 flip-flops and 195 DP16KD. Packed, that is
60,558 TRELLIS_COMB of 83,640 (72 %), 40,439 TRELLIS_FF and 195 of 208
DP16KD. The four seeds ran side by side with `--placer static` and took
about 55 minutes each, most of it in routing.

Three runs were made on the way. The first, on the integrated tree before any
fix, missed `core_clk` on a chain from a retention unit's command count
through its ready into port transmit's issue and the stall queue's copy, and
`sram_clk` on the reset and the controller's counters, which the placer put
by the management logic across the die. Port transmit then stopped using its
stream's ready to decide an issue and registered its payload word, and the
SRAM counters took registered events. A second attempt added register copies
of the core and SRAM resets, which the placer put next to the synchronizers,
so they gained nothing and were removed. The last run adds a register stage in
the arbiter and an input register in each retention unit.

Achieved frequency after routing, in MHz:

| Clock | Target | First run, seeds 1 to 4 | After the first fixes | be6e143, seed 1 | seed 2 | seed 3 | seed 4 |
|---|---|---|---|---|---|---|---|
| `core_clk` | 90 | 86.9, 82.3, 77.4, 82.9 | 89.1, 88.2, 83.3, 84.2 | 84.3 | 86.0 | 77.9 | 89.0 |
| `sram_clk` | 120 | 90.6, 101.2, 89.9, 79.5 | 112.1, 111.7, 118.3, 100.8 | 113.8 | 116.4 | 102.1 | 108.2 |
| `sram_cap_clk` | 120 | 134.8, 135.3, 142.9, 126.8 | 126.2, 126.1, 122.1, 132.9 | 128.0 | 128.0 | 126.1 | 124.4 |
| `tx_clk` | 150 | 163.3, 154.7, 149.5, 143.9 | 145.6, 143.1, 151.9, 154.9 | 147.8 | 158.2 | 145.3 | 152.5 |
| `rx_clk[0]` | 150 | 149.9, 168.2, 166.6, 176.0 | 167.4, 144.6, 177.6, 154.0 | 145.9 | 148.7 | 167.8 | 117.9 |
| `rx_clk[1]` | 150 | 179.5, 154.5, 166.9, 176.0 | 153.2, 171.1, 160.7, 166.8 | 165.5 | 140.4 | 168.1 | 157.7 |
| `rx_clk[2]`, `rx_clk[3]` | 150 | all above 168 | all above 141 | 192.5, 193.9 | 177.2, 183.7 | 176.6, 189.5 | 180.5, 178.0 |
| `tx_clk_left` | 150 | all above 163 | all above 174 | 185.8 | 177.6 | 193.5 | 179.6 |
| `mgmt_clk` | 50 | all above 100 | all above 102 | 105.3 | 114.3 | 112.4 | 110.9 |

No seed meets every clock. `sram_clk` has missed on every seed of all three
runs. Its worst paths run inside the controller between the sequencer, which
sits by the data pins on the top banks, and the read path and write FIFO,
which the placer spreads toward the middle of the die because the address
pins are on bank 4 at the bottom:

```
seed 1  u_sram_reset.domain_reset -> u_sram.read_done                 1.67 ns logic, 7.11 ns routing
seed 2  u_read_path.fixed_data ... -> u_sram.read_done                1.58 ns logic, 7.01 ns routing
seed 4  u_sequencer.completed ... -> u_sequencer.write_done           1.57 ns logic, 7.68 ns routing
```

The worst `core_clk` paths are the core reset into a requester link's
receive queue reader (seeds 1 and 3, 9.7 and 10.7 ns of routing), port
transmit's issue (seed 2) and the slice's delete report into the retention
unit's event kills (seed 4):

```
seed 1  u_core_reset.domain_reset -> receive_queues[0].reader.pop       2.12 ns logic, 9.74 ns routing
seed 2  u_transmit.busy -> u_transmit.issue                             1.65 ns logic, 9.97 ns routing
seed 4  u_slice.store_delete -> u_retention.event_from_stream ...       2.57 ns logic, 8.66 ns routing
```

Registering the SRAM sequencer's freed-place counts toward its FIFOs was
tried in the controller's testbench and made it see bus contention after an
SRAM domain reset, so it was not kept. The fixes not yet made are a fabric
register stage in front of the bank-4 address pins (one more cycle of SRAM
latency), a register on the slice's delete report, which the ordering margin
allows, and a local copy of the core reset that the synchronizer itself
drives from inside the core region.

`make cdc-routed` on seed 1 checked 1,480 bounded crossing inputs with no
fault (`sram_write_retime` 3.90 ns against 6.20 ns), and `make bitstream`
packed seed 1. Its placement picture (seed 1) has since been replaced.

The logs of this run were read again once `scripts/pnr_summary.py` learned to
count hold violations. nextpnr-ecp5 prints `N Hold/min time violations` after
routing only when N is not zero, and `make hold-selftest` routes a small design
with a clock delayed through four LUTs to show the line and the failure. None of
the four logs has the line, and each has its timing section after routing, so
no seed of be6e143 has a hold violation within a clock or between related
clocks.

## The read path and the management registers

Commit 1295026 brings the read path (header lanes, payload queues, rate
grants, read crossings and the writer's hold, the classifier's lane pipeline,
the payload copier, the pacer, the slice's read forward queue and the
512-entry write forward queue) and every management register. Synthesis gives
49,008 LUT4 and 5,003 CCU2C (59,014 LUTs estimated), 1,019 distributed RAM
cells, 47,651 flip-flops and 195 DP16KD. Packed, that is 68,922 TRELLIS_COMB
of 83,640 (82 %, against 72 % on be6e143), 47,389 TRELLIS_FF, 1,019
TRELLIS_RAMW and 195 of 208 DP16KD.

```
make synth
make pnr SEEDS="1 2"        # --placer static, router1, both seeds side by side
```

Most of the growth is in the management registers, not in the read path.
LUTs estimated from the synthesized netlist, grouped by instance:

| Units | be6e143 | 1295026 | Change |
|---|---|---|---|
| Management port, snapshots and monitors | 1,086 | 4,496 | +3,410 |
| Four link endpoints | 20,726 | 23,521 | +2,795 |
| Two tracker slices | 18,181 | 18,477 | +296 |
| Two port transmit units | 827 | 1,108 | +281 |
| Two stall queues | 1,963 | 2,143 | +180 |
| Two classifiers | 2,267 | 2,408 | +141 |
| Two frontiers | 1,659 | 1,793 | +134 |

Seed 2 finished 78 minutes after it started. Seed 1 had routed for 28
minutes and still had 243,000 arcs left to route, a figure that had not fallen
for twelve minutes, so it was stopped. Both seeds were then placed again and
routed with `--router router2`, to see whether the other router gets through
the congestion. It did not: the overused wires fell to 8,015 (seed 1) and
12,041 (seed 2) within about ten iterations and then rose again on every
iteration until both runs were stopped at iterations 26 and 18. The flow
therefore keeps router1, and seed 1 has no figures.

Achieved frequency of seed 2 after routing, in MHz:

| Clock | Target | be6e143, seeds 1 to 4 | 1295026, seed 2 |
|---|---|---|---|
| `core_clk` | 90 | 84.3, 86.0, 77.9, 89.0 | 72.7 (fail) |
| `tx_clk` | 150 | 147.8, 158.2, 145.3, 152.5 | 130.5 (fail) |
| `tx_clk_left` | 150 | 185.8, 177.6, 193.5, 179.6 | 180.3 |
| `rx_clk[0]` | 150 | 145.9, 148.7, 167.8, 117.9 | 126.4 (fail) |
| `rx_clk[1]` | 150 | 165.5, 140.4, 168.1, 157.7 | 128.2 (fail) |
| `rx_clk[2]` | 150 | 192.5, 177.2, 176.6, 180.5 | 157.3 |
| `rx_clk[3]` | 150 | 193.9, 183.7, 189.5, 178.0 | 153.2 |
| `sram_clk` | 120 | 113.8, 116.4, 102.1, 108.2 | 122.2 |
| `sram_cap_clk` | 120 | 128.0, 128.0, 126.1, 124.4 | 144.9 |
| `mgmt_clk` | 50 | 105.3, 114.3, 112.4, 110.9 | 104.7 |

nextpnr reported no hold violation on seed 2. `sram_clk` is met for the first
time, with 2 % to spare.

### Critical paths

The worst `core_clk` path runs from a slice's delete report through the
retention unit's event logic into the hold check of fabric link 1's crossing
writer, which compares the decided and freed read counts in the cycle in which
the first word of a message arrives. Four fifths of it is routing, and the
delete report alone crosses the die:

```
Info:   clk-to-q  0.40  0.40 Source u_core.g_port[1].u_slice.store_delete_TRELLIS_FF_Q.Q
Info:    routing  4.25  4.64 Net u_core.g_port[1].delete_valid (56,75) -> (89,18)
Info:    routing  2.46 11.56 Net u_core.g_link[3].u_link.transmit_crossing...write_enable... (85,31) -> (85,71)
Info:                          Sink u_core.g_link[3].u_link.writer.read_hold.flag_next_..._TRELLIS_FF_Q_1.DI
Info: 3.17 ns logic, 10.58 ns routing
```

The worst `tx_clk` path is the state loop of fabric link 1's transmit
source, whose state register was placed 30 columns away from its next-state
logic (1.65 ns logic, 6.01 ns routing, 2.88 ns on the one net from (59,49) to
(89,76)). Both requester links miss `rx_clk` in the framer, from the buffer
flag through the entry count's carry chain into the enables of the header
byte registers, which the read path added (11 levels, 2.21 ns logic, 5.70 ns
routing on link 0). The fabric links, whose framers carry no header lanes, meet
`rx_clk`.

Every path above is in a unit that this run could not change. The fixes that
would cut them are:

| Clock | Path | Fix |
|---|---|---|
| `core_clk` | slice delete report, retention events, crossing writer's hold | register the delete report (the ordering margin allows it), register the retention unit's stream valid, and take the hold count a cycle after the first word |
| `tx_clk` | fabric transmit source state loop | decide the next state from registered flags only, so the loop stays within one slice |
| `rx_clk` | framer entry count into the header byte enables | register a one-hot header byte enable from the column count a cycle ahead |

### Out of context

`make ooc-core`, `make ooc-link` and `make ooc-tracker` (seeds 1 and 2, one at
a time) on 1295026:

| Unit | Target | Achieved | Worst path |
|---|---|---|---|
| classifier | 120 | 175.8 | payload slot count into the lane ready |
| port_router | 120 | 178.8 | input spare flag into the pacer |
| port_transmit | 120 | 195.9 | busy flag into the filled flag's slot choice |
| frontier | 120 | 159.0 | run search into the next frontier |
| response_split, response_router | 120 | 179.2, 156.8 | buffer count into its write enable, and a counter reset |
| payload_retention | 120 | 119.6 (fail) | command queue read into the whole-command register (2.75 ns logic, 5.61 ns routing) |
| tracker_slice, seeds 1 and 2 | 120 | 121.2, 135.8 | walk phase into the finished flags |
| requester endpoint (`tx_clk`, `rx_clk`, `core_clk`) | 200, 200, 120 | 190.8, 134.1 (fail), 163.3 | framer entry count into the header byte enables |
| fabric endpoint (`tx_clk`, `rx_clk`, `core_clk`) | 200, 200, 120 | 179.9, 165.5, 165.8 | read crossing's frame flag into the sender |

Every core unit but retention keeps its third of margin, so `core_clk` is lost
between units. The requester endpoint's receive side misses even 150 MHz alone.

### Change made

Commit 4af61dc holds each slice's freed write in a register at the frontier.
Before, the slice's done queue offered its head through a LUT RAM read, the
frontier chose between the two slices, read its frontier RAM and returned the
ready, and the slice popped in the same cycle, so the path crossed the die
twice. The frontier's ready now depends only on its held flag and the link bit,
which bridge_core already decodes beside the slice. Each freed write reaches the
frontier one core cycle later and its write credit returns one cycle later,
which no latency figure of the specification counts. An update takes at least
four cycles, so the register costs no throughput. `make core-dev-test` passes,
and the frontier alone goes from 159.0 to 165.2 MHz out of context with 44 more
flip-flops. This change has not been placed and routed in the full design.

A registered copy of the filled flags in port transmit, which would keep the
copiers' flags out of the slot choice, was tried and not kept. Its testbench
clears the flag of a slot that was never freed and expects the next write to
wait, and the copy, one cycle late, let the write through.

Synthesis cannot win back the room. On 4af61dc, `synth_ecp5` with wide LUT
multiplexers packs into 69,103 TRELLIS_COMB against 68,850 with
`-nowidelut`, and `-abc9` is already the default mapping. The logic that was
added must shrink, the management counters first.

### Not checked

Seed 1 and every seed after the change have no figures. `make cdc-routed` and
`make bitstream` were not run. `make tb` fails on 1295026 with and without the
change, with the same 80 failures (reads and flushes on the fabric link that
the monitor never saw enter the transmit stream, and read responses with wrong
data). At 82 % TRELLIS_COMB the routing of seed 1 did not converge, so the
image may not route on the committed seed until the logic shrinks.

## The whole read path with the issue rules

Commit b5701e3 adds to 1295026 the slice's issue rules (side queue, bucket
order for writers, release engine holding its line), the register on the
delete report, the frontier's held freed write, the framer's registered header
enables, the sorter's registered next state and the writer's registered hold
compare. Synthesis gives 55,448 LUT4 and 5,234 CCU2C (65,916 LUTs estimated),
1,023 distributed RAM cells, 49,709 flip-flops and 195 DP16KD. Packed, that is
75,956 TRELLIS_COMB of 83,640 (90 %, against 82 % on 1295026), 49,447
TRELLIS_FF, 1,023 TRELLIS_RAMW and 195 of 208 DP16KD.

```
make synth
make pnr SEEDS="1 2 3 4"    # --placer static, router1, four seeds side by side
```

No seed finished routing. The four runs started together and were stopped
after about 80 minutes, so the session could land. Router1's count of arcs
left to route at the last report:

| Seed | Routing time | Arcs left | Trend |
|---|---|---|---|
| 1 | 3,292 s | 131,981 | about 155,000 for 20 minutes, then falling slowly |
| 2 | 3,258 s | 118,360 | falling by about 1,500 a minute |
| 3 | 3,326 s | 98,263 | falling by about 1,500 a minute |
| 4 | 3,444 s | 101,219 | falling by about 1,500 a minute |

Seed 2 of 1295026 routed in 63 minutes with 66,837 arcs left at 2,084 s, so
the eight points more of LUT use on this tree leave every seed congested. The
estimates that nextpnr prints after placement, before routing, are far below
every target, and the worst of them, in MHz, are:

| Clock | Target | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|---|
| `core_clk` | 90 | 54.3 | 62.1 | 61.6 | 67.5 |
| `tx_clk` | 150 | 99.0 | 94.3 | 103.2 | 93.8 |
| `rx_clk[0]` | 150 | 102.1 | 89.1 | 105.4 | 104.1 |
| `sram_clk` | 120 | 91.1 | 82.7 | 78.2 | 84.9 |

These are placement estimates, not routed figures, and on 1295026 the routed
figures of seed 2 came out higher than its estimates (`core_clk` 58.3 MHz
estimated, 72.7 MHz routed). No hold, `cdc-routed` or
bitstream result exists for this tree. Its placement picture (seed 1) has since been replaced.

The next step is area, not paths: the management registers took 3,410 more
LUTs on 1295026, and the slice's issue rules about 3,400 more (against 1,340
estimated). Keeping the link and stall counters in distributed RAM with one
adder a domain, or reading fewer of them, is the largest cut available.

Router2 was tried on the same netlist and did not converge either. With the
static placement of seed 1 its overuse fell from 106,516 in the first
iteration to 25,360 in the tenth and rose again to 47,816 by the 22nd, after
about 45 minutes. With the heap placer it went from 112,768 to 47,661 in five
iterations and to 57,302 in eleven. Both runs were stopped. The heap
placement estimated `core_clk` at 58.7 MHz, `tx_clk` at 115.3 MHz and
`sram_clk` at 66.6 MHz.

## Counter banks and the rebuilt overflow list

Commit 706b4e2 keeps the counters of every domain in counter banks in RAM
instead of shadow registers, rebuilds the slice's overflow list from RAM
copies with 8 lines instead of 16, and restarts one link end alone with
the SYNC rule. Synthesis gives 48,821 LUT4 and 3,732 CCU2C (56,285 LUTs
estimated), 1,211 distributed RAM cells, 43,885 flip-flops and 197 DP16KD.
Packed, that is 66,941 TRELLIS_COMB of 83,640 (80 %, against 90 % on
b5701e3), 43,623 TRELLIS_FF, 1,211 TRELLIS_RAMW and 197 of 208 DP16KD.

```
make pnr SEEDS="1 2 3 4"    # --placer static, router1, four seeds side by side
```

Placement took about 6 minutes a seed with a wire length of 430,000 to
460,000, against about 550,000 at 90 %. Seeds 2 and 3 routed in 23 and 24
minutes of router time. Seeds 1 and 4 were stopped after 46 minutes of
routing, with 273,617 and 93,154 arcs left and no progress for the last 20
minutes. Their placement estimates of `core_clk` were 70.9 and 65.9 MHz.

| Clock | Target | Seed 2 | Seed 3 |
|---|---|---|---|
| `core_clk` | 90 | 88.2 (fail) | 86.2 (fail) |
| `tx_clk` | 150 | 121.7 (fail) | 126.6 (fail) |
| `tx_clk_left` | 150 | 180.6 | 139.2 (fail) |
| `rx_clk[0]` | 150 | 151.2 | 141.0 (fail) |
| `rx_clk[1]` | 150 | 132.0 (fail) | 133.0 (fail) |
| `rx_clk[2]` | 150 | 148.0 (fail) | 153.0 |
| `rx_clk[3]` | 150 | 137.5 (fail) | 158.3 |
| `sram_clk` | 120 | 126.7 | 122.9 |
| `sram_cap_clk` | 120 | 161.3 | 139.6 |
| `mgmt_clk` | 50 | 114.7 | 111.1 |

No hold violation was reported on either seed. `make cdc-routed` on seed 2
checked 1,489 bounded crossing inputs with no fault, and `make bitstream`
packed seed 2.

The worst paths of the routed seeds:

```
seed 2 core_clk  u_stall.tail_memory (DOB) -> u_stall.examine_head        5.34 ns logic, 5.99 ns routing
seed 3 core_clk  u_slice.commit -> u_slice.side_conflict (13 LUTs)        2.56 ns logic, 9.04 ns routing
seed 2 tx_clk    u_transmit_monitor.u_snapshot.pointer -> fold step       2.16 ns logic, 6.06 ns routing
seed 3 tx_clk    link 2 transmit_lanes.head_continues -> sender.pick_sync 2.02 ns logic, 5.89 ns routing
seed 3 tx_clk_left  u_tx_left_reset.domain_reset -> buffer reset (LSR)     0.68 ns logic, 6.50 ns routing
seed 2 rx_clk[1] framer.write_buffer -> framer.even_words write address   2.03 ns logic, 5.54 ns routing
seed 2 rx_clk[0,2,3]  u_receive_monitor.u_snapshot.pointer -> fold step   2.1 to 2.3 ns logic, 4.5 to 5.0 ns routing
seed 3 rx_clk[0] far_repeat_count -> far_restart_count (enable)           0.94 ns logic, 6.16 ns routing
```

The new counter banks set the worst transmit path on seed 2 and three of the
four receive paths, through the ring pointer, the tail multiplexer, the mark
read and the subtraction in one cycle. The slice's path on seed 3 crosses the
die from x = 104 to x = 22 in one net, since the slice's 59 block RAMs spread
it over every block RAM row.

### Changes made

| Commit | Change | Cost |
|---|---|---|
| c77f9f8 | The counter bank registers the tail selection and the mark before the subtraction | one cycle of fold latency, no tail bit |
| 1f2db86 | The stall queue reads the head from the registered tail in a state of its own | one core cycle an examination |
| 86cf7fa | Each elastic buffer copies its read reset beside itself | one `tx_clk_left` cycle of reset release |

## The first fixes: counter bank, stall queue and elastic buffers

Commit 86cf7fa adds the three changes above to 706b4e2. Synthesis gives
48,873 LUT4, 3,729 CCU2C, 44,042 flip-flops and 197 DP16KD, and 66,983
TRELLIS_COMB (80 %) after packing. Seeds 2, 3 and 4 routed in 44, 45 and 37
minutes of router time. Seed 1 was stopped after 64 minutes with 80,140 arcs
left.

| Clock | Target | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|
| `core_clk` | 90 | 79.3 (fail) | 92.7 | 87.0 (fail) |
| `tx_clk` | 150 | 118.9 (fail) | 132.9 (fail) | 126.7 (fail) |
| `tx_clk_left` | 150 | 179.2 | 217.3 | 204.7 |
| `rx_clk[0]` | 150 | 142.5 (fail) | 160.9 | 150.3 |
| `rx_clk[1]` | 150 | 151.4 | 152.5 | 142.2 (fail) |
| `rx_clk[2]`, `rx_clk[3]` | 150 | 164.1, 160.2 | 164.4, 164.0 | 167.0, 172.9 |
| `sram_clk` | 120 | 107.3 (fail) | 126.3 | 139.3 |
| `sram_cap_clk` | 120 | 134.8 | 168.0 | 197.5 |
| `mgmt_clk` | 50 | 115.2 | 108.9 | 116.1 |

No hold violation was reported. Seed 3 meets every clock but `tx_clk`, whose
worst path still ran through the counter bank, now from the ring pointer
through the tail multiplexer into the mark RAM's write data. yosys merged the
two elastic buffers' reset copies into one flip-flop, which still met
`tx_clk_left` on every seed.

```
seed 2 core_clk  classifier decoder.head -> router grant, pick -> output spare   1.65 ns logic, 10.95 ns routing
seed 4 core_clk  slice walk mode -> read_push -> link 3 read crossing count      2.90 ns logic, 8.59 ns routing
seed 3 core_clk  u_core_reset -> router token timer (reset)                      2.12 ns logic, 8.67 ns routing
seed 2 tx_clk    transmit counter bank pointer -> marks write data                1.65 ns logic, 6.75 ns routing
seed 4 tx_clk    link 3 fabric source write enable -> queue of frame              1.85 ns logic, 6.04 ns routing
seed 2 sram_clk  u_sram_reset -> sequencer command_fetched                        1.67 ns logic, 7.65 ns routing
seed 4 sram_clk  read path check_syndrome -> uncorrectable event (15 LUTs)        2.60 ns logic, 4.59 ns routing
seed 2 rx_clk[0] framer checked_next -> commit room                               2.41 ns logic, 4.61 ns routing
```

The classifier's path crossed half the die three times in one cycle, because
the router chose straight from the classifier's offer. Commit 1c34c83
registers the counter bank's tail selection before the mark read, and commit
0743717 queues two requests at each router input so that the choice works
from registers only. The queue adds one core cycle (11.1 ns) to every read,
and the latency sum becomes 897 ns.

## Slice cuts, status bits and the router queue

Commit bd7afa0 adds to 86cf7fa the second counter bank stage, the router's
input queue, the slice's out-of-context cuts (126.3 to 137.1 MHz alone on
seeds 1 to 5, `runs/tracker/record.md`) and the management status bits with
the credit return of dropped requests. Synthesis, now on one yosys thread,
gives 48,821 LUT4, 3,796 CCU2C, 45,195 flip-flops and 197 DP16KD, and
67,153 TRELLIS_COMB (80 %) after packing. Seeds 3 and 4 routed in 85 and 61
minutes of router time. Seeds 1 and 2 were stopped after about 80 minutes of
routing with 121,781 and 177,415 arcs left.

| Clock | Target | Seed 3 | Seed 4 |
|---|---|---|---|
| `core_clk` | 90 | 92.7 | 85.4 (fail) |
| `tx_clk` | 150 | 131.0 (fail) | 131.6 (fail) |
| `tx_clk_left` | 150 | 167.5 | 243.4 |
| `rx_clk[0]` | 150 | 122.9 (fail) | 127.4 (fail) |
| `rx_clk[1]` | 150 | 138.9 (fail) | 143.0 (fail) |
| `rx_clk[2]`, `rx_clk[3]` | 150 | 155.8, 149.1 (fail) | 157.6, 160.3 |
| `sram_clk` | 120 | 115.0 (fail) | 144.8 |
| `sram_cap_clk` | 120 | 139.1 | 163.1 |
| `mgmt_clk` | 50 | 105.2 | 110.1 |

No hold violation was reported. The counter banks no longer appear among the
worst paths. The link clocks are now limited inside the endpoints, whose
out-of-context cuts were not yet in this netlist, and by resets:

```
seed 3 core_clk  u_core_reset -> SRAM write FIFO address (block RAM)          1.32 ns logic, 9.47 ns routing
seed 4 core_clk  classifier slot memory (DOB) -> stall queue payload memory   4.80 ns logic, 6.91 ns routing
seed 3 tx_clk    link 3 read crossing frame_waiting -> sender replay_ready    1.48 ns logic, 6.16 ns routing
seed 4 tx_clk    link 1 receive state crossing -> sender pick_credit          2.02 ns logic, 5.58 ns routing
seed 3 rx_clk[0] heartbeat reset -> lane raw_valid (reset)                    0.68 ns logic, 7.45 ns routing
seed 4 rx_clk[1..3] framer write_buffer -> framer word RAM write address      1.8 to 2.0 ns logic, 4.4 to 5.0 ns routing
seed 3 sram_clk  u_sram_reset -> sequencer command_fetched                    1.67 ns logic, 7.02 ns routing
```

Three kinds of path remain. Resets of every domain reach distant loads in one
net (core, SRAM and receive resets). Unregistered block RAM outputs drive
long nets (the classifier's payload slots into the stall queue). And the link
endpoints' transmit and receive logic.

## Link receive cuts: the core clock met on seeds 1 and 3

Commit 7928780 adds to bd7afa0 the read-rate fix of the credit order and the
link endpoints' receive cuts (`runs/link/record.md`). Synthesis gives
48,847 LUT4, 3,856 CCU2C, 45,689 flip-flops and 197 DP16KD, and 67,339
TRELLIS_COMB (80 %), 45,427 TRELLIS_FF, 1,211 TRELLIS_RAMW and 197 of 208
DP16KD after packing. Seeds 1, 3 and 4 routed in 31, 18 and 37 minutes of
router time. Seed 2 was stopped after 30 minutes of routing with 271,820 arcs
left, the same stall that seed 1 showed on the three earlier netlists.

| Clock | Target | Seed 1 | Seed 3 | Seed 4 |
|---|---|---|---|---|
| `core_clk` | 90 | 94.3 | 90.6 | 83.3 (fail) |
| `tx_clk` | 150 | 114.3 (fail) | 141.8 (fail) | 127.0 (fail) |
| `tx_clk_left` | 150 | 181.4 | 243.2 | 154.9 |
| `rx_clk[0]` | 150 | 149.3 (fail) | 166.9 | 125.5 (fail) |
| `rx_clk[1]` | 150 | 157.4 | 151.0 | 171.5 |
| `rx_clk[2]`, `rx_clk[3]` | 150 | 191.5, 174.4 | 198.5, 195.9 | 173.1, 191.6 |
| `sram_clk` | 120 | 133.5 | 139.4 | 101.9 (fail) |
| `sram_cap_clk` | 120 | 277.6 | 174.7 | 126.2 |
| `mgmt_clk` | 50 | 108.2 | 113.4 | 95.8 |

No hold violation was reported. On seed 1, the committed seed, every clock
but `tx_clk` and `rx_clk[0]` is met, `core_clk` with 4.8 % to spare, and on
seed 3 every clock but `tx_clk`. `make cdc-routed` on seed 1 checked 1,545
bounded crossing inputs with no fault, and `make bitstream` packed seed 1.

```
seed 1 tx_clk    link 0 transmit_lanes.underflow -> its own count (carry)        1.21 ns logic, 7.53 ns routing
seed 3 tx_clk    link 2 sender issue_now -> pick_ack                              1.84 ns logic, 5.22 ns routing
seed 4 tx_clk    link 2 read crossing frame_waiting -> sender credit_waiting      1.48 ns logic, 6.40 ns routing
seed 1 rx_clk[0] heartbeat reset -> lane 3 locked (reset)                         0.68 ns logic, 6.01 ns routing
seed 4 rx_clk[0] heartbeat reset -> lane 3 parts (reset)                          0.68 ns logic, 7.28 ns routing
seed 1 core_clk  slice walk mode -> link 2 writer read_hold flag (13 LUTs)        2.70 ns logic, 7.91 ns routing
seed 3 core_clk  stall queue tail_memory (DOB) -> successor RAM write enable      5.25 ns logic, 5.79 ns routing
seed 4 core_clk  u_core_reset -> port 1 transmit payload_filled                   1.65 ns logic, 10.35 ns routing
seed 4 sram_clk  u_sram_reset -> read FIFO used count                             1.63 ns logic, 5.86 ns routing
```

The transmit clock is now the one clock that misses on every seed. Its paths
run through the sender's pick and credit choice and the transmit lanes,
whose out-of-context cuts conflicted with the new credit order and were not
taken. The receive clock of link 0 misses on the reset of its lanes, which a
local copy of the reset beside the lanes would shorten, as it did for the
elastic buffers. The remaining core paths are a reset, the stall queue's
tail word into the successor write enable at an append, and the slice's
read decision into the crossing writer's hold across the die.

`placement.png` is seed 1 of this run.

## The mends of the pins' defects: `core_clk` met on seed 6

Commit 709c75e adds to 7928780 the mends of the defects found at the pins:
the slice's unlink ahead of an urgent reinsertion, the slice and port
transmit counters, the credit totals across restarts and core resets with
the pool 7 window, the far-end ACK queue and the stale-ACK backlog, lanes that
keep sending through a transmit reset, every pool's total after an ANSWER,
the slot free cleared by a core reset, and lookups counted across a core
reset. Synthesis gives 49,780 LUT4, 3,890 CCU2C, 46,132 flip-flops, 1,211
distributed RAMs and 197 DP16KD, and 68,380 TRELLIS_COMB (81 %) after packing.

Seeds 1, 3, 5, 6 and 7 were started side by side. Seeds 3 and 6 routed in 26
and 33 minutes of router time. Seeds 1 and 5 were stopped after 32 minutes of
routing with 150,956 and 269,342 overused wires left, and seed 7 after it had
stayed at 4,635 overused wires for more than 20 minutes. Seed 8, started
later, had 233,486 overused wires after 26 minutes of routing and was stopped
too. `make pnr` now runs seeds 3 and 6, the two that routed, with a limit of
90 minutes on each, so that a seed that stalls on a later netlist fails
instead of holding the run.

| Clock | Target | Seed 3 | Seed 6 |
|---|---|---|---|
| `core_clk` | 90 | 86.6 (fail) | 90.4 |
| `tx_clk` | 150 | 128.6 (fail) | 129.2 (fail) |
| `tx_clk_left` | 150 | 221.2 | 187.2 |
| `rx_clk[0]` | 150 | 155.8 | 149.95 (fail) |
| `rx_clk[1]` | 150 | 131.1 (fail) | 178.4 |
| `rx_clk[2]`, `rx_clk[3]` | 150 | 174.4, 184.6 | 198.4, 191.0 |
| `sram_clk` | 120 | 104.4 (fail) | 127.8 |
| `sram_cap_clk` | 120 | 145.0 | 148.8 |
| `mgmt_clk` | 50 | 97.4 | 108.7 |

No hold violation was reported. Seed 6, now the seed of `make bitstream` and
`make cdc-routed`, meets every clock but `tx_clk` and `rx_clk[0]`, which
misses by 0.05 MHz. `make cdc-routed` on seed 6 checked 1,557 bounded
crossing inputs with no fault, `make bitstream` packed seed 6, and
`make netlist-smoke` passed on this netlist.

```
seed 6 core_clk  stall queue tail_memory (DOB) -> intake_head (successor RAM)   4 LUTs, 3.94 ns on tail_read_data
seed 3 core_clk  stall queue record_memory (DOB) -> free_count, through the
                 slice's release step and port transmit's slot free               9 LUTs, 3.70 ns on head_kind
seed 3 tx_clk    link 3 receive state crossing -> sender pick_sync_q             8 LUTs
seed 6 tx_clk    link 0 sender far_nak_good -> stale ACK backlog (two adders)     20 levels with carries
seed 6 rx_clk[0] heartbeat reset -> lane 3 locked (reset)                         5.99 ns routing
seed 3 rx_clk[1] receive monitor snapshot fold address -> counts RAM -> copy     9 LUTs
seed 3 sram_clk  u_sram_reset -> sequencer issue_dq_code                         5.90 ns routing
```

A place and route of 9d01d6b, before the slot free and lookup mends, routed
only seed 5 of seeds 1, 3, 4 and 5 within 40 minutes, with `core_clk` at
89.9 MHz on the slice's new-request hazard check into `fresh_refused`.

The stall queue's frees and the stale-ACK backlog now lead two of the paths
above. A change that lands both frees of the stall queue a cycle later passes
`make stall-queue-test` and `make tracker-release-test`, but it came after
this run and was not taken, so that the figures here stay those of the
committed RTL. The stale-ACK backlog's two adders can take their input from
a register in the same way.

## The router's output register: no seed meets `core_clk`

Commit eb8617b loads the port router's output fields only with a request and
clears them in core reset (`runs/four_state/record.md`). Synthesis gives
49,636 LUT4, 3,884 CCU2C, 46,132 flip-flops and 197 DP16KD. `make pnr` ran
seeds 3, 6, 2 and 4 side by side with a limit of 70 minutes on each. Seeds
2, 4 and 6 routed in 39 to 67 minutes, and seed 3 reached the limit while
routing and was stopped.

| Clock | Target | Seed 6 | Seed 2 | Seed 4 |
|---|---|---|---|---|
| `core_clk` | 90 | 89.6 (fail) | 85.9 (fail) | 73.1 (fail) |
| `tx_clk` | 150 | 123.4 (fail) | 136.9 (fail) | 134.2 (fail) |
| `tx_clk_left` | 150 | 265.9 | 227.2 | 166.9 |
| `rx_clk[0]` | 150 | 152.0 | 165.6 | 127.9 (fail) |
| `rx_clk[1]` | 150 | 169.0 | 166.9 | 159.8 |
| `rx_clk[2]`, `rx_clk[3]` | 150 | 198.6, 184.8 | 196.0, 182.7 | 189.0, 201.8 |
| `sram_clk` | 120 | 134.6 | 110.7 (fail) | 124.0 |
| `sram_cap_clk` | 120 | 160.1 | 203.7 | 144.2 |
| `mgmt_clk` | 50 | 107.0 | 97.8 | 100.2 |

No hold violation was reported. Seed 6 misses `core_clk` by 0.4 MHz and
`tx_clk`, and meets the rest. `make bitstream`, `make cdc-routed` and
`make netlist-smoke` were not run on this netlist.

```
seed 6 core_clk  slice walk mode -> link 3 read crossing writer hold       14 cells, 2.70 ns logic, 8.47 ns routing
seed 2 core_clk  core reset -> retention command_count                     13 cells, 2.21 ns logic, 9.43 ns routing
seed 6 tx_clk    link 2 read crossing frame_waiting -> sender issue_now     8 cells, 6.63 ns routing
seed 2 tx_clk    link 2 sender far_nak_good -> stale ACK backlog (adders)  23 cells with carries
seed 2 sram_clk  u_sram_reset -> sequencer command_fetched                  9 cells, 7.36 ns routing
```

The router's change touches none of these paths. Both core paths are long
wires across the die. Seed 6 of 709c75e met `core_clk` by 0.4 MHz, and seed 6
of this netlist misses it by 0.4 MHz.
`placement.png` is seed 6 of this run.

## Reset copies and registered counts for the eb8617b paths

The failing paths of the eb8617b layout in the core, SRAM and receive domains
were cut in the RTL, and each unit was timed again out of context. No full
place and route has been run on these commits.

| Path (seed) | Cause | Change |
|---|---|---|
| core reset into the retention command count (2) | one core reset register at (89,85), 4.17 ns to a link writer at (76,7), then port transmit, `out_ready` and the command count | twelve core reset registers follow the synchronized request, one for each group of units. The retention's command room is a register |
| stall queue record RAM into its free count (4) | unregistered DP16KD output (4.10 ns) routed 6.19 ns, then `examine_empty`, port transmit's payload free and the adder | the stall queue registers both frees before its free count |
| SRAM reset into the sequencer's completion count (2, 4, 6) | one SRAM reset register, 2.3 to 4.1 ns to `read_done`, then `command_done_next` | the sequencer and read path each take a copy of `sram_reset` |
| receive reset into a lane's LSR (4, 6) | `rx_reset[0]` routed 5.9 to 7.1 ns to the lanes by the pins | each lane resets from a copy of its own |

The core copies assert and release in the same cycle as the single register
did. A first version released them one cycle later, and that shift alone
changed `no_collide errors 2` so that no replay was held after a NAK and
`make tb` failed. The SRAM copies release the sequencer and read path one
cycle after the pin registers, and each lane leaves reset one cycle after
the deskew. A stall record stays in use one cycle longer than before.

| Unit, out of context | Target (MHz) | 46cced6 | After |
|---|---|---|---|
| `payload_retention` | 120 | 109.4 (fail) | 131.9 |
| `stall_queue` | 120 | 122.1 | 115.6 (fail) |
| `sram_controller`, `sram_clk` and `core_clk` | 160, 120 | 195.7, 163.6 | 195.5, 169.4 |
| `link_endpoint` kind 0, `rx_clk`, `tx_clk`, `core_clk` | 200, 200, 120 | 197.2, 167.6, 164.5 | 194.7, 161.5, 140.6 |
| `link_endpoint` kind 1, `rx_clk`, `tx_clk`, `core_clk` | 200, 200, 120 | 212.0, 167.8, 181.9 | 196.6, 159.9, 174.8 |

The out-of-context runs leave the reset inputs untimed, so they cannot show
the reset paths. The stall queue's worst path is the tail RAM's output into
the successor RAM's write enable in both runs, which the change does not
touch, and the endpoint's worst paths after the change do not pass through a lane's
reset copy.
A chain of two registers in each lane, whose first register drives nothing
else and could be placed half way, gave 206.0 and 205.3 MHz for `rx_clk`
out of context. It releases the lanes two cycles after the deskew, and that
shift made `no_collide errors 2` fail (no replay timeout measured while ACKs
were held on links 1 and 2), so it was not taken. The single copy sits by
its lane, and whether it shortens the 7 ns route from `rx_reset` is left to
the next place and route.

On 15c8115 the top-level testbench passes `make tb` 4 of 4, `make tb-resets`
20 of 20 and `make tb-long` 19 of 19, and `make lint` is clean. The stall
queue's unit test passes 61 of 61, the release engine's 33 of 33, the
retention's 1,884 checks, `sram-dev-test` 40 of 40 and `link-test` 409,688
checks.

### Not checked

The full design was not placed and routed. Seed 6's `core_clk` path (the
tracker slice's walk into link 3's read crossing) and the `tx_clk` paths
are not changed here. On seed 4 the stall queue's record RAM sits 6.19 ns
from the logic that reads it, and the new register only removes the
adder after it. `make top-test` fails on 46cced6 and on these commits, in
the elastic buffer's test at offset 0 ("first word is 8, not 0").
`no_collide errors 2` fails whenever the core or a lane starts one cycle
later, in its phases that wait for a held replay or a replay timeout. Why one
cycle at start-up removes those events was not traced.

## Mends of the freed-node stall and the stale-ACK count: `core_clk` met

Commit a754bcc has the slice's middle-node rule and registered decide pulse,
the link endpoint's ACK queue mend with the first transmit cuts (stale-ACK
count from two counters, control column limit and restart flag registered),
and the reset copies and registered counts above. Synthesis gives 49,701 LUT4,
3,931 CCU2C, 46,254 flip-flops and 197 DP16KD. `make pnr` ran seeds 1 to 8 side
by side (`--placer static`, router1). Seeds 1, 2, 3, 8, 7 and 5 routed in 33 to
52 minutes. Seeds 4 and 6 were stopped while routing after 56 minutes, to free
the machine for the next netlist, and count as failed.

| Clock | Target | Seed 1 | Seed 3 | Seed 2 | Seed 8 | Seed 5 | Seed 7 |
|---|---|---|---|---|---|---|---|
| `core_clk` | 90 | 97.5 | 93.6 | 89.0 (fail) | 84.4 (fail) | 86.7 (fail) | 85.5 (fail) |
| `tx_clk` | 150 | 129.7 (fail) | 116.1 (fail) | 128.1 (fail) | 131.6 (fail) | 122.3 (fail) | 130.8 (fail) |
| `tx_clk_left` | 150 | 217.9 | 231.0 | 203.8 | 173.6 | 236.6 | 207.0 |
| `rx_clk[0]` | 150 | 191.0 | 182.3 | 161.3 | 164.7 | 166.8 | 144.0 (fail) |
| `rx_clk[1]` | 150 | 176.8 | 175.8 | 141.7 (fail) | 168.4 | 167.4 | 174.3 |
| `rx_clk[2]`, `rx_clk[3]` | 150 | 195.8, 181.5 | 196.6, 185.8 | 170.2, 192.0 | 193.8, 171.7 | 200.9, 169.5 | 197.7, 171.6 |
| `sram_clk` | 120 | 167.6 | 162.7 | 135.8 | 144.9 | 129.4 | 141.1 |
| `sram_cap_clk` | 120 | 203.0 | 158.5 | 132.5 | 172.6 | 153.4 | 227.2 |
| `mgmt_clk` | 50 | 102.7 | 106.8 | 102.2 | 109.1 | 112.4 | 115.6 |

No hold violation was reported. Seeds 1 and 3 meet every clock but `tx_clk`.
The committed seed is 1, and `make pnr` runs it with seeds 2, 3 and 4.
`placement.png` is seed 1 of this run.

```
seed 1 core_clk  stall queue tail RAM -> successor write enable             4 levels, 10.26 ns
seed 3 core_clk  slice commit -> stall queue successor write enable        10 levels, 10.68 ns
seed 2 core_clk  slice link table read -> walk clean flag                    7 levels, 11.24 ns, 4.61 ns on the syndrome
seed 8 core_clk  link 0 core hold -> response router -> split buffer count  11 levels, 11.85 ns, 3.48 ns on core_hold
seed 1 tx_clk    link 3 read crossing frame_waiting -> sender pick           8 levels, 7.71 ns, 2.31 ns on read_waiting
seed 2 tx_clk    link 2 sender busy -> transmit FIFO source block RAM        4 levels, 7.81 ns
```

The read decide pulse and the core reset, the two long wires of eb8617b,
are gone from the worst paths. `tx_clk` now runs from the fabric links' read
crossing flag across the die into the sender's pick on most seeds.

### Second round, taken back

Commit 42b894d added the second transmit round (the pick's flags registered
from their next values, `runs/link/record.md`), the stall queue's head record
and tail word in registers, and a copy of the core hold for each endpoint
unit, each aimed at a path above. Synthesis gives 49,657 LUT4, 3,940 CCU2C,
46,502 flip-flops and 197 DP16KD. Seeds 1 to 8 ran side by side.

| Clock | Target | Seed 1 | Seed 2 | Seed 3 | Seed 4 | Seed 6 | Seed 7 | Seed 8 |
|---|---|---|---|---|---|---|---|---|
| `core_clk` | 90 | 87.2 (fail) | 82.6 (fail) | 85.8 (fail) | 88.3 (fail) | 89.9 (fail) | 87.9 (fail) | 85.7 (fail) |
| `tx_clk` | 150 | 121.4 (fail) | 126.4 (fail) | 130.3 (fail) | 134.3 (fail) | 130.7 (fail) | 135.8 (fail) | 145.4 (fail) |

```
seed 6 core_clk  router req_line -> slice fresh_refused                    11 levels, 11.13 ns
seed 1 core_clk  slice commit -> stall queue successor write enable        10 levels, 11.47 ns
seed 4 core_clk  port transmit payload_filled -> classifier slot memory      8 levels, 11.33 ns
seed 7 core_clk  slice link table read -> walk match                         9 levels, 11.37 ns, 5.05 ns of routing
seed 2 core_clk  port free entry -> link 3 transmit crossing accept         11 levels, 12.11 ns
seed 3 tx_clk    link 3 read crossing frame_waiting -> sender pick           8 levels, 7.68 ns
```

`tx_clk` rose by up to 14 MHz, but `core_clk` missed on every seed, on paths
that the round did not touch and that move from seed to seed. The round was
taken back, so the laid-out RTL is that of a754bcc, and the changes are kept in
`flow/patches/transmit_stall_hold_cuts.patch`. The read crossing flag still
reaches the pick through eight LUTs in that round, because the flag enters
the pick registers themselves.

Seeds 9 to 14 of the same netlist were run next to see whether the misses
were the placement's. Seeds 9, 10, 11 and 14 routed with `core_clk` at 86.9,
89.3, 89.8 and 81.1 MHz and `tx_clk` at 111.4, 133.9, 118.2 and 120.5 MHz.
Seeds 12 and 13 were stopped while routing after 41 minutes, and seed 5 after
90 minutes, once the decision had been made.

Not checked: seeds 4 and 6 of a754bcc and seeds 5, 12 and 13 of 42b894d have
no figures. `make bitstream` and `make cdc-routed` (1,557 bounded crossing
inputs, no fault) pass on seed 1 of a754bcc.

## Every far-end ACK and NAK checked: `core_clk` met on seeds 6 and 18

Commit 0c9bfd5 replaces the link endpoint's ACK queue with the ACK and NAK
crossing and the sender's check of each word (`runs/link/record.md`), and
applies again the transmit half of the second round above. The stall queue
and core hold changes of that round stay out. Synthesis gives 49,366 LUT4,
3,906 CCU2C, 45,630 flip-flops, 1,223 distributed RAM cells and 197 DP16KD,
68,110 of the 83,640 TRELLIS_COMB sites (81.4 %). Synthesis of 634133f gives
the same netlist apart from source positions. Five runs of `make pnr` were
made on this netlist side by side, each seed stopped by the flow at 80
minutes. The run that the flow now names is the last, with seed 6 committed
and seeds 16, 17 and 18 beside it:

| Clock | Target | Seed 6 | Seed 16 | Seed 17 | Seed 18 |
|---|---|---|---|---|---|
| `core_clk` | 90 | 92.1 | 83.9 (fail) | 84.9 (fail) | 93.9 |
| `tx_clk` | 150 | 127.1 (fail) | 117.9 (fail) | 123.2 (fail) | 145.7 (fail) |
| `tx_clk_left` | 150 | 224.4 | 172.3 | 191.6 | 262.2 |
| `rx_clk[0]`, `rx_clk[1]` | 150 | 167.8, 183.9 | 168.8, 168.4 | 170.5, 171.3 | 194.9, 175.0 |
| `rx_clk[2]`, `rx_clk[3]` | 150 | 168.1, 191.4 | 192.1, 194.9 | 193.8, 203.5 | 200.6, 196.7 |
| `sram_clk` | 120 | 125.2 | 168.6 | 145.6 | 155.9 |
| `sram_cap_clk` | 120 | 136.3 | 227.5 | 159.5 | 256.9 |
| `mgmt_clk` | 50 | 100.0 | 115.3 | 116.7 | 97.8 |

No hold violation was reported. Seeds 6 and 18 meet every clock but `tx_clk`,
and the run fails only on `tx_clk`. Seed 6 gave the same figures in all three
runs that placed it. `placement.png` is seed 6. `make bitstream` packs it and
`make cdc-routed` passes on it (1,477 bounded crossing inputs, no fault).

The other runs, `core_clk` and `tx_clk` in MHz:

| Run | Seed: `core_clk` / `tx_clk` |
|---|---|
| seeds 1, 2, 3, 4 | 1: 88.4 / 143.8, 2: 85.7 / 131.5, 3: 89.7 / 127.2, 4: stopped at 80 minutes |
| seeds 5, 6, 7, 8 | 6: 92.1 / 127.1, 7: 85.2 / 124.1, 5 and 8: stopped at 80 minutes |
| seeds 9, 10, 11, 12 | 9: 84.5 / 128.8, 10: 93.0 / 141.3, 11: 87.7 / 121.0, 12: 86.8 / 131.4 |
| seeds 6, 13, 14, 15 | 6: 92.1 / 127.1, 13: 88.4 / 133.1, 14 and 15: stopped at 80 minutes |

`rx_clk[0]` also misses on seeds 1 and 2 (142.8 and 148.4 MHz), `rx_clk[1]`
on seed 10 (149.8 MHz) and `sram_clk` on seed 12 (114.2 MHz). Seeds that
stopped at the limit were still routing with tens of thousands of overused
wires. The machine ran up to eleven seeds and the simulations at once, so
routing took 40 to 80 minutes a seed.

```
seed 6  core_clk  stall queue tail RAM -> intake head                       4 levels, 10.86 ns, 3.98 ns on tail_read_data
seed 18 core_clk  grant crossing in-reset flag -> retention command         9 levels, 10.65 ns, 3.99 ns of one route
seed 16 core_clk  slice link table read -> walk match                       9 levels, 11.92 ns, 6.57 ns on link_raw_word
seed 17 core_clk  frontier bit mask -> frontier operation                  12 levels, 11.77 ns
seed 6  tx_clk    link 3 read crossing frame_waiting -> sender pick          8 levels, 7.87 ns, 2.12 ns on read_waiting
seed 18 tx_clk    link 3 read crossing frame_waiting -> sender pick          8 levels, 6.86 ns
```

`tx_clk` is still limited by the read crossing's flag entering the pick on
every seed. The worst `core_clk` paths move from seed to seed, among the
stall queue, the slice's walk and issue check, the frontier, the response
split and the port's free entry into a fabric link's transmit crossing.

The check alone, without the transmit cuts (6a9a0e5), was laid out on seeds 1
to 4 beside it: `core_clk` 83.8, 88.0 and 89.7 MHz on seeds 1, 2 and 4, and
seed 3 was stopped by hand once 0c9bfd5 had been chosen.
