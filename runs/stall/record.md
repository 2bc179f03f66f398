# Stall queue and release: run record

Each fabric port now has a stall queue (`rtl/core/stall_queue.sv`) behind its tracker
slice, and the slice releases stalled requests when an acknowledgment deletes the writes
they wait for. Before this, the stall port's ready was tied low, a colliding request held
its slice, and every colliding scenario of `make tb-long` stopped on the testbench's
no-progress watchdog.

## Design

The stall queue holds 128 records, each with a 16-word payload slot. The records of one
node form a circular list in arrival order. The tail of every node's list is kept in a
4,096-word memory with a valid bit, which a sweep clears after reset, and the head is the
tail's successor. Overflow lines have real node indices, so they use the same memory and
need no registers of their own. A stalled write's payload is copied out of its classifier
slot in cycles when the port transmitter does not read the classifier buffers, then the
classifier slot is freed and the record appended. A read or flush record is freed when it
is released, a write record when the port transmitter has read its payload.

| Memory | Organization | DP16KD |
|---|---|---|
| Payloads | 2,048 x 32 | 4 |
| Records (kind, requester, seq, line, tag) | 128 x 86 | 3 |
| Tails with valid bit | 4,096 x 8 | 2 |
| Successor links | 128 x 7, LUT RAM | 0 |

Alone, the stall queue synthesizes to 849 LUT4, 32 LUT RAM blocks (TRELLIS_DPR16X4), 237
flip-flops and 9 DP16KD (yosys `synth_ecp5 -nowidelut`), against the requirements'
estimate of 3,000 LUTs and 8 block RAMs. The first version kept the successor links in
flip-flops with two write ports and took 3,436 LUT4 and 1,125 flip-flops. An append now
writes the two links in consecutive cycles, so the links have one write port and map to
LUT RAM.

The release is done by an engine in the slice. An acknowledgment that reaches C5 with its
entry live and its node stalled deletes as before and hands its node word and walk result
to the engine. The engine holds the bucket, stops C0 and waits until the stall output
queue and the stall queue's intake are empty, so every record of the line is in its list.
It then steps through the list head, one step about every three cycles, each step entering C5
with the engine's node word. A write is listed under the node and forwarded with class 2,
a read or flush is forwarded with class 1 only while the line has no live write, and the
examination ends at the first read or flush that must wait or when the list is empty.
When the list empties, `stalled` is cleared, and the node is freed if it has no live
write. `runs/tracker/pipeline.md` (Release of stalled requests) has the details.

## Decisions

- The examination is not one pipeline step but a sequence of steps while the line's bucket
  is held and the commit stage takes nothing. Later probes of the line see the result of
  the whole examination, as the specification asks, and a request of the line that
  arrives meanwhile waits at issue instead of being appended behind the list. The
  outcome is the same.
- Design review row 21 is met by waiting until the stall output queue holds no record,
  the alternative that the pipeline model's record allows, rather than by a bypass.
- Only one acknowledgment is between C1 and C5 at a time, so one engine is enough. The
  acknowledgment check already spaces acknowledgments by about ten cycles.
- Released requests enter the slice's write forward queue, so a released read can wait
  behind writes of other lines. It never waits behind a write of its own line, because
  such a write would still be outstanding.
- The slice takes a request only while the stall queue has more free records than the
  stall output queue holds plus the probes in flight plus three, so the stall queue never
  refuses a stall record and the engine's wait always ends. The specification stops the
  slice only at a full queue.
- The tail of each list is kept by the stall queue, not in the slice's node word as the
  specification describes, so the node word needs no change and reads of one line that
  overlap in the commit stage need no bypass.

## Tests

| Run | Result |
|---|---|
| `make lint lint-tracker` | pass |
| `make tracker-dev-test` (with a stand-in stall queue in the testbench, a new directed release test, and 68 stalls and 68 releases in the random test) | 42,950 checks pass |
| `make tracker-pool-test tracker-full-test` | pass |
| `make core-dev-test` (port transmitter test with released writes read from the stall queue) | 7 of 7 pass |
| `make stall-queue-test` (new, `tests/tracker_dev/tb_stall_queue.sv`) | 40 checks pass |
| `make tb` | 4 of 4 pass |
| `make synth` (whole design with both stall queues) | 40,224 LUT4, 2,599 CCU2C, 34,000 flip-flops, 183 of 208 DP16KD |

