# Tracker slice out-of-context timing

The tracker slice is timed alone with `make ooc-tracker`: yosys (`read_slang -D SYNTHESIS`,
`synth_ecp5 -nowidelut`) and nextpnr-ecp5 0.11.1 (`--85k --package CABGA756 --speed 8
--out-of-context --placer static --freq 120`) on seeds 1 to 5 side by side. The target is
120 MHz, a third above the 90 MHz core clock. The slice of 36faf3e met it on all five
seeds, at 126.3 to 137.1 MHz, and the current slice (commit 44061c3) meets it on seed 1,
the only seed run, at 130.9 MHz.

| Version | LUT4 | CCU2C | DP16KD | Fmax (MHz) | Worst path |
|---|---|---|---|---|---|
| First place and route | 9,268 | 259 | 50 | 60.9 (seed 1) | overflow list removal, compaction and append in one commit cycle |
| Commit da8573e | 8,121 | 291 | 50 | 118.2, 108.5, 118.8 (seeds 1 to 3) | held request flag into the overflow list compare |
| Commit 4010460 | 8,055 | 290 | 52 | 129.8, 134.6, 129.9, 126.9, 132.4 (seeds 1 to 5) | read forward queue fill into the write queue reservation |
| First-in, first-out entry pool | 8,160 | 289 | 59 | 133.5, 132.2, 130.4, 134.6, 134.0 (seeds 1 to 5) | walk finish of context 1 into its result register |
| Release engine, first version | 8,584 | 300 | 59 | 125.0, 119.6, 124.7, 126.4, 122.4 (seeds 1 to 5) | release decision at C5 into the node free flag |
| Release engine | 8,625 | 300 | 59 | 126.9, 122.5, 129.1, 122.8, 138.6 (seeds 1 to 5) | acknowledgment distance into the bucket write flag |
| Supersede and done entry ports, entry quarantine, pool recovery, write hold, reinsertion patience | 8,742 | 350 | 59 | 135.8, 134.4, 132.9, 130.4 (seeds 1 to 4) | read forward queue fill into the write queue reservation, acknowledgment check |
| Issue rules, overflow list of 8 lines (706b4e2) | 8,850 | 408 | 62 | 118.9, 115.6, 118.2, 121.5, 115.7 (seeds 1 to 5) | take through the request port's pressure sums, side queue entry through the hazard compares |
| Request port, issue check and commit choice cut (36faf3e) | 8,749 | 430 | 62 | 134.8, 129.6, 126.3, 137.1, 135.0 (seeds 1 to 5) | hazard compares into the refusal and conflict flags |
| Unlink ahead of an urgent reinsertion, stall output hold ended with the examination, overflow counter at C6 (44061c3) | 8,669 | 430 | 62 | 130.9 (seed 1) | acknowledgment distance into the link write flag |

The current netlist places as 10,483 TRELLIS_COMB (with 106 LUT RAM blocks), 7,528
TRELLIS_FF and 62 DP16KD. The yosys statistics give the block RAM count, and `ooc-tracker`
fails unless it is 62.

Worst paths of the first run, of commit 4010460 and of the supersede version (seed 3):

```
Info:   clk-to-q  0.40  0.40 Source c5_stall_data_TRELLIS_FF_Q_26.Q
Info:      setup  0.00  16.42 Source u_overflow.slot_bucket[9]_TRELLIS_FF_Q_9.CE
Info: 3.74 ns logic, 12.68 ns routing
ERROR: Max frequency for clock 'clk': 60.89 MHz (FAIL at 120.00 MHz)

Info:   clk-to-q  0.40  0.40 Source u_forward_read.write_pointer_TRELLIS_FF_Q.Q
Info:      setup  0.00  7.88 Source forward_write_reserved_TRELLIS_FF_Q_3.DI
Info: 2.16 ns logic, 5.72 ns routing
Info: Max frequency for clock 'clk': 126.89 MHz (PASS at 120.00 MHz)

Info:   clk-to-q  0.40  0.40 Source g_walk[1].u_walk.mode_TRELLIS_FF_Q_1.Q
Info:      setup  0.29  7.67 Source finished_valid[1]_TRELLIS_FF_Q.LSR
Info: 2.30 ns logic, 5.37 ns routing
Info: Max frequency for clock 'clk': 130.36 MHz (PASS at 120.00 MHz)
```

