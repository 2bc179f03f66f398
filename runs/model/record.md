# Murphi model runs

Two Murphi models check the ordering protocol before the tracker, stall
queue, retention and frontier RTL is written. The ordering model
(`model/murphi/ordering.m`) works at the level of messages: hosts, the slice's
table and stall queue, the retention unit's timeout and resend, the frontier,
the read and write crossings of the port, the fabric link and a memory node,
with acknowledgments returned in any order. The pipeline model
(`model/murphi/pipeline.m`) works cycle by cycle on the tracker slice: bucket,
node and entry tables, the walk, the commit stage, the stall queue unit, the
overflow list and lazy reclaim. Its header comment fixes the pipeline that the
RTL and the specification follow. `mk/model_pipeline.mk` adds a third model,
`model/murphi/slice_pipeline.m`, which checks the slice's issue rules of the
read path cycle by cycle (`pipeline_record.md`).

You run all three with `make model`, the ordering model alone with
`make model-ordering` and the slice pipeline model alone with
`make model-pipeline`. `MURPHI_THREADS` and `PIPELINE_THREADS` set the
verifier threads (1, the default, and 0 for every hardware thread). Every run
must finish within 300 s on one thread. All of them run `scripts/run_murphi.py`, which for each
run writes a copy of the model at its size, translates it with rumur, compiles
the verifier with `gcc -std=gnu11 -O2 -mcx16` and runs it with a limit of 300 s.
A run fails on any error, a cover that is not hit, a crash, a time-out, a missing
tool or checker output that does not parse. The copies, C sources, XML outputs
and traces are kept in `$(BUILD)/murphi`. The models are not part of CI.

## Results

The figures are from rumur v2025.02.02 with 15 threads on a machine shared with
place-and-route jobs (load average 18 to 32), so the times vary by a factor of
about two between runs. The ordering rows are from the first resend rule. The
runs of the present rule are in *Resend rule* below, and the runs of the
present sizes, on one thread, in *Both crossings of a port* at the end.

| Run | Size | State bits | States | Rules fired | Seconds |
|---|---|---|---|---|---|
| ordering | 6 requests, no core reset | 526 | 4,987,282 | 28,491,369 | 115 |
| ordering_reset | 5 requests, 1 core reset | 527 | 6,558,938 | 38,443,005 | 166 |
| ordering_liveness | 4 requests, 1 core reset, liveness | 527 | 841,721 | 4,379,241 | 116 |
| pipeline_chain | 2 lines, 1 bucket of 2 nodes, 3 nodes, 5 requests | 460 | 5,067,823 | 18,353,101 | 81 |
| pipeline_full_bucket | 2 lines, 1 bucket of 1 node, 3 nodes, 5 requests | 460 | 2,337,973 | 7,953,868 | 34 |
| pipeline_two_buckets | 3 lines, 2 buckets of 2 nodes, 3 nodes, 4 requests | 476 | 2,894,003 | 8,694,263 | 38 |
| pipeline_liveness_chain | as pipeline_chain, 4 requests, liveness | 460 | 724,532 | 2,202,816 | 67 |
| pipeline_liveness_full_bucket | as pipeline_full_bucket, 4 requests, liveness | 460 | 450,565 | 1,324,311 | 39 |

Every run ends with no error found and every cover hit, and the state counts
repeat from run to run. A whole `make model` took 21 minutes of wall time on the
loaded machine, about half of it generating and compiling the 22 verifiers.

Each run is a complete search. A deadlock is a state with no rule to fire that
is not quiescent (rumur `--deadlock-detection stuck`), and an idle rule makes
quiescent states legal ends. Every other rule spends something bounded, so
every path ends and the deadlock check shows that every request completes on
every path. The liveness runs check the same in rumur's own form (a quiescent
state is reachable from every state) at a smaller size. Note that the checker
skips its liveness check after any cover that was not hit, so the runner drops
the covers that a size cannot reach before it runs.

## Planted bugs

`make model` then plants each bug below in a copy and requires the search to
report it. Every one is found, each in under 10 s on 15 threads and 20 s on
3. The rows of the ordering model are those of the present resend rule, with
release_before_resend left out because the rule it broke (a waiting resend
keeps its line busy) is gone.

