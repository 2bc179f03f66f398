# Tracker slice pipeline model: run record

The model (`model/murphi/slice_pipeline.m`) checks the issue rules of the read
path cycle by cycle, before the slice's RTL follows them. Requests come from
the router's output register one at a time. A request that must wait moves
into the side queue, and acknowledgments wait in their own queue. As in the
slice, a bucket or link word names a node together with that node's line. A
walk takes the bucket word and its count when it issues, and then evaluates
one word in each cycle of its context, reading the link word of the node that
the word names in that cycle. Two walk contexts own alternate cycles of the
link read port. A walk ends after the count that it took at issue, so it can
combine an old count with link words written since, and a freed node keeps
its link word until it is reused. Writers pass a commit stage whose table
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
| Buckets, line nodes a bucket | 1, 2 (directed runs 1, 3) | 2,048, 8 |
| Lines in the bucket, nodes | 2, 2 (directed runs 3 or 4, 3) | 2^40, 4,096 |
| Requests from the hosts in one run | 4 (directed runs 5 or 6, fixed) | unbounded |
| Side queue | 2 | 4 |
| Commit stage, cycles to the table writes | 2 | C0 to C7 |
| Corrected link words in a run | 1 (directed runs 1 and 3: 5) | any |
| Reuse delay of a freed node, cycles | 8 (directed runs 1 and 3: 20) | 64 |
| Release engine, cycles a record | 3 | about 3 |
| Writes to other buckets | hold a context for 6 words | up to 8 words and corrections |

The reuse delay is scaled to the longest read walk of each size: up to three
words and one correction in 8 cycles, and three words and five corrections in
20.
In the design the longest read walk is 34 cycles against 64.

## Checks

| Check | Where |
|---|---|
| The requests of a line leave in arrival order, a write never ahead of an older read or write of its line | as each request leaves |
| A read leaves only after every older write of its line is acknowledged, and before every younger write of its line leaves | as each read leaves, forwarded or released |
| A read or write stalls only on a node of its own line that is not free | at the stall |
| A read that may issue finds a walk context within 8 cycles | every cycle it waits |
| The first count words of the chain name nodes in use with their lines, every node in use is among them, and a line has one node | invariants |
| A node is unlinked only with no live write and no stalled request | at the unlink |
| The slice moves within 32 cycles while the hosts and the fabric wait on it | every cycle |

## Runs

Figures from rumur v2025.02.02, one verifier thread, on a machine shared with
other jobs (`make model` with the model and run script of 2d93c69, 31 minutes
for both model files, of which the slice pipeline model's runs and planted
faults take about 3 minutes).

| Run | Size | States | Rules fired | Seconds |
|---|---|---|---|---|
| slice_pipeline | 2 lines, 4 requests, any order | 1,126,305 | 1,650,969 | 18 |
| slice_pipeline_directed | 3 lines, 5 requests fixed, timing free | 1,761,522 | 3,055,998 | 46 |
| slice_pipeline_middle | 4 lines, 6 requests fixed, timing free | 241,585 | 455,125 | 6 |
| slice_pipeline_reuse | 4 lines, 5 requests fixed, timing free | 884,329 | 1,436,486 | 24 |

Each rule below is turned off in a copy, and the search must report it.