## Causes and fixes

Routing is three quarters of every long path on this device, so a path closes at 120 MHz
only with about six LUT levels. The chain walk itself was never the limit: each context
uses the raw next pointer of a registered block RAM word as the next address, two LUT
levels, and checks the word one cycle later. What failed were the decisions around it,
taken in one cycle from many sources.

The commit stage took a finished walk, checked room in five queues, chose a context and
pushed outputs in one cycle. Reads and flushes that find no node now push their forward from
their own context, walks hand their result to a register in issue order, and the commit
stage takes from those registers with one registered room flag for each kind of operation.
Room is kept in registers that count queue entries and the operations in flight that may
push into them. The entry and node ready queues are popped one cycle after the take.

The issue stage compared the bucket of the operation to issue with every operation in
flight and then chose the bucket read and the request port's ready. The compare is now made
one cycle early, at the bucket read, and registered, and the read source is chosen from
registered state. An operation refused at the next cycle reads its bucket again.

The overflow list compacted itself on removal and was searched in the cycle that used the
answer. It now keeps its slots in place, orders them with an age matrix, answers searches one
cycle after them, and follows the slot taken for a reinsertion instead of comparing lines
again.

The acknowledgment arithmetic at C5 had three carry chains in series; the distance is now
computed at C4 and the liveness and emptiness come from one sum. The table writes had the
source multiplexer and the SECDED encoder in front of the block RAM; each table now has two
encoded write registers, one for the commit stage and one for the other writers.

## Entry pool

The entry pool handed out recently freed entries first: a freed entry went to the ready
queue when it had room, and otherwise onto the head of a free list threaded through the
entry table. It is now a queue of free entries and their generations in its own table of
4,096 words (20 data bits, 26 with SECDED, seven 4K×4 blocks). The reclaim walk appends
each freed entry at the tail, and the head refills the ready queue with up to four reads
in flight. A tail pointer on the threaded list would have kept the entry order with no
new block RAM, but every free would then have needed a second entry table write (the link
of the old tail), and the refills would have stayed on the entry read port that the
reclaim walk and the acknowledgment check share. With the queue, that port serves only
those two.

The queue adds 105 LUT4 and 7 DP16KD. Its read address is the head register and its write
address the tail register, and none of its logic is on the worst path of any seed. Those
paths are in the issue and commit decisions, as before. The slowest seed (seed 3, 130.4
MHz) is faster than the slowest of commit 4010460 (seed 4, 126.9 MHz), but the seeds of one
netlist already spread over 8 MHz, and the gain is not credited to the change.

The development test gives 31.1 M lookups a second in the mixed stream, against 30.8 M
before, and the entry read port no longer carries list refills, which is the likely
cause. The other budgets did not change.

## Release engine

The release engine added about 450 LUT4 and 290 flip-flops, most of them the engine's copy
of a commit record. Its first version missed 120 MHz on seed 2 (119.6 MHz): a release step
decided at C5 whether the node was left empty from its live count plus the released write,
an adder and a 13-bit compare in front of the node free flag and every table write flag.
The engine now keeps a registered flag for a node word with no live write, and the
emptiness follows from that flag, the head's kind and its last flag. A second path ran
from the count of acknowledgments in C1 to C5 through the commit stage's choice into the
C1 registers, and that count is now registered from the take and C1 to C4. The worst paths
are back in the acknowledgment arithmetic and the issue hazard flags, as before the engine.

```
Info:   clk-to-q  0.40  0.40 Source commit_TRELLIS_FF_Q_1448.Q
Info:                          Sink store_free_TRELLIS_FF_Q.DI
Info: 2.60 ns logic, 5.77 ns routing
(first version, seed 2: 119.6 MHz)

Info:   clk-to-q  0.40  0.40 Source reinsert_bucket_TRELLIS_FF_Q_2.Q
Info:                          Sink reinsert_hazard_TRELLIS_FF_Q.LSR
Info: 2.12 ns logic, 6.04 ns routing
(current, seed 2: 122.5 MHz)
```