| Run | Bug planted | Reported as |
|---|---|---|
| old_rule6 | released writes in the released-request queue, as rule 6 first had them | older write performed after a newer one |
| resend_any_write | the timeout and the crossing ignore the supersede | older write performed after a newer one |
| resend_superseded | the crossing admits a resend without the supersede check | older write performed after a newer one |
| resend_after_acknowledgment | the retention unit keeps a detached entry live until it is freed | older write performed after a newer one |
| fence_one_early | a fence compared against the frontier plus one | fence completed before an earlier write was acknowledged |
| generation_unchecked | the delete ignores generations | every line ends with its last write |
| epoch_unchecked | the delete ignores epochs | every line ends with its last write |
| frontier_set_race | the host writes right after sending FRONTIER_SET | write dropped: frontier not set |
| no_same_line_bypass | no same-line bypass | read forwarded before an earlier write was acknowledged |
| bucket_read_before_commit | the bucket read misses the commit of the same cycle | read forwarded before an earlier write was acknowledged |
| unlink_unchecked | the unlink does not check the link ahead at commit | a node is linked once in its line's bucket or free once |
| detached_entry_acknowledged | the delete takes a detached entry for a live one | acknowledgment completed an already completed write |
| unlink_never_commits | the unlink walks again for ever | liveness property "every request completes" violated |
| release_without_wake | a release leaves its line without a wake | deadlock |
| empty_node_kept | an emptied node is never marked for its unlink | deadlock |

The search runs on 15 threads, so a planted bug can be reported with a
different trace in another run. The shortest traces seen are kept, the old rule
6 counterexample in `old_rule6_trace.txt` and the FRONTIER_SET race in
`frontier_set_race_trace.txt`. In the first, W1 is performed and times out,
W2 arrives while the resend waits to cross and stalls, the resend's crossing
releases W2 into the second queue, W2 leaves ahead of the resend, and the
resend then writes W1's data over W2's. With every write in the third queue in
crossing order, W2 stays behind the resend.

## What the models leave out

The ordering model has two requesters on one requester link, one fabric port,
two lines, three entries, a window of two writes in a sequence space of eight,
three generations, one core reset, one lost write or acknowledgment and one
resend of each write, and at most six reads, writes and fences in a run. It
leaves out flushes (ordered as reads), the full bucket and the overflow list
(the pipeline model covers them), lazy reclaim except in ordering_lazy_free,
the resend scan (a timeout may come at any step), the port receive queue and the
classifier (in order, so a read or write reaches the slice as it is sent), the
transmit crossing (a FIFO in slice order sorted in order adds only delay),
fabric credits (under absolute priority they delay and never reorder) and
link and memory-node delay (both in order, so a frame is performed as it
leaves). The fence receive queue is kept, because FRONTIER_SET and FENCE travel
apart from the writes.

The pipeline model has at most five reads and writes in a run (four with two
buckets), one read or flush in the slice at a time, one overflow place, three
generations and one duplicate acknowledgment. It leaves out resends, epochs,
the frontier and the transmit queues (the ordering model covers them), flushes
and SECDED. It reads node and entry words at commit, so it assumes that the
words an operation uses there include every earlier commit. A second write to
a line on the overflow list is not reached, because one overflow place is full
as soon as it is taken.

Both models assume that a new tag never equals a tag still in flight. The
hardware gets this from 256 generations, the models from an assumption with
three.

## What the check found

**A write overtakes its requester's FRONTIER_SET.** After a core reset the host
sends FRONTIER_SET and then its writes. FRONTIER_SET travels in the fence
receive queue and the writes in the port queue, so the classifier can take a
write first, and it is dropped as a write from a requester without a frontier.
The host has already retired it. Fix: the host sends a requester's writes only
after the fence queue has returned the credit of its FRONTIER_SET (pool 2), and
the frontier is set in the cycle the classifier takes that frame. The ordering
model runs with this rule.

