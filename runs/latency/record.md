# Read latency and rate at the pins

`make tb-latency` runs the three cases of `tests/cases/tb_latency.txt` on the top-level testbench in
Verilator 5.046, from commit 4010460 with the testbench changes of this run. Each case is one seed
without error injection. The run takes about 5 minutes and ends with `tb: 0 passed, 3 failed`.

| Case | Traffic | Simulated |
|---|---|---|
| `latency none 21` | both requester links, 8 requesters each, reads, flushes and writes to both ports without host gaps, 5,007 reads and flushes (2,493 and 2,514 a port) | 1,837 us |
| `read_rate none 22` | both requester links, only reads and flushes, all to port 0, 6,000 in all | 2,496 us |
| `response_converge none 23` | requester link 0 alone, reads of both ports and writes to both ports, 2,259 reads and 741 writes, acknowledgments in write order | 1,546 us |

Writes go only to lines that no read picks, and reads only to lines that are never written, so no
read meets an outstanding write. The fabric serves a request in 10 to 40 ns and grants credit as
soon as it has performed a frame. Every existing check of the testbench (model comparison, link
protocol, counters, clean outputs) passes in all three cases.

The same cases were run again on the tree that adds the first-in, first-out
entry pool and the 2,047 write-entry credits, with close figures: class a 99th
percentile 1,221.6 ns in `latency`, class b maximum 1,544.2 ns, and the same
528.7 ns shortest read and EPOCH failures. The tables below are from the first
run.

## Run with retention, the SRAM controller and the link restart

The three cases were run again on the integrated tree that adds the retention
units, the wired SRAM controller, the link restart, the output register of
port transmit and the counters that only the whole-bridge reset clears. The
reset copies and the checker's bound on acknowledgments in flight at a core
reset came after it and do not touch the traffic path. `tb: 0 passed, 3
failed`, as before.

| Figure | Before (c15b0cd) | This run |
|---|---|---|
| Shortest read or flush | 547.7 ns | 558.7 ns |
| Class a, worst | 1,300 ns | 1,333.6 ns |
| Every read and flush, worst | 1,530 ns | 1,601.6 ns |
| Class a over 1 us | 861 of 3,967 | 894 of 4,022 |
| Reads alone (`read_rate`), worst | 636 ns | 644.6 ns |
| `read_rate`, reads and flushes at fabric link 0 | 2.419 M/s | 2.373 M/s |
| `response_converge`, READ_RESP at requester link 0 | 1.568 M/s | 1.532 M/s |

The output register between port transmit's issue stage and its queue adds
one cycle (11.1 ns) to every message, and the retention unit inserts a resend
at a message boundary, so a read can wait behind one resend of 19 words. Both
stay until reads get the crossing of their own that the specification
describes.

## Time stamps

The link partners stamp the pins they drive and sample.

| Stamp | Pins | Edge |
|---|---|---|
| Request arrives | requester receive pins | the end of the last bit of the frame's final symbol (CRC low byte), on whichever lane finishes last, taken at the serializer edge that starts the next bit on that lane |
| Request leaves | fabric transmit pins | the forwarded clock edge that launches bit "a" of the start symbol K27.7 on lane 0 |
| WRITE_ACK arrives | fabric receive pins | as for a request that arrives |
| Response or credit word leaves | requester transmit pins | the forwarded clock edge that launches bit "a" of the lane 0 symbol (K27.7, K28.3) |

A request is matched to its fabric frame by requester and host tag. No frame was replayed in either
direction, so every stamp is of a first copy, and every read and flush left its own fabric link
exactly once. A read is class b when a WRITE of its own requester link to its own port ended at the
pins within the 400 ns before it, and class a otherwise. Inside the core the testbench also records
when a read's header is read out of its receive queue, when the slice takes and forwards it, and
when its last word enters the transmit crossing.

## Latency