## Entry quarantine, pool recovery and reinsertion patience

The slice gained the supersede fields of its forward port and the entry of its done port,
a quarantine of freed entries in the entry pool (a tick counter and nine 13-bit tail
samples), a scrub that recovers the entry of an uncorrectable pool word (a free flag in the
entry word, a third reader of the entry table and a compare with the lost place), a hold of
writes at the request port while too few entries are out of quarantine, and a wait counter
that gives an overflow reinsertion the issue stage after 32 cycles. No block RAM was added,
because the entry word of 68 data bits still fits 19 slices with its 8 check bits.

The first netlist, without the hold, met 120 MHz on seeds 1 to 4 (131.6, 123.7, 123.4 and
127.3 MHz). The hold came from `make tracker-full-quarantine-test`, the full-table test at
the real quarantine of 46,080 cycles with acknowledgments sent at any time once the table
has reached 4,094 writes. A write that found no entry out of quarantine waited at C0, the
acknowledgments behind it waited in issue order, and every freed entry was taken at once by
the next write, so the run completed 1,561 of 12,000 writes in 19.9 M cycles, about 7,000
writes a second at 90 MHz. With the write held at the request port it completes in 174,099
cycles.

The first version of the hold summed the writes in flight from the issue, walk and result
registers and the words out of quarantine from the pool pointers in one cycle. It missed
120 MHz on both seeds (118.5 and 119.6 MHz), on its own compare and on the overflow list
reservation, which had a sum of the same form. The writes in flight and the overflow
reservation are now counters, and the count of words out of quarantine is registered and
saturated at 15. The scrub compare then led both seeds (126.1 and 118.4 MHz), from the
entry table's correction through the 13-bit place compare to the recovery registers, and the
scrub now registers each word it reads before the compare. The worst paths are back in
logic that these changes did not touch.

```
Info:   clk-to-q  0.40  0.40 Source u_entry_table.late_syndrome_TRELLIS_FF_Q.Q
Info:                          Sink recover_generation_TRELLIS_FF_Q.CE
Info: 2.30 ns logic, 6.14 ns routing
ERROR: Max frequency for clock 'clk': 118.43 MHz (FAIL at 120.00 MHz)
(scrub compare in one cycle, seed 2)

Info:   clk-to-q  0.40  0.40 Source u_forward_read.write_pointer_TRELLIS_FF_Q.Q
Info:                          Sink forward_write_reserved_TRELLIS_FF_Q_3.DI
Info: 2.21 ns logic, 5.15 ns routing
Info: Max frequency for clock 'clk': 135.81 MHz (PASS at 120.00 MHz)
(current, seed 1)

Info:   clk-to-q  0.40  0.40 Source ack_node_head_TRELLIS_FF_Q_1.Q
Info:                          Sink ack_state_TRELLIS_FF_Q.DI
Info: 2.53 ns logic, 4.92 ns routing
Info: Max frequency for clock 'clk': 134.39 MHz (PASS at 120.00 MHz)
(current, seed 2)
```

| Netlist | LUT4 | CCU2C | TRELLIS_FF | Seed 1 | Seed 2 |
|---|---|---|---|---|---|
| Release engine | 8,625 | 300 | 6,624 | 126.9 | 122.5 |
| Additions without the hold | 8,693 | 324 | 6,903 | 131.6 | 123.7 |
| Hold, sums in one cycle | 8,725 | 348 | 6,925 | 118.5 | 119.6 |
| Hold and reservation counted, scrub compare in one cycle | 8,718 | 353 | 6,930 | 126.1 | 118.4 |
| Current | 8,742 | 350 | 6,965 | 135.8 | 134.4 |

Seeds 3 and 4 of the current netlist give 132.9 and 130.4 MHz. Seed 5 was not run.

## Issue rules of the read path

The issue rules of the read path (reads past other lines of their bucket, one
writer context, the side queue) took seed 1 from 121.2 to 112.0 MHz on commit
e27e207. Its worst path ran from a walk context's state through the ack turn and
the side queue pick to the request port's ready, and from the take to the held
request's enable, with 7.1 of its 8.9 ns in routing:

```
Info:   clk-to-q  0.40  0.40 Source g_walk[0].u_walk.state_TRELLIS_FF_Q.Q
Info:      logic  0.18  3.83 Source req_ready_LUT4_Z.F
Info:    routing  1.59  5.42 Net req_ready (66,55) -> (71,39)
Info:      setup  0.00  8.93 Source held_fresh_TRELLIS_FF_Q.CE
Info: 1.84 ns logic, 7.09 ns routing
ERROR: Max frequency for clock 'clk': 112.04 MHz (FAIL at 120.00 MHz)
```

No register stage was added on the path from the take to the forward, so a read
on an empty bucket still takes 4 cycles from its take to the read forward queue,
and the latency sum is unchanged. Each fix registers a decision one cycle
early from the values that the next cycle will see, and the development test
gives the same counts and rates before and after each of them except the last:

* The walk contexts export their next state, and the issue stage registers
  whether the context of the next cycle's parity is idle and whether the other
  holds a writer. A simulation assertion compares both with the walk state.
* The held request and its bucket are captured in every cycle without a retry,
  so the take drives only the pending flag, the turn and the room flags.
* The overflow and entry reservations add a taken write one cycle later, and
  the pressure flags on the request port are registered with the write of the
  current cycle in them, which takes their carry chains off the take.
* The checks of a new request, an acknowledgment, an unlink and a reinsertion
  are folded into one refusal flag each at I0, with the decision of the
  operation at I1 in them, so I1 only chooses between registers.
* The node pool's age flag implies a head in the free queue, so the queue's
  pointer compare left the path into the write room flag.
* The side queue's lowest free slot is filled in every cycle, and only its
  valid flag waits for the decision at I1. A slot is picked in its first valid
  cycle on the check of its previous contents, as before, so this moves the
  pick's timing and the test's counts slightly. The check at I1 is always the
  slot's own.

| Step | LUT4 | Seed 1 (MHz) | Worst path |
|---|---|---|---|
| Commit e27e207 | 12,124 | 112.0 | walk state to the request port's ready and the take |
| Context state registered, held request captured in every cycle | 12,104 | 101.3 | take into the overflow reservation's carry chain |
| Reservations count a taken write a cycle later | 12,110 | 110.3 | held request flags into the issue decision and the walk load |
| Refusal flags folded at I0 | 12,076 | 108.8 | node free queue into the write room flag |
| Node age flag alone | 12,084 | 108.7 | side queue check through the pick's multiplexer |
| Retry checked on the pick's copy | 12,385 | 107.3 | taken write through the entry pressure into the take and the ack choice |
| Pressure flags registered with the take in them | 12,426 | 116.9 | the pick's copy through twelve compares into the retry flag |
| Retry check of the slot kept at I1 | 12,004 | 119.5 | held request into the side queue pick |
| Acknowledgment's line known after its walk (948bfb4) | not recorded | 100.6 | decision at I1 into the enables of the entering side queue slot |
| Lowest free slot filled in every cycle (595cde0) | 12,007 | 116.8 (seeds 2 and 3: 126.0, 119.2) | reinsertion line through the fold of the operation at I1 into the retry flag |

The last netlist places as 13,581 TRELLIS_COMB and 8,069 TRELLIS_FF with 62
DP16KD. Seed 2 of commit 595cde0 gives 126.0 MHz with no hold violation, its worst
path from the held acknowledgment's issue flag into the reinsertion's refusal flag
(5.92 of 7.94 ns routing), and seed 3 gives 119.2 MHz, its worst path from a side
queue valid flag through the pick into the pick's copy (6.74 of 8.39 ns routing).
Its worst path on seed 1:

```
Info:   clk-to-q  0.40  0.40 Source reinsert_line_TRELLIS_FF_Q_36.Q
Info:      setup  0.00  8.56 Source retry_refused_TRELLIS_FF_Q.DI
Info: 1.84 ns logic, 6.73 ns routing
ERROR: Max frequency for clock 'clk': 116.81 MHz (FAIL at 120.00 MHz)
```