**The transaction model released a write ahead of a queued resend.**
`murphi_release_before_resend.txt` failed on the C++ bridge model: after W1's
acknowledgment it forwarded the stalled W3 while the resend of W2 still waited
to cross. The ordering model shows the consequence (W2's resend is performed
after W3). A line stays busy, and its queue is not examined, until the resend
has crossed, and the crossing wakes the line. The transaction model was fixed
that way, and all 15 Murphi step traces in `tests/cases/` now replay on it.

**A bucket read must see the commit of its own cycle.** An insert that gives a
line its node commits in the cycle a probe of that line enters. The probe is
then behind every stage the same-line bypass reaches, so its bucket read must
return the word the commit writes (write-first, or a bypass at the read port).
A head that an operation already holds needs no update from later commits,
because a freed node keeps its word until a commit reuses it. The model
updates no held head and passes.

**The window must be under half the sequence space.** With a window of two in
a space of four, the frontier could pass a fence still in the fence queue by
half the space, and the fence never completed (found by the liveness check).
The bridge's 1,024 in 65,536 meets this.

**The overflow list has two readings.** The rules do not say whether a
write put on the overflow list is forwarded. Holding it until a bucket place
frees lets it wait for ever behind eight busy lines. The model forwards it at
once and keeps its line on a node outside the bucket, as the transaction model
does.

## Choices made in the models

These are the choices the ordering rules left open. The models check each at
their sizes, and the widths and counts given for the bridge follow from its
table sizes.

- A core reset clears the tables, stall queue, frontiers, receive queues and
  credit totals, restarts the generations at 0 and advances the epoch. Frames
  already in the transmit crossing and queues are sent, their
  acknowledgments are stale and their read responses are dropped by the host.
  Until the next write of a line arrives, a read of a line that had a write in
  the transmit queues at the reset may return the data from before or after it.
- The resend timer of a write starts when its first copy enters the transmit
  crossing and restarts when each copy enters it (the resend rule below). It
  first ran from departure on the fabric link.
- Entries detached by one acknowledgment are freed, and reported to the
  frontier, oldest first.
- A fence completes when the frontier minus its sequence, modulo 65,536, is
  below 32,768.
- An entry keeps its position in its line, and the line's node keeps the
  oldest and next positions. An acknowledgment is live only when its epoch and
  generation match and its position lies between the two, so a detached entry
  that is not yet freed answers stale in constant time. A position needs 13
  bits.
- A node keeps its first unreclaimed entry, its youngest entry and a count of
  detached entries, and an entry keeps a link to the next younger one. Reclaim
  frees one entry a spare cycle, oldest first.
- The delete releases at most one request, and the stall queue unit wakes the
  line for each further request that can go. The line stays busy meanwhile.
- A node that holds nothing is unlinked in a spare cycle. The unlink walks to
  the node ahead and commits only if that link still names its node, and
  otherwise walks again. At most one unlink is in flight.
- A new line in a full bucket takes a node on the overflow list and its write
  is forwarded at once. A read of that line stalls behind the line's own
  writes and waiting requests, as in a bucket, which differs from stalling it
  as if the line were busy only while the line holds detached entries alone.
  The line moves into its bucket in a spare cycle once a place frees.
- When the overflow list, the free entries or the free nodes cannot take every
  insert in flight, the slice stops taking inserts. Probes go on, because they
  never take a place. 4,096 nodes against 16,384 bucket places can run out only
  with lines that hold nothing but waiting reads.

## Test inputs

Each counterexample is a step trace in `tests/cases/murphi_*.txt`, in the format
that the transaction model's unit tests replay (described with the model).
Outcomes are given as the order and class of forwarded messages, counters and
fence completions. Pipeline cases give the cycle timing that recreates the
hazard in a comment, for the slice testbench.

