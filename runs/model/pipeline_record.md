# Tracker slice pipeline model: run record

The model (`model/murphi/slice_pipeline.m`) checks the issue rules of the read
path cycle by cycle, before the slice's RTL follows them. Requests come from
the router's output register one at a time. A request that must wait moves
into the side queue, and acknowledgments wait in their own queue. Two walk
contexts own alternate cycles of the link read port and read the bucket and
link words in the cycle they are used, so a walk sees every table write that
has landed and none that has not. Writers pass a commit stage whose table
writes land at its end, and the release engine holds its line, takes its
snapshot of the stall output queue, releases one record every three cycles
and frees the node with an unlink of its own. The stall queue takes a record
from the stall output queue in any cycle it chooses, and the engine may be busy
elsewhere when a node wakes.

You run it with `make model-pipeline`, which calls `scripts/run_murphi.py`
with `--model slice_pipeline.m`. `PIPELINE_THREADS` sets the verifier threads
(1, the default).

## Size

| Item | Model | Design |
|---|---|---|
| Buckets, line nodes a bucket | 1, 2 (directed run 1, 3) | 2,048, 8 |
| Lines in the bucket, nodes | 2, 2 (directed run 3, 3) | 2^40, 4,096 |
| Requests from the hosts in one run | 4 (directed run 5, fixed) | unbounded |
| Side queue | 2 | 4 |
| Commit stage, cycles to the table writes | 2 | C0 to C7 |
| Corrected link words in a run | 1 (directed run 5) | any |
| Reuse delay of a freed node, cycles | 8 (directed run 20) | 64 |
| Release engine, cycles a record | 3 | about 3 |
| Writes to other buckets | hold a context for 6 words | up to 8 words and corrections |

The reuse delay is scaled to the longest read walk of each size: two words
and one correction in 8 cycles, and three words and five corrections in 20.
In the design the longest read walk is 34 cycles against 64.

## Checks

| Check | Where |
|---|---|
| The requests of a line leave in arrival order, a write never ahead of an older read or write of its line | as each request leaves |
| A read leaves only after every older write of its line is acknowledged, and before every younger write of its line leaves | as each read leaves, forwarded or released |
| A read or write stalls only on the node of its own line | at the stall |
| A walk evaluates no more words than its bucket holds | every link word read |
| A read that may issue finds a walk context within 8 cycles | every cycle it waits |
| The bucket count equals its chain, every node in use is in the chain, and a line has one node | invariants |
| A node is unlinked only with no live write and no stalled request | at the unlink |
| The slice moves within 32 cycles while the hosts and the fabric wait on it | every cycle |

## Runs

Figures from rumur v2025.02.02, one verifier thread, on a machine shared with
other jobs (`make -j2 model` on the tree of 46ee53f, whose pipeline model is
that of bd6c2c8).

| Run | Size | States | Rules fired | Seconds |
|---|---|---|---|---|
| slice_pipeline | 2 lines, 4 requests, any order | 1,175,260 | 1,789,317 | 16 |
| slice_pipeline_directed | 3 lines, 5 requests fixed, timing free | 3,078,933 | 5,323,973 | 67 |

Each rule below is turned off in a copy, and the search must report it.

| Planted fault | Rule turned off | States | Seconds | Reported as |
|---|---|---|---|---|
| read_ignores_own_line | a read waits for an older writer of its line | 201 | 0 | request left ahead of an older write of its line |
| write_passes_own_read | a write waits for a read of its line in a walk | 78,990 | 1 | write left ahead of an older read of its line |
| writers_out_of_order | writers of a bucket wait for older writers | 1,425 | 0 | a line has one node at most |
| two_writer_contexts | one context for operations other than reads | 173,860 | 2 | read waited for a walk context longer than a read walk |
| side_queue_not_joined | a later request of the line joins the side queue | 2,378 | 0 | request left ahead of an older write of its line |
| head_before_link | an insert writes its link word no later than the bucket word | 4,219 | 0 | request stalled on a node of another line |
| node_reused_at_once | the reuse delay (directed run) | 1,096,634 | 20 | walk longer than its bucket |
| engine_without_snapshot | the engine waits for the records before its snapshot | 274,371 | 3 | node unlinked with a live write or a stalled request |
| engine_line_not_held | requests of the examined line wait in the side queue | 462,083 | 5 | node unlinked with a live write or a stalled request |
| engine_ignores_commit_stage | the engine waits for the commit stage | 451,940 | 5 | node unlinked with a live write or a stalled request |
| engine_unlinks_in_place | the engine frees the node with its own unlink operation | 786,497 | 10 | bucket count matches its chain |

The reuse delay is found only in the directed run. With two lines a reused
node is linked at the head and points to the rest of the chain, so a read that
meets it still finds its own line's node in no more words. With three lines in
a bucket of three, a read that holds a pointer to node X while it waits on
corrected words meets X again after X was unlinked and reused at the head of
the bucket, walks the chain from the head a second time and evaluates more
words than the bucket holds. In the design such a read walks past the bucket's
bound of 8 words.

## What the check found

**A write overtook an older read of its line.** The rules as first written let
a write wait only for older writers of its bucket. The read of B issued, the
write of B issued one cycle later in the non-read context, and the read's walk
evaluated a corrected word, so the write reached its forward decision first.
The crossing writer holds a write only for reads decided before it, so the
write could be performed first and the read would return its data. In the model
the commit stage is two cycles and one correction is enough. In the design the
commit stage adds five cycles to the write's path, so the read needs three
corrected words. A write now waits in the side queue while a read or flush of
its line is in a walk context (design review row 62,
`tests/cases/murphi_write_passes_own_read.txt`).

**The release engine started under a commit.** The engine started once no older
operation of its line was in a walk context. R was stalled behind W1, and W2
waited in the side queue for R's walk. W1's acknowledgment woke the line, W2
issued in the cycle before the engine took the line, and the engine started as
soon as W2 had left its walk context. The snapshot came before W2's stall
record, so the engine released R, found the list empty and unlinked the node
while W2's record was on its way (design review row 63,
`tests/cases/murphi_engine_ignores_commit_stage.txt`). The engine now waits for
the commit stage as well. The trace needed no other line, because the engine
takes a woken line one cycle after the acknowledgment's commit.

## Decisions

- A read decides at the end of its walk, forwarding or stalling in that cycle.
  A write decides at the end of the commit stage.
- A new request takes the issue slot ahead of the side queue, and the engine's
  unlink and acknowledgments take it ahead of both. A request that may issue
  but finds no free context stays in the router's output register.
- A freed node is reused by the most recently freed node that has waited out
  the delay, the worst order for a walk that still holds it.
- An acknowledgment completes every write of its line that had left when the
  fabric sent it, and a line has one acknowledgment in flight.

## Left out

The entry table, the entry pool and its quarantine, generations and reclaim
(the earlier version of this model, which followed the slice's RTL before the
read path, checked the pool order and the delete step's stall output queue, and
the traces it found are kept in `tests/cases/murphi_pipeline_*.txt`). Also left
out are the tables of other buckets, the full bucket and overflow list, flushes,
core resets and epochs, the read and write forward queues and the crossings (the
ordering model covers them), counters and SECDED itself beyond the extra cycles
of a corrected word. The side queue has two entries instead of four, and a
full side queue is reached only with the requests the model sends. With four
requests, other lines stalling in every cycle while the engine waits for its
snapshot is not reached.
