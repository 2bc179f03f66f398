# Bridge transaction model

The transaction model defines what the bridge must send on each of its four links, and the testbench
compares the bridge against it through DPI-C. It has four parts:

| Part | Files | Job |
|---|---|---|
| Bridge model | `bridge_model.*` | executable specification: two tracker slices, two frontiers, classifier window check, response routing, credit returns and counters, applied step by step in a given order |
| Checker | `checker.*` | accepts a bridge output when some processing order that the specification allows produces it |
| Host and fabric models | `host_model.*`, `fabric_node.*` | requesters of one requester link, and the memory node behind one fabric link |
| Testbench link | `bridge_dpi.*`, `scenario.*` | the C API of `bridge_dpi.h`, scenarios by name and seed |

Formats (`format.*`) follow *Fabric bridge interface* bit for bit: header packing, port select, bucket hash,
fabric tag, CRC-16 frames, CRC-8 control words and 12-bit credit totals.

## Use from the testbench

Compile the files of the make variable `MODEL_DPI_SOURCES` with `-I model/cpp` next to the testbench's
DPI-C imports. Call `bm_configure` once, then `bm_tick` with the simulation time before each exchange.

| Function | Call it when |
|---|---|
| `bm_host_pull(link, …)` | the requester link partner can queue a frame; it returns 1 with the next message |
| `bm_host_push(link, …)` | a frame from the bridge arrives at a requester link partner; 1 means a mismatch |
| `bm_host_credit(link, pool, total)` | a credit word arrives at a requester link partner |
| `bm_host_charge(link, pool)` | the testbench sends a request of its own, which takes credit of the pool |
| `bm_host_restart(link)` | the host's link end takes the ANSWER to its RESTART; its consumed counts restart at 0 and its totals are cleared, and the testbench then charges each frame and message that the link end sends again with `bm_host_charge` |
| `bm_host_replies(link)` | before a power-up of the host's link end, which loses the frames on the link; it returns the responses and FENCE_DONE messages the host still expects |
| `bm_fabric_pull(port, …)`, `bm_fabric_push(port, …)`, `bm_fabric_credit(port, pool, total)` | the same on a fabric link |
| `bm_core_reset()` | a core reset is applied |
| `bm_fabric_tap(port, …, class)` | optional: a message enters a fabric link endpoint's transmit stream (core side) |
| `bm_resend_started(port, entry)` | the payload of an entry is read back for a resend (the testbench sees it at the SRAM pins) |
| `bm_resend_timeout_ps()`, `bm_resends(port)` | the RESEND_TIMEOUT to program, and the resend copies seen on a fabric link |
| `bm_done()`, `bm_errors()`, `bm_first_error()`, `bm_last_error()` | to decide the end of a run |
| `bm_check_end()`, `bm_finish()` | at the end: every unmet expectation becomes a mismatch |
| `bm_counter_bounds(name, index, …)` | to compare a bridge counter with the range the outputs allow |
| `bm_fabric_count(port, type)`, `bm_overflow_writes()` | the requests of a type sent on a fabric link, and the overflow writes that the scenario makes |
| `bm_response_wait(link)`, `bm_response_wait_restart()` | the longest time a response spent between the fabric models and a host since the restart |
| `bm_host_grant(link)`, `bm_fabric_grant(port, pool)` | optional: the credit totals the far ends grant the bridge; once used, the host and fabric models also check the bridge against them |

Each host follows the procedure of *Fabric bridge interface*, section Host procedures. It waits for EPOCH, which the bridge sends after
the power-up reset and after every core reset, restarts its consumed counts at 0, and sends FRONTIER_SET
for each of its 32 requesters followed by a FENCE with the same sequence. It sends a requester's writes
only after that FENCE_DONE, and it never sends beyond a credit total it has received. Totals that arrive
before EPOCH are kept only if they are no larger than their pool, because a testbench may pass on a
credit word only when its total changes.

## Scenarios