| File | From | It checks that |
|---|---|---|
| murphi_old_rule6.txt | old_rule6 | a write that arrives while the resend of its line waits is forwarded and cancels the resend |
| murphi_resend_any_write.txt | resend_any_write | only the youngest outstanding write is resent, and its acknowledgment completes the older one |
| murphi_release_before_resend.txt | release_before_resend | a write that arrives while the resend of a younger write waits is forwarded and cancels it |
| murphi_resend_superseded.txt | resend_superseded | a write that crosses while an older write's resend is read back cancels the resend |
| murphi_resend_after_acknowledgment.txt | resend_after_acknowledgment | the delete of a write whose resend is read back cancels it |
| murphi_fence_one_early.txt | fence_one_early | a fence waits for its requester's earlier write |
| murphi_generation_unchecked.txt | generation_unchecked | an acknowledgment of an earlier generation is stale |
| murphi_epoch_unchecked.txt | epoch_unchecked | an acknowledgment from before a core reset is stale |
| murphi_frontier_set_race.txt | frontier_set_race | a write ahead of FRONTIER_SET is dropped and counted, and one after its credit is taken |
| murphi_no_same_line_bypass.txt | no_same_line_bypass | a read one cycle behind a write to a new line stalls |
| murphi_bucket_read_before_commit.txt | bucket_read_before_commit | a read entering in the cycle of that write's commit stalls |
| murphi_unlink_unchecked.txt | unlink_unchecked | a node linked while another is unlinked stays in its bucket |
| murphi_detached_entry_acknowledged.txt | detached_entry_acknowledged | a second acknowledgment before reclaim is stale |
| murphi_release_without_wake.txt | release_without_wake | every request of a released run leaves |
| murphi_empty_node_kept.txt | empty_node_kept, unlink_never_commits | emptied nodes leave their bucket |

## Resend rule: supersede at the transmit crossing

The resend rule changed. A waiting resend no longer makes its line busy. A
retained entry that is not superseded may time out at any step after its copy
entered the transmit crossing, the port has one resend in progress, and a new
or released write of the line that enters the crossing supersedes every older
write of the line that is not yet freed. The copy is admitted only while its
entry is held and not superseded, and a free cancels it. The model drops a
superseded resend when it would cross, which leaves the same outcomes as
cancelling it at the supersede, because that step can follow at once (it saved
5 % of the states when tried). The line-busy flag, the departure flag and the
release's wait for a resend are gone. A `LAZY_FREE` constant keeps acknowledged
entries detached until a later step frees them.

The runs below used 3 threads with the time limit raised to 900 s (`--threads
3 --time-limit 900`), because the machine was shared with other jobs. The
ordering model has 527 state bits in every run.

| Run | Size | States before | States | Rules fired | Seconds, 3 threads |
|---|---|---|---|---|---|
| ordering | 6 requests, no core reset | 4,987,282 | 7,254,314 | 41,759,182 | 491 |
| ordering_reset | 5 requests, 1 core reset | 6,558,938 | 10,062,807 | 59,558,996 | 686 |
| ordering_lazy_free | 4 requests, detached entries, no core reset | | 903,299 | 4,842,028 | 48 |
| ordering_liveness | 4 requests, 1 core reset, liveness | 841,721 | 1,245,006 | 6,537,987 | 212 |

The state counts grew by about half, because a timeout can now come before the
first copy has left and traffic no longer waits for a resend. Scaled by state
count from the 15-thread figures above, ordering and ordering_reset should take
about 170 s and 255 s on 15 threads, but that was not run, and ordering_reset
is then close to the 300 s limit on a loaded machine. If it times out, the size
to cut to is 4 requests with the core reset. `ordering_lazy_free` at 5 requests
passed 5 M states in 300 s on 3 threads without finishing and was cut to 4.

| Planted | States | Seconds, 3 threads | Reported as |
|---|---|---|---|
| old_rule6 | 164,276 | 6 | older write performed after a newer one |
| resend_any_write | 10,561 | 0 | older write performed after a newer one |
| resend_superseded | 21,504 | 1 | older write performed after a newer one |
| resend_after_acknowledgment (first version, supersede_skips_detached) | 5,498 | 0 | older write performed after a newer one |
| fence_one_early | 90 | 0 | fence completed before an earlier write was acknowledged |
| generation_unchecked | 41,582 | 1 | older write performed after a newer one |
| epoch_unchecked | 349,907 | 19 | older write performed after a newer one |
| frontier_set_race | 170 | 0 | write dropped: frontier not set |