| Case | Class | Port | Count | Min (ns) | Mean (ns) | 99 % (ns) | Max (ns) | At or over 900 ns | Over 1,000 ns |
|---|---|---|---|---|---|---|---|---|---|
| latency | a | 0 | 1,996 | 528.7 | 782.9 | 1,202.4 | 27,213.4 | 601 | 386 |
| latency | a | 1 | 1,988 | 529.1 | 773.3 | 1,209.9 | 29,180.8 | 562 | 390 |
| latency | b | 0 | 497 | 533.8 | 996.2 | 1,488.6 | 1,525.3 | 299 | 250 |
| latency | b | 1 | 526 | 549.2 | 974.9 | 1,465.3 | 1,563.1 | 274 | 224 |
| read_rate | a | 0 | 6,000 | 528.7 | 557.2 | 570.9 | 29,197.5 | 2 | 2 |
| response_converge | a | 0 | 879 | 528.8 | 607.0 | 1,151.5 | 1,198.9 | 85 | 61 |
| response_converge | a | 1 | 1,176 | 528.8 | 627.5 | 1,157.7 | 28,830.7 | 100 | 80 |
| response_converge | b | 0 | 75 | 552.2 | 1,238.0 | 28,780.7 | 28,780.7 | 20 | 17 |
| response_converge | b | 1 | 129 | 534.7 | 871.3 | 1,173.9 | 1,184.8 | 37 | 33 |

The maxima near 29 us belong to the first reads of each run (see below). Leaving those aside, the
largest class a figure is 1,241.9 ns and the largest class b figure 1,563.1 ns. Both latency checks
fail in every case: class a under 1,000 ns, and every read and flush under 1,000 ns. In `read_rate`
only the two reads that waited for the tables are over the limit.

The steps of a read against the rows of the specification's latency sum, as minimum, mean and 99th
percentile in ns:

| Step | Budget (ns) | read_rate | latency |
|---|---|---|---|
| Pins to header read out in the core | 139 (53 + 20 + 66) | 230.0, 237.1, 244.1 | 230.0, 301.4, 546.6 |
| Classifier and port router | 22 | 22.2, 31.1, 22.2 | 22.2, 33.4, 33.3 |
| Probe, slice take to forward | 200 at most | 44.4, 44.4, 44.4 | 44.4, 71.0, 244.4 |
| Port transmit into the crossing | none | 55.6, 55.6, 55.6 | 55.6, 55.6, 55.6 |
| Crossing to the fabric pins | 75 (35 + 40), plus the frames ahead | 176.4, 189.0, 210.0 | 176.4, 359.0, 682.0 |
| Pins to pins | 436 path, 869 with the frames ahead | 528.7, 557.2, 570.9 | 528.7, 820.4, 1,350.4 |

The means of the classifier row include the first reads, which waited there for the tables.

## Rates and responses

| Figure | Case | Measured | Specification |
|---|---|---|---|
| Reads and flushes a second leaving fabric link 0 | read_rate | 2.475 M (1.238 M and 1.237 M a requester link) | about 3.3 M (1.6 M), checked at 3.0 M |
| Read credit cycle of one link | read_rate | 817 ns: 557 path, 119 credit return, 141 credit word to the next read's end | 613 ns: 436, 57 + 53, 67 |
| READ_RESP frames a second on requester link 0 | response_converge | 1.541 M | up to 3 M |
| Read round trip, requester pins in and out | response_converge | 1,914.9 ns mean, 2,473.3 ns 99 % | under 8 / 3 M = 2,667 ns (mean checked) |
| WRITE_ACK pins to its slice | response_converge | 239.4 ns min, 249.5 ns mean, 300.1 ns max | under 139 + 211 = 350 ns (max checked) |
| WRITE_ACK pins to its write-entry credit at the requester pins | response_converge | 970.3 and 954.2 ns mean, 2,168.4 and 2,782.8 ns max (ports 0 and 1) | no figure |