| Planted fault | Rule turned off | States | Seconds | Reported as |
|---|---|---|---|---|
| read_ignores_own_line | a read waits for an older writer of its line | 201 | 0 | request left ahead of an older write of its line |
| write_passes_own_read | a write waits for a read of its line in a walk | 189,736 | 3 | write left ahead of an older read of its line |
| writers_out_of_order | writers of a bucket wait for older writers | 1,422 | 0 | a line has one node at most |
| two_writer_contexts | one context for operations other than reads | 162,752 | 2 | read waited for a walk context longer than a read walk |
| side_queue_not_joined | a later request of the line joins the side queue | 2,372 | 0 | request left ahead of an older write of its line |
| head_before_link | an insert writes its link word no later than the bucket word | 53,384 | 1 | read left while an older write of its line is outstanding |
| middle_free_known | a free of a node between two others holds the bucket until its table writes, and the unlink holds it during its walk (second directed run) | 71,052 | 2 | request stalled on a node of another line |
| middle_ack_known | the same for an acknowledgment only | 71,052 | 2 | request stalled on a node of another line |
| middle_unlink_known_in_walk | the unlink holds the bucket during its walk | 224,975 | 6 | request stalled on a node of another line |
| ack_passes_older_read | a writer whose line is not known waits for every read in a walk (second directed run) | 65,789 | 2 | request stalled on a freed node |
| node_reused_early | the reuse delay of 20, here 6 (third directed run) | 62,306 | 1 | read left while an older write of its line is outstanding |
| engine_without_snapshot | the engine waits for the records before its snapshot | 259,836 | 3 | node unlinked with a live write or a stalled request |
| engine_line_not_held | requests of the examined line wait in the side queue | 445,063 | 6 | node unlinked with a live write or a stalled request |
| engine_ignores_commit_stage | the engine waits for the commit stage | 435,252 | 6 | node unlinked with a live write or a stalled request |
| engine_unlinks_in_place | the engine frees the node with its own unlink operation | 436,185 | 6 | bucket count matches its chain |

The reuse delay is found only in the third directed run. A walk ends after
the count that it took at issue, so a reused node no longer lengthens it, and a
head node reused at once, being the most recently freed, gets its old successor
back in its link word. The delay matters when a read holds the bucket word
that names a head node, the node is freed, another line is inserted, and the
node is then reused for a fourth line. Its link word then names the other
line's node, and the read, slowed by corrected words, ends its walk before it
reaches its own line's node and leaves while that line's write is outstanding.

The rule for a node between two others is planted whole and in two parts on
the second directed run, an acknowledgment known once its walk has found the
node and an unlink known during its walk. Each is found, so each part of the
rule is needed. A writer whose line is not known at
issue waits for every read in a walk context. Without that wait an
acknowledgment frees the node of a read's own line under the read's walk, and
the read stalls on the freed node (ack_passes_older_read).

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

**A node between two others freed under a walk.** An acknowledgment, or the
engine's unlink, that frees a node between two others rewrites its predecessor's
link word and the bucket count at its table writes. With the rule as it was
(`MIDDLE_FREE_HOLDS_BUCKET` off), the second directed run finds a read stalled
on a node of another line. Line 2's node is inserted with a link word that names
line 3's node, and line 3's node is freed. Line 1 is inserted, and the freed
node is reused for line 0, so the chain holds lines 0, 1 and 2 and its last link
word still names line 0's node with line 3. The acknowledgment of line 1 finds
its node between two others and counts on its own line only. A read of line 3
issues while the acknowledgment is in the commit stage, takes the count of 3,
reads line 0's link word after it was rewritten to name line 2's node, and
matches line 3 in the stale last word. It stalls on the node of line 0 and would
never leave (`middle_free_known_trace.txt`). Such an acknowledgment or unlink
now counts on every line of its bucket until its table writes, and the unlink
does so during its walk as well.

## Decisions

- A read decides at the end of its walk, forwarding or stalling in that cycle.
  A write decides at the end of the commit stage.
- A new request takes the issue slot ahead of the side queue, and the engine's
  unlink and acknowledgments take it ahead of both. A request that may issue
  but finds no free context stays in the router's output register.
- A freed node is reused by the most recently freed node that has waited out
  the delay.
- A writer whose line is not known at issue, an acknowledgment or the
  engine's unlink, waits for every read in a walk context, as the slice's
  hazard compare makes it wait for every older read or flush of its bucket.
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
of a corrected word. An acknowledgment here does not wait while the engine
examines another line of its bucket, which only adds orders. A directed script
with a fourth line holds that line's write until the node it will reuse is
freed, because the bucket would otherwise be full. The side queue has two
entries instead of four, and a full side queue is reached only with the requests
the model sends. With four requests, other lines stalling in every cycle while
the engine waits for its snapshot is not reached.