**A copy admitted without the supersede check.** W1 times out and its payload
is read back, W2 of the line crosses, and the copy of W1 crosses behind it, so
W1's data overwrites W2's (`tests/cases/murphi_resend_superseded.txt`):

```
Rule "slice takes write" (e=entry_t_2, r=requester_t_1, l=line_t_1)
Rule "timeout of retained write" (e=entry_t_2)
Rule "slice takes write" (e=entry_t_1, r=requester_t_0, l=line_t_1)
Rule "resend enters crossing"
```

**A resend of an acknowledged entry.** The tracker slice's supersede port
names the youngest live write of the line before the new one only if that
write is not detached. With `LAZY_FREE`, W1 times out, its acknowledgment
detaches it while the payload is read back, W2 crosses without superseding W1,
and the copy of W1 is admitted behind W2. The first version of this run found
it with a retention unit that cleared an entry only when the slice freed it.
The rule was then changed: the slice reports every delete to the retention
unit, which ends the entry and its resend in the same step, so a detached
entry is never resent. The planted fault `resend_after_acknowledgment` keeps
the detached entry live and is found
(`tests/cases/murphi_resend_after_acknowledgment.txt`).

**Released writes still share the resend's queue.** old_rule6 is still found.
A copy of D crosses while D is outstanding, D's first acknowledgment then frees
D and releases a write of its line, and from the released queue that write
leaves ahead of D's copy.

The two traces that showed the old rule's faults (`murphi_old_rule6.txt` and
`murphi_release_before_resend.txt`) now check the new outcome, in which the
write that arrives while the resend waits is forwarded and cancels it. The two
new traces replay on the transaction model, and each fails there with its fault
planted. The liveness run and every run above were checked only at these
sizes.

## Delete ends the entry in the retention unit

The slice now reports every delete to the retention unit, and a detached
entry is never resent. `Retained` is an outstanding entry, the supersede
loop names live writes only, as the slice's supersede field does, and with
`LAZY_FREE` the acknowledgment cancels a resend of a detached entry in the
same step. `make model-ordering` with 8 threads on a machine shared with other
jobs:

| Run | States | Rules fired | Seconds, 8 threads |
|---|---|---|---|
| ordering | 7,254,314 | 41,759,182 | 194 |
| ordering_reset | 10,062,807 | 59,558,996 | 267 |
| ordering_lazy_free | 1,151,632 | 6,077,277 | 25 |
| ordering_liveness | 1,245,006 | 6,537,987 | 168 |

Every planted fault is found, resend_after_acknowledgment in 14,092 states.
An earlier run with 6 threads stopped ordering_reset at the 300 s limit, so on
a loaded machine that run must be given more threads or cut to 4 requests.

## Not run, or open

The models were checked only at the sizes above. They were not compared with
the tracker RTL, which was being written at the same time. An epoch of 2 bits
lets an acknowledgment delayed across four core resets match again, and the
models have one reset. A READ_RESP or FLUSH_DONE carries no epoch, so a host that
reuses the tag of a read outstanding at a core reset can take the old response
for the new one. Neither was model-checked.

## Both crossings of a port

The read path gives each fabric port two crossings. New reads and flushes go
from the slice's read forward queue into a read crossing of their own, and
writes, resends and released requests go through the write forward queue,
port transmit and retention into the write crossing, whose writer holds each
message until the reads decided before it are freed. The ordering model now
has a read forward queue and a read crossing of one place each, the read
crossing's count reaching `tx_clk` at any later step, a write forward queue of
two, the crossing writer with its snapshot and flag, and a write crossing of
two whose frames the sender takes in class order after the read crossing. The
decided count steps when the slice decides a read, the freed count when the
read's frame leaves, and a core reset empties the forward queues and the writer
and reloads the decided count from the read crossing's write count. The
supersede and the resend's admission now happen as a message reaches the
crossing writer, and a write can time out only after that.