The target of 120 MHz is met on seed 2 and missed on seed 1 by 228 ps and on
seed 3 by 59 ps, on a few endpoints, all through the issue decision and the side
queue pick. Seeds of one netlist spread over
9 MHz here, and small changes of one netlist moved seed 1 between 100.6 and
119.5 MHz, so a single seed says little about a step. The next candidates are
the key fold of the operation at I1, which could be registered at its choice
like its refusal flag, and the enable of the walk load.

Seeds 4 and 5 were not run, and nextpnr ran one seed at a time. Commit 7a404df
adds the mark of the retry's slot to the 119.5 MHz netlist and was not placed
alone, and commit 948bfb4 was placed on seed 1 only.

## Request port, issue check and commit choice

On 706b4e2, with the overflow list cut to 8 lines, the slice reached 118.9, 115.6, 118.2,
121.5 and 115.7 MHz on seeds 1 to 5. Three kinds of path led. The fold of a side queue
entry's line ran through the compares with every operation in flight into its conflict
flag (seeds 1, 3 and 4), the take at the request port ran through the overflow and stall
pressure sums into the pressure flags (seed 2), and the held request ran through the issue
decision into the reset of the walk timer (seed 5). Each had eight LUT levels and 6.4 to
6.8 ns of routing.

```
Info:   clk-to-q  0.40  0.40 Source side_request[1]_TRELLIS_FF_Q_20.Q
Info:      setup  0.00  8.41 Source side_conflict_TRELLIS_FF_Q.DI
Info: 1.84 ns logic, 6.58 ns routing
ERROR: Max frequency for clock 'clk': 118.89 MHz (FAIL at 120.00 MHz)

Info:   clk-to-q  0.40  0.40 Source other_writer_TRELLIS_FF_Q.Q
Info:      setup  0.00  8.65 Source take_pressure_TRELLIS_FF_Q.DI
Info: 1.84 ns logic, 6.81 ns routing
ERROR: Max frequency for clock 'clk': 115.65 MHz (FAIL at 120.00 MHz)
```

No cut adds a cycle to any operation, so the latency sum of the specification does not
change. `make tracker-dev-test` prints the same counts, latencies and rates after each slice
commit as on 706b4e2, and the other slice tests print the same lines on 36faf3e. Each cut registers a value one stage before its use, where it is
already known, or moves an AND or a choice behind a register where that gives the same
function:

* Every operation carries the fold of its line and a flag that its line is known in its
  registers. They are set at issue, at the end of the walk for an acknowledgment, and in
  the side queue, so no compare folds a 40-bit line.
* The bucket, fold, kind and writer flag of the operation at I1 are registered at its
  choice in I0. The rule of each in-flight compare is split into a bucket match that
  blocks any line and a bucket and fold match that blocks the same line, each gated by
  flags from registers. The side queue order of a new request is a refusal flag of its
  own, and the release engine's busy flag is a register.
* The probes that could still stall are counted in a register, each event a cycle late,
  instead of summed over the stages. The side queue room is chosen by the take between two
  compares. The overflow, stall and entry pressure compares are registered without the
  write taken, which chooses between them after the registers.
* The result registers follow their walk while empty, and the commit stage's flags are
  decoded at the end of the walk, so the take at C0 drives only valid flags. The copy of
  the side queue pick is loaded in every cycle.
* At C4 the slice decodes which table writes an acknowledgment, unlink or insert would make
  at C5, so only the node's liveness and emptiness are left for C5. The idle release engine
  follows C5 in every cycle, so its start no longer drives the enables of 292 flip-flops.
  The count of requests held back by the overflow list moves one cycle later.
* The SECDED correction flags an uncorrectable word by a compare of the syndrome with the
  last data position instead of an OR of every flip.

Simulation assertions compare each registered or split value with the expression that it
replaces, in every cycle of every slice test. Each was seen to fail on a wrong version: the
probe count on a first version that took off one probe when a read miss and a probe leaving
C6 met in one cycle, the others on planted changes. The new SECDED flag gives the same
outputs as the old one for every syndrome and parity at the six widths in use.