| Scenario | Traffic per link | Purpose |
|---|---|---|
| `smoke` | 8 requests, 2 requesters | a read never meets an outstanding write |
| `short` | 300 requests, 8 requesters, both ports | hot lines shared by both links, flushes, fences, acknowledgments in any order, duplicate and wrong-generation acknowledgments, sequence numbers wrapping |
| `stall` | 300 requests on 3 hot lines | long stall queues, many stale acknowledgments |
| `no_collide` | as `short` | a read only meets lines whose writes are fenced, for a bridge without a stall queue |
| `long` | 6,000 requests, 16 requesters | rates at the link limits |
| `overflow` | 120 requests, 12 lines of one bucket | full bucket and overflow list |
| `window` | as `short`, then 4 writes far outside the window | window drops and their protocol errors |
| `resend` | 100 requests, four acknowledgments lost on each port | timeout resend |
| `resend_late` | 150 requests | first-copy acknowledgments held until the resend copy is performed, or sent only for the resend copy |
| `resend_race` | 150 requests | first-copy acknowledgments released when the bridge starts the resend, so they meet the waiting resend |
| `resend_supersede` | 300 requests, 10 hot lines, every third acknowledgment lost | reads and writes of a line while its resend waits, which the fabric node prolongs by stopping 10 µs at each resend |
| `lost_link` | as `short`, six acknowledgments lost or late on each port | with injection `links`, a lost forwarded clock and then a retrain of each link in turn, and resends after them |
| `reset` | as `short` | `bm_reset_request()` asks for one core reset in mid-traffic |
| `overflow_release` | link 0 only, eight rounds of 8 held line nodes of one bucket of port 0 and 8 to 10 further new lines of it, some read or flushed 60 ns after their write | acknowledgments at fixed times release listed lines with stalled reads while their reinsertion is due, and a read of another bucket and a write to an empty bucket follow each round |
| `core_counters` | link 0 only, 7 writes to a full bucket, a WRITE, READ or FLUSH and WRITE of one line of each port, and 20 new reads and flushes | the slice counters of overflow writes and of forwarded and released requests |
| `response_excess` | 1,200 reads, both links, both ports, responses 1.5 to 3 µs after the read | four core resets while every pool 7 credit is in use, then a slow host 0 |
| `bucket_churn` | 3,000 requests, 8 requesters, both links, on 7 hot lines, 6 own lines a link and 8 cold lines of one bucket of port 1, acknowledgments 0.2 to 2 µs and responses 20 to 200 ns after the node performs the request | reads and flushes that walk the bucket while acknowledgments of other lines free its nodes, so a read or flush must not stall on a node that no longer holds its line |

The resend scenarios and `lost_link` expect RESEND_TIMEOUT at 20 µs, which the testbench programs over the
management port. Every other scenario keeps the reset value of 1,000 µs. At the end of a run each chosen write
must have been resent, or its resend read-back started for a race, unless a newer write of its line reached the
node first. Because a chosen write is often superseded that way, each of these scenarios also needs at least two
resend copies in all (two resend read-backs for `resend_race`).

A scripted scenario sends link 0's requests at fixed times after its first request past the frontier
settings, and the fabric node acknowledges the first write of a listed line at a fixed time after its first
WRITE, so the acknowledgments come in the order the case needs.

A scenario and seed always give the same stimulus. What the hosts send next still depends on the credits
and responses that come back, so a run repeats exactly only against the same bridge.

## What the checker accepts

Inputs are recorded in the order the testbench hands them to the bridge. The bridge may take the two
requester links' requests and the acknowledgments of a fabric link in any interleaving, so the checker
does not predict one order. It uses the fact that, per line, the fabric link shows the tracker's order:
writes leave in tracker order, and a read or flush leaves after every write ahead of it and before every
write behind it. A fabric message passes when all of the following hold.

- It is a delivered request not yet sent, with every header bit and data bit equal, or another copy of the
  youngest sent write of its line (a resend). A copy entered the crossing no earlier than the timeout after
  the last copy entered it, and not more than the merge window after its acknowledgment. Writes leave in
  crossing order, so a copy behind a newer write of its line is one that entered the crossing after that
  write had superseded it. Crossing entry is the tap time when the stream is tapped, and otherwise the
  departure time, which is exact while no copy waits for fabric credit longer than the timeout.