The crossings made the model slower, about 6,000 states a second on one thread,
and every run must now finish within 300 s on one thread. A trial of 4 requests
with a core reset took 697 s (3,793,314 states), so the runs were cut:

| Run | Size before | Size now | States before | States now | Seconds now, 1 thread |
|---|---|---|---|---|---|
| ordering | 6 requests | 4 requests | 7,254,314 | 674,182 | 111 |
| ordering_reset | 5 requests, 1 core reset | 3 requests, 1 core reset | 10,062,807 | 273,882 | 44 |
| ordering_lazy_free | 4 requests, detached entries | 3 requests, detached entries | 1,151,632 | 132,543 | 18 |
| ordering_liveness | 4 requests, 1 core reset, liveness | 3 requests, 1 core reset, liveness | 1,245,006 | 273,882 | 82 |

Every size still holds the collisions that the planted faults need: a read and
a write of one line decided in either order, two writes of a line with a resend
between them, and a write on either side of a core reset. It no longer holds
runs of five or six requests, such as two stalled writes behind a stalled read
with a resend in progress, or a read and two writes of one line around a core
reset. The spec-level pipeline model was cut the same way, from 5 requests to
4 (3 with two buckets and in the liveness runs).

The model's core reset first left each entry's generation in effect. After the
renumbering that keeps the state space small, a new tag then never equalled a
tag from before the reset, and the epoch check was exercised only through a
generation wrap, which needs four requests. The generations now restart at the
reset, so the first allocation of an entry repeats its last tag, and
`epoch_unchecked` is found at three requests.

`make -j2 model` on the tree of 46ee53f passed in 20 min 48 s of wall time, the
longest run (ordering) taking 111 s. The new planted faults, and the two older
ones whose message changed, each found:

| Planted | Bug | States | Seconds | Reported as |
|---|---|---|---|---|
| writer_not_holding | the crossing writer does not hold | 8,141 | 1 | read returned other data than the last write before it |
| freed_at_push | the freed count steps when a read enters the read crossing | 6,810 | 1 | read returned other data than the last write before it |
| decided_at_crossing | the decided count steps when a read leaves the read forward queue | 8,285 | 1 | read returned other data than the last write before it |
| decided_not_reloaded | the decided count is kept at a core reset | 18,039 | 3 | deadlock |
| epoch_unchecked | the delete ignores epochs (3 requests, 1 core reset) | 15,012 | 2 | forwarded write does not own an outstanding entry |
| generation_unchecked | the delete ignores generations | 64,449 | 8 | forwarded write does not own an outstanding entry |

A stale acknowledgment that matches now frees the entry of a write that is
still in the write forward queue, and the crossing writer reports it before the
write is performed. The other eleven planted faults of the ordering and
spec-level pipeline models are found as before, each in under 40 s.

In the first four, the read of line A is decided first and the write of A is
forwarded after it. Without the hold, with the freed count stepped at the push,
or with the decide pulse sent only when the read leaves the read forward queue,
the write reaches the sender while the read crossing's count has not yet
crossed, so the write is performed first and the read returns its data. With
the decided count kept at a core reset, a read that the reset dropped from the
read forward queue is never freed, and the writer holds the first write after
the reset for ever. The step traces are `murphi_writer_not_holding.txt`,
`murphi_freed_at_push.txt`, `murphi_decided_at_crossing.txt` and
`murphi_decided_not_reloaded.txt`. They replay on the transaction model, which
checks only the slice's order, so the crossing timing is given in each comment
for the testbench's pin assertion.

The rules between the two crossings held at these sizes, and the model found no
fault in them. It had to decide what a core reset does to the write forward
queue and the crossing writer, which the specification did not state, and the
specification now says that the reset empties both (design review row 64).
The slice pipeline model and its findings are in `pipeline_record.md`.

Left unchecked: the freed count's and the write crossing's delay into the
other domain (they only hold writes longer), more than one read in flight at a
time (the model keeps the one read of its earlier credit rule, while the read
path's credits allow up to 24 a port), the 7-bit width of the counts (the
model resolves 4 of 8 and has at most 4 reads), the full read forward queue
and a message that waits for room in the write crossing after its count was
reached.