The rate window is the middle 80 % of each stream's frames, so start and end are left out. The
acknowledgment limit is the 139 ns of receive pipeline, CRC release and header read-out from the
latency sum, plus the 211 ns read-out of one response (19 words at 90 MHz), which an acknowledgment
queued behind a response would add. The round-trip limit is the Responses section's condition for 8
outstanding reads to carry 3 M responses a second. Both response checks pass. Acknowledgment credits
are matched to acknowledgments by count, because every acknowledgment frees exactly its own entry in
this case.

## Failures and causes

The bridge sends EPOCH before its tables are clear. EPOCH reached the host pins at 3.080 us on
requester link 0 and 11.580 us on link 1, and the slices finished clearing their tables at 47.168
us. The specification's reset table says that the core holds its ports closed until its tables are
initialized and only then sends EPOCH. `rtl/core/frontier.sv` queues EPOCH in the first cycles after
reset, and `bridge_top` ties the management port's `core_ready` to 0. The hosts start at EPOCH, so
the first reads of every run wait about 29 us for the slice. This is an RTL fault, and the check
that EPOCH follows the initialization fails in every case.

Class a reads exceed 1 us for two reasons. The path alone is at least 528.7 ns against the 436 ns
budget, even with nothing ahead. The receive side takes at least 230 ns against 139, port transmit
adds 56 ns that the sum leaves out, and the transmit side takes at least 176 ns against 75. A
WRITE_ACK takes at least 239 ns to its slice, which agrees with the slow receive side. A read also
waits behind the writes that its slice forwarded just ahead of it, because they share the port's one
transmit crossing. A write that reaches its queue while the wire is busy is sent before a read that
is still behind it in the crossing, so the read can wait for two long frames. This sequence is
inferred from the stamps and was not traced in the RTL. A typical slow read shows it:

```
latency: READ requester 4 seq 0x32c8, 1156.1 ns from requester link 0 to fabric link 1, class a,
steps 307.5 22.2 177.8 55.6 593.0 ns, ... frames ahead on the fabric link WRITE and WRITE 333.3
and 716.7 ns before it
```

The read was in the transmit crossing 593 ns before it left, yet a WRITE that started 260 ns later
went out ahead of it. The class a definition does not catch these reads, since the writes that delay
them may have arrived long before, or on the other port of the same link, which shares the commit
and the classifier. Narrower classes do not remove the failures either. In the `latency` case 457 of
the 2,947 class a reads with no WRITE of their own link to either port in the 400 ns before them are
over 1 us, and 228 of the 1,683 with no WRITE of either link, the first reads included (the
`a_link_quiet` and `a_all_quiet` rows of the summary). The specification's sum of 869 ns assumes one
long frame ahead and the 436 ns path, and neither holds.

Class b reads reach 1,563.1 ns. The specification predicts about 1,120 ns for this case (design
review row 18) and the check that every read and flush is under 1,000 ns fails, as expected. The
measured figure is higher than the prediction because the transmit-side waits add to the
receive-side wait behind the write. The slow class b reads show about 500 ns in each of the two
steps.

The read rate is 2.475 M a second, under the 3.0 M checked. The credit cycle of a link is 817 ns
instead of 613 ns. The testbench host adds about 74 ns to it (it decodes the credit word, polls
every 10 ns and waits for a column boundary before the 67 ns frame), and without that the cycle
would be 743 ns, 2.69 M a second a port, still under 3.0 M. The credit return itself (119 ns mean)
is close to its 110 ns, and the shortfall is the 121 ns by which the path exceeds its budget. The
specification's 3.3 M therefore rests on a path that the RTL does not reach.

## Checks seen to fail

