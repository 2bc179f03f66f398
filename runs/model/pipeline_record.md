# Tracker slice pipeline model: run record

The model (`model/murphi/slice_pipeline.m`) follows the tracker slice RTL cycle
by cycle: bucket read and issue check (I0, I1), two walk contexts on
alternating cycles (EVAL and CHECK, two cycles a chain step), commit C0 to C8
with the node read at C1, the decision at C5, the store registers at C6 and the
table writes landing at the end of C7, the acknowledgment check ahead of the
pipeline, the reclaim walk of detached entries, the entry pool (a first-in, first-out
queue of free entries in its own block RAM, feeding a ready queue), the node
pool, the
overflow list with its reinsertion, and the slice's forward, stall, segment and
free queues. Every table word is read in the cycle the RTL reads it, so a read
in the cycle of a write sees the old word. The stall queue, which the slice
does not build, is modelled as the specification states it.

## Size

| Item | Model | Design |
|---|---|---|
| Buckets, line nodes a bucket | 1, 2 | 2,048, 8 |
| Lines (all in the one bucket) | 3 | 2^40 |
| Overflow list | 1 | 16 |
| Entries, nodes | 3, 3 | 4,096, 4,096 |
| Generation, ordinal | 1 bit, 3 bits | 8 bits, 12 bits |
| Entry ready queue | 1 | 4 |
| Forward, stall, segment, node free queues | 2, 3, 2, 2 | 16, 16, 16, 8 |
| Stall queue places | 3 | 128 |
| Requests from the hosts in one run | 4 (reads and writes, any line) | unbounded |

The fabric performs each forwarded request as it leaves the slice, returns one
acknowledgment per write in any order, and holds any acknowledgment as long as
it likes. The stall queue takes a request from the slice in any cycle it
chooses.

## Checks

| Check | Where |
|---|---|
| A read is forwarded (new or released) only when no earlier write of its line is outstanding or stalled | at the forward decision and again as it leaves |
| Requests of one line leave in arrival order | as each request leaves |
| An acknowledgment deletes only an outstanding write, detaches exactly its entry and the older outstanding entries of its line, and is dropped only when stale | at the C5 delete and at each drop |
| A node is allocated only when free and is never in two places; an entry is owned by one write | at allocation, and invariants |
| An entry is freed only once detached, and every freed write is reported once | reclaim |
| The free pool hands out entries first in, first out, and a new tag is carried by no acknowledgment in flight | every allocation |
| Every line ends with its last write, no entry, node or stall place is lost, every write reported | at quiescence |
| Deadlock: the slice must move within 64 cycles whenever the hosts and the fabric wait on it | every cycle |

## Run

```
make model-pipeline
```

| Configuration | States | Rules fired | Verifier time | Result |
|---|---|---|---|---|
| as committed | 24,844,873 | 32,185,975 | 120 s (176 s under load) | no error |
| pool read from its tail like a stack (`FIFO_POOL: false`, planted, one thread) | 226 | not recorded | 0 s | free pool hands out an entry ahead of one freed earlier |
| entry pool of the earlier RTL (free list used as a stack behind the ready queue) | 602,179 | 731,967 | 4 s | free pool hands out an entry ahead of one freed earlier |
| same-line bypass off (planted) | 19,697 | 22,704 | 0 s | deadlock: the slice holds requests and nothing moves |
| issue hazard check off (planted) | 1,185 | 1,346 | 0 s | read forwarded while an earlier write of its line is outstanding or queued |
| generation not advanced at allocation (planted) | 24,560,910 | 31,671,810 | 194 s | no error, see below |

Copies with one extra assertion each showed that the run reaches an overflow
add, a reinsertion, a stale acknowledgment caught at C5 after passing the
early check, a released write, and quiescence. A log with one extra line
(`Segmentation fault`) fails the log check of `make model-pipeline`, and a run
past the time limit fails through `timeout`.

The verifier runs on every hardware thread (15 here) and needs about 8.4 GB.
rumur generation and gcc -O2 -mcx16 take about 50 s more. `make
model-pipeline-planted` repeats the bypass run and passes only if the verifier
fails with one error.

## What the check found

The slice's entry pool was not first in, first out. A freed entry went to the
ready queue when it had room and otherwise onto the head of the free list, so
an entry freed while the ready queue was full was handed out before entries
freed earlier. The specification's listed limits require a first-in, first-out pool,
because the 8-bit generation is safe only if an entry is reused about once
every 4,096 writes. With the RTL's two-place ready queue and two writes
outstanding, the pool cycles among four entries, and an acknowledgment that is
late by about 1,000 writes (about 0.3 ms at 3 M writes a second) matches a live
write and deletes it. The counterexample is
`tests/cases/murphi_pipeline_entry_pool_order.txt`. The RTL now appends every
freed entry to a queue of free entries in its own block RAM and refills the
ready queue only from its head, and the model follows it. With several
threads the planted stack pool is reported twice, so `make
model-pipeline-planted PIPELINE_PLANT=FIFO_POOL` fails its one-error check;
the run above used one thread.

The examination of a line at the delete step must include the stall records
still in the slice's stall output queue. The slice pushes a stalled request
into a 16-place queue towards the stall queue, and the stall queue can hold it
off while it copies a write payload (16 cycles a write). An acknowledgment of
the line can reach its delete step meanwhile, because the issue check keeps
operations on a bucket apart only until the table writes. If the step examines
only the stall queue's list, it finds it empty, clears the stalled flag and
frees the node, and the read that was on its way is never released. The model
examines the line's list followed by its records in the stall output queue in
order (the same-line bypass), and the counterexample without it is
`tests/cases/murphi_pipeline_release_bypass.txt`. Waiting at the delete step
until the stall output queue holds no record of the node would serve as well.

With the generation not advanced at allocation, no error is found at this
size: reusing an entry that a stale acknowledgment still names needs five
writes with the committed pool, and the run stops at four requests. The
generation check is shown instead by the pool order check above.

## Decisions

- The delete, the examination and the release are one step at C5 of the
  acknowledgment: the released writes are added to the node (ordinal, older
  link and listed flag of their entries rewritten), released reads and writes
  enter the forward queues at C6, and the node is freed in that step when no
  outstanding write and no stalled request is left. The RTL has no examine or
  release port yet, and it gives a stalled write an ordinal at the time it
  stalls and leaves it unlisted, so that ordinal must be rewritten at release.
- Released requests enter the slice's forward queues in list order, more than
  one in a cycle. The stall queue's own release timing is not modelled.
- A freed node keeps its word with the next ordinal as its head, and the next
  line to use it continues from that ordinal, as the RTL does, so a stale
  acknowledgment never falls inside the live range of a reused node.
- Deadlock is checked with a counter of cycles without progress while the
  hosts and fabric have nothing left to do, because a liveness property over
  24 M states did not finish in the time limit.

## Left out

SECDED and error injection, buckets other than the shared one, the node free
list threaded through the link table (freed nodes reach the ready queue through
the free queue in order), resends and the resend-waiting flag, core resets and
epochs, flushes (ordered as reads), back-pressure on the forward and done
outputs, counters and the clearing sweep after reset. With four requests the
full bucket, the overflow list and reinsertion are reached only with the third
line of the bucket while two others hold nodes, and no ordinal or generation
wraps in the committed configuration.