- The line's reads and writes so far form a merge of the two requester links' delivery orders.
- A read or flush that follows a write of its line leaves only after the fabric has sent that write's
  acknowledgment.
- Requests of one line delivered on different links more than the merge window apart (200 µs, 500 µs for
  `long`) keep their delivery order.
- The write's tag has the current epoch, its entry index is not held by a write whose acknowledgment the
  fabric has not yet sent, and a reused index has the next generation.

Order between lines on a fabric link is free, and so is the order of reads and flushes of one line
between two of its writes. With the transmit stream tapped, the checker also requires each transmit
class to leave in stream order, a read in the released class to have been able to stall, and released and
new requests of one link and line to keep their arrival order.

On a requester link, responses of one fabric port keep the order in which that port sent them, and
responses of the two ports and FENCE_DONE and EPOCH messages may interleave freely. EPOCH must arrive
once after the power-up reset and once after each core reset, with the current epoch. A FENCE_DONE must
carry a frontier between the last one reported and the highest frontier the acknowledgments sent so far
allow. A READ_RESP must carry the data of the line's last write before the read in that order. After a
core reset, requests delivered before it may still appear once, or never.

Counters cannot all be predicted exactly, since stalls and bucket overflows depend on when an
acknowledgment reaches the tracker. `bm_counter_bounds` gives the range that the outputs seen so far
allow. Lookups, inserts, deletes, window errors and dropped messages are exact once `bm_done()` returns 1.

## Step traces

The unit tests replay every `tests/cases/model_*.txt` and `tests/cases/murphi_*.txt` on the bridge
model, one step per line. A line that does not parse fails the test.

| Step | Meaning |
|---|---|
| `host LINK TYPE REQUESTER LINE SEQ` | the classifier pops a READ, FLUSH, WRITE, FENCE or FRONTIER_SET |
| `ack PORT N` | the fabric acknowledges the Nth WRITE forwarded on that port (from 0) |
| `ack_generation PORT N DELTA` | the same, with DELTA added to the generation |
| `timeout PORT N` | the resend timer of the Nth WRITE forwarded on that port runs out, and its resend must be queued |
| `resend PORT LINE` | the same for the youngest outstanding write of a line |
| `cross PORT` | the resend in progress enters the crossing |
| `reset` | core reset |
| `expect_forward PORT TYPE CLASS REQUESTER LINE SEQ` | the next forwarded message on that port |
| `expect_idle PORT` | nothing else forwarded |
| `expect_fence_done LINK REQUESTER SEQ FRONTIER`, `expect_epoch LINK VALUE` | the next such message to the host |
| `expect_counter PORT NAME VALUE`, `expect_protocol_errors LINK VALUE` | counter values |

## Choices where the specification is open

- The deletes counter counts acknowledgments that match a live entry, one for each such acknowledgment however many older writes it detaches, as the bridge counts them.
- A line on the overflow list moves into its bucket in the same step that frees a node there.
- A generation advances by exactly one at each allocation of its entry.
- The detached entries of one acknowledgment are freed, and reported to the frontier, in the order
  oldest first.
- The resend timer of a write starts when its first copy enters the transmit crossing, and restarts when
  each copy enters it.
- A port has one resend in progress. A newer write of the line entering the crossing cancels it, and so
  does the free of its entry. A detached entry that is not yet freed can still be resent, and a newer write
  of its line supersedes it like any other.
- The model counts a full overflow list once each time it fills, where the bridge counts stopped cycles.

## Running the tests

`make model-test` builds the unit tests in `$(BUILD)/model` and runs them. Besides the formats and the
ordering rules, the tests run every scenario against a timed emulation of the bridge built from the
bridge model, with other entry allocations and strongly skewed link delays, and check that planted faults
in the emulated bridge and on its wires are reported.