Every new check was seen to fail on a bad input, with planted copies of `tb/latency_monitor.sv`
built into separate binaries and not committed. One copy dropped the stamp of the 501st departure
from fabric link 0 and fed the 701st twice, dropped the pin stamp of the 100th WRITE_ACK, dropped
every READ_RESP stamp, and lowered the round-trip and acknowledgment limits to 1,000 and 200 ns. On
`response_converge` it failed the match check (1 never left, 1 left twice), the acknowledgment match
(1 unknown), the READ_RESP measurement (0 in the window), the round trip and the acknowledgment
path. A run of `response_converge` with `+inject=errors` failed the checks that the run has no
injection and no replayed frame. The latency, EPOCH and rate checks fail in the real runs. A second
copy, with limits of 30,000 ns and 2.0 M a second and the EPOCH compared with time 0, passed all of
them on `read_rate`, which shows that they are not stuck.

## Not checked

The case list runs one seed a case. A second seed of each case (31, 32 and 33), run by hand with the
same binary, failed the same checks with close figures: a class a 99th percentile of 1,212.8 ns in
`latency`, 2.474 M a second in `read_rate`, and a mean round trip of 1,930.9 ns and an
acknowledgment maximum of 304.9 ns in `response_converge`. No case ran with injection, resets or a
fabric that withholds credit. The 900 ns design target is reported but not checked. The
acknowledgment path is checked only in `response_converge`. In the `latency` case acknowledgments
took up to 360.5 ns to reach their slice (370.0 ns with seed 31), over the 350 ns bound, and that
was not checked there. The write-entry credit return has no figure in the specification and is only
reported. The read credits keep the responses of one requester link at 1.5 M a second, so the
review's case of 6 M responses against the link's 3 M cannot be made at the pins, and the response
checks cover only the load the credits allow. Released reads and reads that meet an outstanding
write were not run, because the stall queue is not built.

## Run on commit a022286

Commit a022286 adds a registered stage to the port router (one `core_clk`
cycle, 11 ns) and holds EPOCH until both slices have cleared their tables.
`make tb-latency` then gave, with the same cases and seeds:

| Figure | Case | Measured |
|---|---|---|
| EPOCH after the tables are clear | all | passes |
| Shortest read, pins to pins | all | 539.8 ns |
| Class a, 99 % and maximum | latency | 1,226.7 ns and 1,304.3 ns, 861 of 3,975 over 1 us |
| Class b, maximum | latency | 1,551.0 ns |
| Every read, maximum | read_rate | 612.1 ns, none over 1 us |
| Reads and flushes a second leaving fabric link 0 | read_rate | 2.447 M |
| READ_RESP a second on requester link 0 | response_converge | 1.511 M |
| Read round trip, mean | response_converge | 1,902.7 ns |
| WRITE_ACK pins to its slice, maximum | response_converge | 288.4 ns |

The run ends with `tb: 0 passed, 3 failed`. The latency checks fail in
`latency` and `response_converge`, and the rate check fails in `read_rate`.
With the EPOCH fix the first reads no longer wait for the tables, so the
maxima are now set by the transmit crossing and the writes ahead.

## Run on commit c15b0cd

Commit c15b0cd adds the stall queue, the sender's registered pick and a second
decode step in each receive lane (one `rx_clk` cycle). The same cases and seeds
gave:

| Figure | Case | Measured |
|---|---|---|
| EPOCH after the tables are clear | all | passes |
| Shortest read, pins to pins | all | 547.7 ns |
| Class a, 99 % and maximum | latency | 1,215.8 ns and 1,300.0 ns, 861 of 3,967 over 1 us |
| Class b, maximum | latency | 1,530.4 ns |
| Every read, maximum | read_rate | 635.6 ns, none over 1 us |
| Reads and flushes a second leaving fabric link 0 | read_rate | 2.419 M |
| READ_RESP a second on requester link 0 | response_converge | 1.568 M |
| Read round trip, mean | response_converge | 1,910.1 ns |
| WRITE_ACK pins to its slice, maximum | response_converge | 296.6 ns |

The run again ends with `tb: 0 passed, 3 failed`, on the same checks as on
a022286.