The stall queue test was shown to fail on a copy of the stall queue whose pop linked the
tail to the popped record instead of its successor (3 checks fail, exit status 1). The
directed release test of `tracker-dev-test` ends with the case of design review row 21: a
read's stall record is held in the stall output queue while the acknowledgment of the
line's last write arrives. On a copy of the slice whose release engine does not wait for
the stall output queue, it fails 3 checks (the read is never released). The test then
gives the stand-in stall queue 12 places: 10 reads stall, the slice takes no further
request of any line, and it resumes once the acknowledgment releases the reads.

`make tb-long` ends with `tb: 7 passed, 2 failed`:

| Case | Result |
|---|---|
| short none 11 | pass |
| stall none 12 | pass |
| short errors 13 | pass |
| reset none 14 | fails, no progress after the core reset |
| short retrain 15 | pass |
| short transmit 16 | pass |
| short core 17 | fails, no progress after the core reset |
| overflow none 18 | pass |
| long none 19 | pass (failed once on a counter, see below) |

The two core-reset cases fail the way `no_collide core 5` and `no_collide core 17` fail,
which have no colliding lines. A testbench built from the same tree without the stall
queue fails those two no_collide cases at the same times (327.123 us and 323.123 us) with
the same credit totals at the hosts, for example on host 0 of seed 17:

```
mismatch: 323.123 us: at the end: host 0: phase run, 0 reads outstanding, credits 0/8 0/8 8/8 1/1 2/1 0/2047 0/2047 9/8 16/16
```

With a temporary check in the slice, no slice held a waiting request for 20,000 cycles in
either failing run. A second temporary print in `reset none 14` showed, every 20 us from
160 us to the end, both stall queues with 128 free records, both release engines idle, no
entry in use and no request offered to either slice. The bridge core is idle and the hosts
hold no credit to send with, so these failures belong to the known credit fault after a
core reset, not to the stall queue.

The first run of `long none 19` ended with 0 model mismatches and one failed check: the
lookup counter of slice 1 read 3,402 against 3,403. The counter added at most one a
cycle, and a read miss leaving its walk can meet a read with a node at C1 in the same
cycle, which only colliding traffic brings. It now adds both, and the case passes.

Further seeds with the final netlist all pass: stall none 21 to 24, stall errors 25,
stall retrain 26, short none 31 to 33, short errors 34 and overflow none 41 and 42.

## Timing

`make ooc-tracker` (five seeds, 120 MHz target) on the slice with the release engine:

| Version | Fmax (MHz), seeds 1 to 5 | Worst path |
|---|---|---|
| Before the stall queue | 133.5, 132.2, 130.4, 134.6, 134.0 | walk finish of context 1 into its result register |
| First release engine | 125.0, 119.6, 124.7, 126.4, 122.4 | release decision at C5 (live count adder and zero compare) into the node free flag |
| Release engine with a registered empty flag and acknowledgment count | 126.9, 122.5, 129.1, 122.8, 138.6 | acknowledgment distance into the bucket write flag, issue hazard flags |

The slice meets 120 MHz on all five seeds again (`ooc-tracker` reports 0 problems), with
8,625 LUT4 (8,160 before) and 59 DP16KD (unchanged). `runs/tracker/record.md` (Release engine) gives the paths.

## Open

- The whole design with the stall queue was placed and routed later
  (`runs/pnr/record.md`, fifth to seventh runs). Its free-record search and
  its head read each limited `core_clk` once and were registered.
- The counters of requests stalled, requests released and cycles stopped with the stall
  queue full, and the stall queue full bits of CORE_STATUS, are not built.
- The stall queue takes 9 block RAMs against the estimate's 8, because its 86-bit
  records need three 36-bit wide blocks. Reading a record as two halves would save one.
- `resend` is never set, because retention is not built, so the release path has not run
  with a resend waiting.
- An examination stops the commit stage for about three cycles a released request, plus
  the wait for the stall output queue to drain, which is not measured against the rates
  of the specification.