| Netlist | LUT4 | CCU2C | TRELLIS_FF | Seeds 1 to 5 (MHz) | Worst path of the slowest seed |
|---|---|---|---|---|---|
| 706b4e2 | 8,850 | 408 | 7,291 | 118.9, 115.6, 118.2, 121.5, 115.7 | take through the pressure sums |
| 5f0c16b, folds in registers | 8,877 | 408 | 7,479 | 120.2, 114.1, 123.7 (seeds 1 to 3) | write room through the commit choice into the node pop |
| 792e48c, issue check, probe count, commit flags, side queue pick | 8,609 | 428 | 7,526 | 131.4, 123.3, 110.5, 124.4, 131.6 | entry pressure through the request port's ready into its own compare |
| 3c7d94e, table write flags at C4 | 8,705 | 427 | 7,528 | 127.8, 109.6, 122.9, 122.8, 121.6 | the same |
| 5dd51a7, pressure compares registered apart | 8,747 | 430 | 7,530 | 131.7, 125.4, 124.4, 117.3, 122.9 | acknowledgment liveness through the engine start into its copy's enables |
| 36faf3e, idle engine follows C5 | 8,749 | 430 | 7,531 | 134.8, 129.6, 126.3, 137.1, 135.0 | a walk's fold through the hazard compares into the reinsertion's refusal flag |

Note that one seed says little about a step. Seeds of one netlist spread over up to 21 MHz,
and a netlist that differed from 792e48c only by a signal left for an assertion and the form
of one choice gave 132.4, 120.6, 124.6, 131.2 and 124.5 MHz. The last netlist has no hold
violation on any seed. Its slowest seed:

```
Info:   clk-to-q  0.40  0.40 Source walk_operation_TRELLIS_FF_Q_261.Q
Info:      setup  0.00  7.92 Source reinsert_refused_TRELLIS_FF_Q.DI
Info: 1.65 ns logic, 6.26 ns routing
Info: Max frequency for clock 'clk': 126.28 MHz (PASS at 120.00 MHz)
```

`make tb` passes 4 of 4 cases on 36faf3e. `make tb-latency` ends with `tb: 10 passed, 2
failed` on 36faf3e and prints the same summary lines in every case as on 706b4e2, so the
cuts change nothing at the pins. `reads_both_ports` fails on its rate as before (2.602 and
2.596 M READ_RESP against 2.7 M), and `response_converge` misses its floor by 0.1 % on both
commits:

```
[2524993262] FAIL: READ_RESP on requester link 0 at 2.697 M a second (1199 in 444.6 us), at least 2.70 M
```

The worst read or flush that hits no outstanding write is 858.8 ns, in `bucket_neighbour`,
and every case stays under 900 ns.

The issue choice at the request port and the acknowledgment check remain the deepest logic
in the netlist of 36faf3e, at eight LUT levels, and the hazard compares and the walk's key
and syndrome checks follow at seven.

## Unlink ahead of an urgent reinsertion

At the top level the slice stopped for good when a listed line with stalled reads was
acknowledged just after a node of its bucket freed. The reinsertion of that line waited on
the release engine, which holds the line, and turned urgent after 32 cycles. An urgent
reinsertion took every issue cycle of its parity, while the engine's unlink issues only in
the acknowledgments' turn, so neither moved again. The unlink now takes that turn ahead of
an urgent reinsertion.

The engine also held the records that stalled after its snapshot in the stall output queue
until its unlink had issued. Once that queue was full, probes waiting for its room took
both walk contexts, and the unlink, which needs an idle context, never issued. The hold now
ends with the examination. `make tracker-release-test` has a case for each path:

| Case of `make tracker-release-test` | f8408ff | reinsertion change only | 44061c3 |
|---|---|---|---|
| listed line with 16 stalled reads, acknowledged right after a chain line | stops, nothing taken for 5,000 cycles | passes | passes |
| 24 reads of another line stalling while the engine examines 40 | not reached | stops | passes |

```
FAIL at cycle 11293: listed line: 16 of 16 records released and the engine idle within 2000 cycles (2000 waited)
FAIL at cycle 21334: request 340 taken within 5000 cycles
(f8408ff)
FAIL at cycle 39026: examined line: 40 of 40 records released and the engine idle within 4000 cycles (4000 waited)
(reinsertion change only)
33 passed, 0 failed
(44061c3)
```

The issue choice gained one term (`reinsert_first`), and seed 1 reaches 130.9 MHz, with
the acknowledgment arithmetic still the worst path. The other slice tests, `make
stall-queue-test`, `make tb` (4 cases), `make tb-long` (14) and `make tb-resets` (14) pass
on the same RTL. The new unit cases were not run at the top level, and the Murphi
pipeline model, which has no bounded reinsertion, was not changed.

## Middle-node frees

At the top level a FLUSH stalled for good on a node that had been freed. Its walk took the
bucket count before an acknowledgment of another line freed a node between two others, and
read the links after that acknowledgment's table writes. The predecessor's link then skipped
the freed node, so the walk went one node past the new end of the chain, where the last
node's link word still named a node freed long before with the FLUSH's key. An
acknowledgment had counted only for its own line once its walk found its node, and the
release engine's unlink from its issue. Both now count for every line of their bucket
during the walk, and after it until their table writes when the node has a predecessor node
and a successor. The slice pipeline model was given three nodes and finds the old rule
(`runs/model/pipeline_record.md`).

The read decide pulse to the link endpoint now leaves from a register, because it was the
worst `core_clk` path of the eb8617b layout.

| Case | 46cced6 | 98b8893 |
|---|---|---|
| `bucket_churn none 2` (`make tb-long`) | fails: a WRITE leaves ahead of the FLUSH of its line | passes |
| `make ooc-tracker`, seeds 1 / 2 / 3 | not run | 128.6 / 129.4 / 130.8 MHz |

```
[161023261] FAIL: fabric 1: WRITE from the bridge: 161.023 us: fabric 1: WRITE left ahead of FLUSH seq 0x53e3 of its line delivered earlier on link 1 ...
10077 passed, 16 failed
(46cced6)
```

The slice's unit tests pass on 98b8893 (`make tracker-dev-test` 39,260 checks, with
30.0 M lookups a second in the mixed stream). Seeds 2 to 5 of `bucket_churn` fail on
46cced6 and seed 1 passes. The case catches a middle node freed by an acknowledgment; a
trial that changed only the acknowledgment also made it pass, so no top-level case shows
the unlink's half, which only the model checks.

## Static placer

With 4,096-word tables built from 2K×9 blocks two deep, the static placer did not converge
on most seeds: the block RAM overlap stayed at 32% for more than 15,000 iterations. Cutting
every 4,096-word table into 4K×4 slices, which costs two block RAMs, let every seed converge
in about 470 iterations. `ooc-tracker` stops a placement after 1,500 s, and such a seed then
has no report and fails the summary. The default heap placer reached only 104 to 107 MHz on
an earlier netlist that the static placer placed at up to 127 MHz.

## Size against the estimate

The slice is larger than its estimate of 6,500 LUTs and 24 block RAMs. The tables hold
4,096 entries, 4,096 line nodes, 2,048 bucket words and 4,096 free entries. With SECDED
their words are 75, 57 and 48 bits (entry, node, link), 52 bits (bucket) and 26 bits
(entry pool), about 52 block RAMs of bits before they are cut into 59 whole blocks. With 16
lines the overflow list took about half of the LUTs, in compare banks of 40-bit lines and
slot multiplexers. Since 706b4e2 it holds 8 lines, answers from distributed RAM copies and
keeps its age order in one bit a pair, and the slice takes 8,850 LUT4 (36faf3e: 8,749).

## Not checked

The slice was timed alone, with its ports unconstrained. nextpnr reports no hold violation
on any seed of 36faf3e. The paths from and to the request port's ready and the forward port
go through the neighbouring units in the full design and are timed only there. The full
design was not placed and routed with the cuts of 36faf3e, so their effect on `core_clk`,
estimated at 64 to 71 MHz after placement, is not known. Seeds 4 and 5 of 5f0c16b and seeds 2
to 5 of 44061c3 were not run. The slice's unit tests, `make tb` and `make tb-latency` ran on 36faf3e, and no other
top-level target did.
