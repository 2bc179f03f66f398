# Read latency and rate at the pins

`make tb-latency` runs the cases of `tests/cases/tb_latency.txt` on the
top-level testbench. The cases follow the specification's read path (Latency
of a read or flush, Read credits and read throughput, Responses, and Order
between the two crossings), not the RTL as built, so they fail on the present
RTL and are meant to pass once the read path lands. Each case is one seed
without error injection.

## Cases

| Case | Traffic | What it must show besides the limit |
|---|---|---|
| `nothing_ahead` | link 0 alone, reads and flushes of both ports, 2 to 3 us apart | at least 100 reads timed |
| `read_behind_write` | link 0 alone, reads and writes of port 0, host gaps of at most 40 ns | at least 100 reads ending within 110 ns of a WRITE of their link and port |
| `bucket_neighbour` | as `read_behind_write`, with 2 written lines and 32 read lines all in one bucket of port 0 | as `read_behind_write` |
| `write_credit_held` | both links, reads, flushes and writes of port 0, gaps of 150 to 250 ns, fabric link 0 withholding write credit for 5 us in every 40 us | at least 100 reads ending during a hold |
| `payload_slots_held` | link 1 writes port 0, link 0 writes port 1, both read port 0, fabric link 0 withholding write credit for 100 us | reads behind full payload slots, and at least 10 reads of link 0 in the 20 us after the hold |
| `read_rate` | both links, reads only, all to port 0, no gaps | READ_RESP of both links together at least 2.7 M a second, each at least 1.35 M |
| `reads_both_ports` | both links, reads only, both ports, no gaps | READ_RESP at least 2.7 M a second on each link |
| `reads_both_ports_even` | as `reads_both_ports`, with each requester alternating its reads between the ports | READ_RESP at least 2.7 M a second on each link |
| `reads_own_port` | both links, reads only, no gaps, link 0 reading only lines of port 0 and link 1 only lines of port 1 | READ_RESP at least 2.7 M a second on each link |
| `latency` | both links at full offered rate, 4 reads, 1 flush and 2 writes in 7, both ports | none |
| `response_converge` | link 0 reads both ports at full rate, link 1 is paced to one read a microsecond | READ_RESP at least 2.7 M a second on link 0, at least 300 reads of link 1 timed meanwhile |
| `polling_burst` | both links, 7 in 10 reads to one hot line of port 0 whose writes are acknowledged after 3 to 5 us | at least 100 reads that hit the write, at least 8 of one line waiting together |
| `flush_rate` | both links, flushes only, both ports, no gaps | FLUSH_DONE at least 5.52 M a second on each link |

In every case the fabric grants each fabric link 24 frames of read credit and
returns a read's credit when it performs the read, before it sends the
response. The hosts keep every credit. Writes go to lines that the reads of
the case never pick, except in `polling_burst`, and the writes offered to a
port stay within its fabric link: one link writing one port with short host
gaps, both links with gaps of 100 ns or more, or at full rate only 2 writes in
7 requests, which responses hold to about 1.4 M writes a second a link. The
hold of `payload_slots_held` exceeds the fabric link on purpose, and its reads
behind full payload slots are kept out of the limit (below). The
earlier `latency` case (4 writes in 9 requests on both links at full rate)
would offer each port about 2.4 M writes a second once the links run at full
rate, which with the reads ahead of them fill its fabric link, and its fabric
granted 16 frames of read credit. Both break the specification's
preconditions.

## How a read is judged

Every read and flush is timed from the last symbol of its frame at the
requester receive pins to the first symbol of its frame at the fabric transmit
pins (the stamps are described under Time stamps below). The worst read of the
run must be under 1,000 ns. The 900 ns design target is reported on its own
line (`latency: design target 900 ns`) and is not a pass condition.

Two kinds of read are kept out of the limit, as the specification keeps them
out, and are reported apart:

| Class | Rule when the read ends at the requester pins | Summary row |
|---|---|---|
| Hits an outstanding write | a WRITE of its line has ended at the requester pins and its slice has not yet settled the WRITE_ACK of that write, or an earlier read of the line of this class has not yet been forwarded by its slice | `hit_write` |
| Behind full payload slots (only in `payload_slots_held`) | 32 or more WRITEs of its link and port have entered the bridge and not yet left on the fabric link, or an earlier read of its link and port of this class has not left yet | `behind_full_slots` |

A slice has settled an acknowledgment when its entry check has dropped it as
stale, or when it has detached the entry at C5 and, if that started a release
examination of the line, the examination has ended. This is the moment from
which the specification's definition (a write of the line is live, the line
has stalled requests, or it is on the overflow list) no longer holds for that
write. The testbench takes the drop from the entry check's stale flag, the
detach from `op_ack` at C5 and the end of the examination from
`engine_active`, and matches each to the acknowledgment that the slice took by
its entry number. It checks that every acknowledgment taken is settled once.

The rules are applied when the read ends at the requester pins, before its
slice takes it, so a write that is settled in between still takes the read
out, and a write that has left its payload slot is still counted until it
reaches the fabric pins. The rules therefore take out at least the reads that
the specification's definitions take out, except a read that a later WRITE of
its line from the other link overtakes on the way to the slice, which is held
to the limit. In the other cases a read behind 32 such writes is held to the
limit, and the count is reported.

The monitor prints how many reads each rule took out (`summary exempt`), and
how many held reads the earlier rule would also have taken out. That rule kept
every read out for 2,000 ns after the WRITE_ACK of a write of its line had
ended at the fabric receive pins.

Rates are counted over the middle 80 % of each stream of frames at the
requester transmit pins. The flush floor is the 5.52 M FLUSH_DONE frames a
second a link that the specification derives under Read credits and read
throughput: two credits of pool 3 or 4 a loop of 725 ns on each port.

## Order at the fabric transmit pins

`tb/order_monitor.sv` numbers every message that a slice forwards and checks
each READ, FLUSH and first WRITE copy that the fabric link partner commits
against the other messages of its line. A new READ or FLUSH or a first WRITE
copy must not leave while a new READ, FLUSH or WRITE of its line that the slice
forwarded earlier is still in the bridge. A released READ or FLUSH must not
leave ahead of an earlier WRITE of its line, and a WRITE must not leave ahead
of an earlier released READ or FLUSH of its line. A later copy of a WRITE that
has left is a resend and is not checked. The monitor runs in every testbench
case, and after a core reset it stops counting messages that were forwarded
before the reset.

Writes and released requests are numbered when they leave the slice on
`fwd_*`. When the slice has its read forward output, the build finds
`rd_decide` in `rtl/core/tracker_slice.sv` and defines `SLICE_READ_FORWARD`. A
new read then takes its number at its `rd_decide` pulse and is matched to it
when `rd_valid` and `rd_ready` pop it, because the read forward queue can hold
it while writes of other lines leave the write forward queue. Without the
define, as on the present RTL, every message comes from `fwd_*` and
`fwd_released` tells a released read from a new one.

## Run on the RTL of fed09d2

`make tb-latency` with the cases of commit ad7f779 on the RTL of fed09d2 (without the read path)
ends with `tb: 1 passed, 10 failed`, as expected until the read path lands. It
took about 25 minutes in Verilator 5.046. Every case passed every other check
of the testbench: the model comparison, link protocol, counters, clean
outputs, the match of every read to exactly one fabric frame, EPOCH after the
tables are clear, and the order check at the fabric pins (0 violations in
every case).

| Case | Result | Worst read (ns) | Over 1,000 ns | At or over 900 ns | Rates (M a second) and other misses |
|---|---|---|---|---|---|
| `nothing_ahead` | passes | 588.0 | 0 of 200 | 0 | |
| `read_behind_write` | fails | 1,292.0 | 476 of 1,526 | 535 | 148 reads just behind a write |
| `bucket_neighbour` | fails | 1,722.9 | 513 of 1,463 | 546 | 135 reads just behind a write |
| `write_credit_held` | fails | 1,473.6 | 388 of 2,255 | 486 | 289 reads during the holds |
| `payload_slots_held` | fails | 21,563.0 | 278 of 2,017 | 354 | no read behind full slots (needs 1) |
| `read_rate` | fails | 644.6 | 0 of 4,000 | 0 | READ_RESP 1.189 and 1.189, 2.378 together (needs 1.35 each, 2.7 together) |
| `reads_both_ports` | fails | 674.7 | 0 of 5,000 | 0 | READ_RESP 1.881 and 1.888 (needs 2.7 each) |
| `latency` | fails | 1,540.0 | 734 of 4,312 | 958 | |
| `response_converge` | fails | 660.6 | 0 of 3,000 | 0 | READ_RESP 1.778 on link 0 (needs 2.7), 793 reads of link 1 timed |
| `polling_burst` | fails | 1,192.0 | 45 of 2,131 | 53 | 687 reads hit the write, at most 2 of the line waited together (needs 8) |
| `flush_rate` | fails | 634.0 | 0 of 6,000 | 0 | FLUSH_DONE 2.205 and 2.209 (needs 5.94 each) |

The latency misses have the causes that the specification lists for the
present RTL. A read waits for a write ahead of it in its receive queue and
shares the port's one transmit crossing with writes, so every case with
writes on the read's port fails, by up to 723 ns in `bucket_neighbour`, where
a read also waits at issue for the older write of its bucket. In
`payload_slots_held` reads of port 0 waited behind the withheld writes in the
shared crossing for up to 21.6 us. The shortest read takes 558.6 ns
against the 403 ns of the new path. A typical slow read, with the write just
ahead of it:

```
latency: READ requester 5 seq 0x908f, 1242.7 ns from requester link 0 to fabric link 0, class b,
steps 520.8 33.3 44.4 66.7 577.5 ns, ... frames ahead on the fabric link WRITE and WRITE
```

The rate misses follow from the present credits. Pools 3 and 4 hold one read a
port until it leaves on the fabric link, so a link reaches 1.9 M responses a
second over both ports and 1.2 M on one port, and 2.2 M flushes a second. The
same credit is why two coverage checks miss here. In `polling_burst` a parked
read keeps its pool 3 credit, so at most one read of a link and port can wait
for the hot line. In `payload_slots_held` a read of link 1 that waits in the
shared crossing holds that credit, and link 1 then stopped before it had 32
writes in the bridge (inferred from the counts, not traced). With the read path the parked reads keep only pool 7
(12 a link) and reads of link 1 pass the withheld writes, so both situations
can arise.

On the same commit `make tb` (4 passed), `make tb-resend` (5 passed) and
`make tb-resets` (9 passed) pass, with the order check in every case.

## Checks seen to fail

The order check was run on a planted fault with `make tb-planted
TB_PLANT_FILE=rtl/link/link_tx_sorter.sv TB_PLANT_FROM="if (count[0] != '0)
begin" TB_PLANT_TO="if (count[0] != '0 && count[2] == '0) begin"
TB_PLANT_CASE="stall none 12 6000"`, which lets the transmit sorter send writes
ahead of new reads. It reported the misorder 0.7 us before the model did:

```
FAIL: order at fabric link 1: first copy of a WRITE requester 36 seq 0x0103 of line 0x06e3f2f12d
left ahead of the new read or flush requester 1 seq 0x7843 that the slice forwarded before it
```

A first attempt planted the same kind of change between the released-read and
write queues and ran `polling_burst`. No released read met a write of its line
in the sorter, the order check stayed at 0, and `tb-planted` reported the fault
as caught only because the latency check fails on the present RTL. The latency
limit, the rate floors and the coverage checks fail in the real runs above,
and `nothing_ahead` shows that the limit check can pass.

The rd_* branch of the order check was compiled with `SLICE_READ_FORWARD`
against a tree whose slice has the read forward output (the slice of commit
6f74703 with these testbench files). That tree has no read crossing yet, so its reads
never leave, and the branch has not been run with reads reaching the pins. A
standalone run of the monitor with hand-made events (not committed) flagged a
read decided before a write of its line and popped after it that left after
the write, and a released read that left ahead of an older write of its line,
and passed the same read leaving first.

## Not checked

- One seed a case. No case runs with errors, resets or resends, so reads that
  meet a replay or a resend are not timed.
- A read's bucket with two or more line nodes appears only in
  `bucket_neighbour` (2 nodes at most), and the overflow list is not used. The
  hit rule does not know the overflow list.
- The testbench host model gives both links the same traffic, so the cases
  differ between links only by their line sets (`payload_slots_held`) and by
  the testbench's pacing of link 1 (`response_converge`).
- The step times inside the core use the receive queues and the transmit
  crossing of the present RTL. With the read path they will be missing for
  new reads, and only the pin-to-pin figures remain.
- The read round trip and the acknowledgment's way to its slice are reported
  but no longer checked. The earlier bounds came from the earlier latency sum.
- The transaction model's checker reports a released FLUSH that leaves after a
  new read of its line, an order that the specification calls free (design
  review row 38). It did not fire on the present RTL and may fire once the
  read path lands.

## Run with the read path built

`make tb-latency` on commit b5701e3, the first tree with the whole read path
and the slice's issue rules, ends with `tb: 10 passed, 1 failed`. The worst
read or flush of each case, counting only those that hit no outstanding
write, and the rates:

| Case | Worst read or flush | Rate | Result |
|---|---|---|---|
| `nothing_ahead` | 397.7 ns | | passes |
| `read_behind_write` | 761.9 ns | | passes |
| `bucket_neighbour` | 895.2 ns | | passes |
| `write_credit_held` | 794.7 ns | | passes |
| `payload_slots_held` | 761.5 ns | | passes |
| `read_rate` | 522.3 ns | 1.351 and 1.351 M READ_RESP a second, 2.702 M together | passes |
| `reads_both_ports` | 520.8 ns | 2.590 and 2.604 M READ_RESP a second, at least 2.70 M each | fails on the rate |
| `latency` | 793.5 ns | 2.187 and 2.169 M READ_RESP a second | passes |
| `response_converge` | 463.5 ns | 2.701 M READ_RESP a second on link 0 | passes |
| `polling_burst` | 744.7 ns | | passes |
| `flush_rate` | | 5.613 and 5.706 M FLUSH_DONE a second, at least 5.52 M | passes |

No read or flush reached the 900 ns design target in any case. The order
check found no violation. The shortest read, with nothing ahead, fell from
547.7 ns on c15b0cd to 364.2 ns.

`reads_both_ports` misses for the reason given under Response and flush
rates: 52.7 % of its lines map to port 0, and with an even split the pool 7
loop of about 4.55 us still exceeds the 4.44 us in which 12 credits carry
2.7 M. The margins of `response_converge` (2.701 M) and `read_rate`
(2.702 M) are under 0.1 %, on one seed each.

On the RTL of 6f0e15c one read of `bucket_neighbour` took 1,002.0 ns. It left
after two WRITEs on its fabric link. The slice change that lets a read pass
an acknowledgment of another line once its walk has found the node came
after that run, and the cause of that read was not traced, so the 895.2 ns
above has little margin.

Not run: a second seed of any case, and cases with errors, resets or resends.

## Response and flush rates

A requester link carried about 89 % of the 2.73 M READ_RESP frames a second
that the specification derives under Responses, and the flushes stayed below
the floor that the cases then set (99 % of 6 M, a figure of no section). The
runs below are single cases of `tests/cases/tb_latency.txt`, started by hand on
the testbench binary of `make tb-latency`, with the commits applied to ec5062b,
before their integration. The columns marked
"probe" come from a second build of the same RTL with a throwaway bind module
that logged every transmit column and pick of the four senders, and a host
model that counted what each of its polls waited for. Neither is committed.

| Case, figure | ec5062b | 43dadaf (probe) | 31332d8 (probe) | 0ce9afc |
|---|---|---|---|---|
| `reads_both_ports`, READ_RESP on links 0 and 1 | 2.433, 2.444 | 2.544, 2.550 | 2.580, 2.590 | 2.596, 2.589 |
| `reads_both_ports`, reads leaving fabric links 0 and 1 | 2.573, 2.300 | 2.721, 2.384 | 2.742, 2.428 | 2.765, 2.430 |
| `response_converge`, READ_RESP on link 0 | 2.405 | 2.523 | 2.705 | 2.713 |
| `read_rate`, READ_RESP of both links together | 2.712 | | | 2.703 |
| `flush_rate`, FLUSH_DONE on links 0 and 1 | 5.538, 5.662 | | 5.606, 5.725 | 5.620, 5.716 |

All figures are M a second. The floor of `flush_rate` is now 5.52 M (below).
On 0ce9afc `response_converge` and `flush_rate` pass. `read_rate` meets its
rate and fails only the management check that every link counts frames, because
fabric link 1 carries none in that case. The same check fails `read_rate` and
`read_behind_write` on ec5062b, so it predates these commits.
`reads_both_ports` misses (below).

The worst read of each case on 0ce9afc, in ns, run case by case with the
binary of `make tb-latency`:

| Case | Worst read | Case | Worst read |
|---|---|---|---|
| `nothing_ahead` | 402.1 | `read_rate` | 522.3 |
| `read_behind_write` | 762.9 | `reads_both_ports` | 532.8 |
| `bucket_neighbour` | 1,002.0 | `latency` | 805.2 |
| `write_credit_held` | 795.4 | `response_converge` | 465.3 |
| `payload_slots_held` | 753.4 | `polling_burst` | 713.4 |
| `flush_rate` | 485.6 | | |

One read of `bucket_neighbour` is over the limit, against a worst of 957.8 ns
on ec5062b with the same seed:

```
latency: READ requester 0 seq 0x2c75, 1002.0 ns from requester link 0 to fabric link 0, class b, ...
frames ahead on the fabric link WRITE and WRITE 350.0 and 716.7 ns before it
```

It left behind two WRITEs on fabric link 0, the second of which started 652 ns
after the read had ended at the requester pins, while the specification's sum
lets only the frame already picked delay a read. These commits change only
what requester links send, and so only when the hosts send. The cause on the
fabric transmit side was not traced.

### Cause

The trace of requester link 0 in `reads_both_ports` (100 us from 600 us, on
ec5062b) held 243 responses, 615 control columns and 530 idle columns. Between
two responses that were both queued, the wire carried one or two control
columns and no idle column, so the sender's pick after a commit, the control
column limit, the transmit crossing and the elastic buffer cost no column. The
idle columns came in stretches in which no response was queued at all. The host
was then waiting for pool 7 in 63 % of its polls and for pool 3 or 4 in 34 %.

Pool 7 went out only every 1.94 us, and a returned pool 7 credit waited
1,081 ns for its word. Two faults of the credit scheduler caused this. Pool 7
shared the one column left after the pool 3 or 4 word with the ACK and pools 0
and 1. That column was often not used either, because the credit choice is
registered and names the next pool only four `tx_clk` cycles after a credit
word, while the next pick came two cycles after it. When no ACK was wanted, the
next response started instead, and 109 of 243 gaps carried a single control
column:

```
gap contents after each response (R pool 3 or 4, 7 pool 7, P other pool, A ACK, L alignment)
ec5062b:  RA 61, P 55, R 37, 7 17, LR 6, LP 6 ...
31332d8:  RA 129, P7 33, 7P 29, RR 27, R7 21, LR 17 ...   (response_converge, 267 of 270 gaps CC)
```

Commit 43dadaf gives pool 7 every other place of the credit turn (1,081 to
584 ns of wait). Commit 31332d8 holds the next frame for four cycles after a
credit word while another pool waits and the limit allows a second column.
Commit 0ce9afc keeps that hold to requester links, because on fabric links it
only delayed frames and the link loopback's reset phase then fell one message
short of its traffic check. Out of context (`make ooc-link`, default seed) the
requester endpoint's `tx_clk` reached 184.77 MHz on 31332d8 against 184.81 MHz
on ec5062b. Its limit is the sender's sequence arithmetic, not the credit
choice. The run stops, as before, on `rx_clk` (143.4 MHz against the 200 MHz
target), so the fabric kind was not routed.

With the fix `response_converge` fills every gap of link 0 with two control
columns and reaches the 2.73 M of the Responses section within 1 %. The
Responses arithmetic itself was right. `reads_both_ports` is now held by
fabric link 0. Port 0 has 52.7 % of the case's cold lines, so it gets that
share of both links' reads, and its fabric link, full at 2.74 M reads a second,
allows each requester link 2.73 / (2 x 0.527) = 2.59 M. The specification now
states that 2.7 M on both links needs an even spread over the ports. The case
was left as it is and stays a miss.

An even spread alone does not close it. A throwaway build whose cold lines
alternate between the ports (128 each) gave 2.642 and 2.639 M on the two links,
with 2.666 and 2.610 M reads on the fabric links. The host then waited for pool
7 in 64 % of its polls. With both fabric links near full the mean round trip
grew to 3,312 ns, and the pool 7 loop (round trip, response 333 ns, pool 7 word
638 ns, its way to the pins and the host's next read, about 4.55 us) exceeds the
4.44 us in which 12 credits carry 2.7 M. A shorter wait for the pool 7 word, or
a larger pool 7 with its response queue halves, would be needed, and neither
was tried.

### Flushes

In `flush_rate` the host waited for pool 3 or 4 in 95 % of its polls and never
for pool 7, whose word followed its return after 109 ns. Two credits a loop of
about 710 ns give 2.8 M flushes a second a port. The specification now derives
the flush rate bound by bound (Read credits and read throughput): pools 3 and 4
allow 5.52 M a link, pool 7 7.0 M, the requester link 10 M and each fabric link
10 M. The floor of `flush_rate` is set to 5.52 M.

### Checks seen to fail

`make tb-planted TB_PLANT_FILE=rtl/link/link_read_rate_grant.sv
TB_PLANT_FROM="6'd49" TB_PLANT_TO="6'd63" TB_PLANT_CASE="flush_rate none 31
3000"` grants pools 3 and 4 every 64 cycles instead of 50, and the new floor
caught it:

```
FAIL: FLUSH_DONE on requester link 0 at 4.394 M a second (2399 in 545.9 us), at least 5.52 M
```

The link loopback's check of the received counts of pools 3 and 4 failed on
43dadaf (count 9 against 10 published) because it compared a register sampled
at a clock edge with a count that had already taken that edge's publication.
Commit d058bd3 counts publications a cycle late, as drops already were.

### Not checked

- One seed a case. The even spread of `reads_both_ports` was run only in the
  throwaway build above.
- The ACK's worst case. When six other pools change all the time the ACK comes
  every 5.1 us, and a host sending short frames at the full link rate then
  fills its replay window. No case makes every pool change at once.
- The testbench host answers a credit word at once. A host slower than the
  89 ns of the specification lowers every rate here.
- `make ooc-link` was run once, on the default seed and the requester kind.

## Reads over both ports, spread evenly

`reads_both_ports_even` has each requester alternate its reads between two sets
of 128 cold lines, one of each port, so each port takes half of each link's
reads within eight reads. The testbench now also reports the time from each
response at the requester pins to the pool 7 word that returns its credit
(`summary delay response_to_pool_7_word`). `make tb-latency` on 5577715 (the
RTL of 0d61d85) ends with `tb: 11 passed, 1 failed`, `reads_both_ports` failing
on its rate as before. The worst read or flush that hits no outstanding write
stays under 900 ns in every case:

| Case | Worst read or flush (ns) | Hit a write, worst (ns) | Behind full slots, worst (ns) | Rate (M a second) |
|---|---|---|---|---|
| `nothing_ahead` | 397.7 | | | |
| `read_behind_write` | 761.9 | | | |
| `bucket_neighbour` | 895.2 | | | |
| `write_credit_held` | 794.7 | | | |
| `payload_slots_held` | 761.5 | | 752.2 | |
| `read_rate` | 522.3 | | | 1.351 and 1.351 READ_RESP |
| `reads_both_ports` | 520.8 | | | 2.590 and 2.604 READ_RESP, fails |
| `reads_both_ports_even` | 515.9 | | | 2.705 and 2.707 READ_RESP |
| `latency` | 793.5 | | | 2.187 and 2.169 READ_RESP |
| `response_converge` | 463.5 | | | 2.701 READ_RESP on link 0 |
| `polling_burst` | 744.7 | 41,937.8 | | |
| `flush_rate` | 496.0 | | | 5.613 and 5.706 FLUSH_DONE |

The even case passes with 0.2 % to spare, and 2.711 and 2.700 M on seed 33.
Its mean round trip was 3,101 ns and the pool 7 word came 837 ns after the
start of its response, so a credit went round in 4.44 us, the loop in which
12 credits carry 2.7 M. The earlier figure of 2.642 M with an even split came
from a build whose cold lines alternated between the ports but were picked at
random. A build of that kind, not committed, gave 2.653 and 2.669 M on seed 27.

A build that put pool 7 ahead of the ACK and of a second pool 3 or 4 word in
its place of the credit turn (not kept) cut the wait for the pool 7 word to
547 ns after the start of the response. `make tb-latency` with it ended with
`tb: 11 passed, 1 failed`, every worst read within 900 ns (873.1 ns in
`bucket_neighbour`), and `make link-test` passed once its priority check
allowed the new order. The rates moved as follows:

| Case | 5577715 | Pool 7 ahead |
|---|---|---|
| `reads_both_ports_even` | 2.705, 2.707 | 2.723, 2.727 |
| Alternating cold lines picked at random (seed 27) | 2.653, 2.669 | 2.596, 2.588 |
| `reads_both_ports` | 2.590, 2.604 | 2.561, 2.575 |
| `response_converge` | 2.701 | 2.713 |
| `read_rate` | 1.351, 1.351 | 1.350, 1.350 |

A throwaway logging module on the sender gave the pace of the control words
of requester link 0 over the middle 80 % of each run:

| Case, build | ACK every (ns) | Pool 0 | Pool 1 | Pool 7 | ACK wait, mean and worst (ns) |
|---|---|---|---|---|---|
| `reads_both_ports_even`, 5577715 | 804 | 1,878 | 3,414 | 969 | 293 and 673 |
| `reads_both_ports_even`, pool 7 ahead | 978 | 3,694 | 5,875 | 690 | 593 and 1,040 |
| `response_converge`, 5577715 | 724 | 2,000 | 3,737 | 1,022 | 292 and 700 |
| `response_converge`, pool 7 ahead | 875 | 3,603 | 6,135 | 710 | 601 and 1,047 |

The build helped only the exact spread, slowed the ACK and the words of pools
0 and 1, and lowered every other spread, so it was not kept. A probe counter on
the response split showed no response held back in either build, so the
shared fabric response queue was not the cause. The delay of the second pool 3
or 4 word of a gap is the likely cause, which was not traced.

A planted fault in the new case, the host picking cold lines at random instead
of alternating, was built by hand and run on `reads_both_ports_even` seed 32:

```
FAIL: READ_RESP on requester link 0 at 2.617 M a second (1999 in 763.7 us), at least 2.70 M
FAIL: READ_RESP on requester link 1 at 2.635 M a second (1999 in 758.7 us), at least 2.70 M
tb: 0 passed, 1 failed
```

A further build, not committed, granted 13 credits of pool 7 a link (26 long
frames fit the 512-word response queue of a fabric link), with 26 frames of
read and response credit between the bridge and each memory node. It gave
2.711 and 2.709 M in `reads_both_ports_even` and 2.657 and 2.651 M with the
random spread of seed 27, while the mean round trip grew from 3,101 to 3,365 ns
and from 3,349 to 3,601 ns. The extra credit waited in the queues, so a larger
pool 7 does not lift a random spread either.

Not checked: one seed for every case but the even one (two). Each link reading
its own port follows below.

## Each link reading its own port

`reads_own_port` (seed 33) has link 0 read only cold lines of port 0 and link 1
only cold lines of port 1, both at full offered rate, so each fabric link
carries the responses of one requester link. It has the floor of the other
rate cases, 2.7 M READ_RESP frames a second on each link. On 40af2fb (the RTL
of 706b4e2) it failed:

```
FAIL: READ_RESP on requester link 0 at 2.412 M a second (1999 in 828.8 us), at least 2.70 M
FAIL: READ_RESP on requester link 1 at 2.350 M a second (1999 in 850.6 us), at least 2.70 M
summary delay credit_to_next_read 4998 127.5 252.3 55019.8
```

### Cause

A probe build (not committed) logged the grants of pools 3 and 4 in `tx_clk`,
each credit word and ACK that the sender picked, each READ published by the
commit, the columns that host 0 received, and what the host model waited for
at each poll. The credit-to-read figure of 252 ns was the host waiting for
another pool, not a slow host. Its answer to a pool 3 word had the usual
median (143 ns to the end of the READ, 76 ns to its first symbol), but in about
10 % of its polls it had pool 3 and lacked pool 0. The words of pool 0 came
every 1,030 ns on average and up to 3.8 us apart, carrying 2.5 credits each,
while its 8 credits last 3.0 us at 2.7 M reads a second. The sender's picks
showed why. After each pool 3 word the sender holds the next frame for four
cycles while its credit choice catches up, and the credit is marked not
pending during the cooldown, so the ACK took the second column. A host that
sends a read every gap keeps an ACK wanted, so every gap carried pool 3 and an
ACK, and pools 0 and 7 went out only in a gap that wanted none:

```
tx_clk picks and pins of requester link 0 (us), pool 0 reported first but the ACK still in the hold
204.232 rtl K 3    204.246 rtl A    204.386 pins W 3 1    204.419 pins R
204.599 rtl K 3    204.612 rtl A    204.752 pins W 3 1    204.786 pins R
204.966 rtl K 3    204.979 rtl A    205.119 pins W 3 1    205.152 pins R
```

The bridge, not the testbench, set this limit. The host answered as the
interface document expects, and the memory node model answered every read in
10 to 40 ns.

### Fix

Commit 33f732a keeps the ACK out of the hold after a credit word, so the
second column follows the credit turn (pool 7 in every other place, the ACK and
the other pools in the rest), and reports pool 0 or 1 right after pools 3 and 4
once 4 of its credits wait. With the ACK out of the hold, reads to one port kept
it waiting up to 9.2 us, so 389079c lets an ACK that has waited 512 `tx_clk`
cycles (3.4 us) go ahead of the turn. The rows marked probe are builds with one
of the two changes and the testbench logging. The polls and the ACK figures of
the commit rows come from the same logging on the RTL of those commits.

| Build | Link 0 (M) | Link 1 (M) | Host polls lacking pool p alone | ACK apart, mean and worst (us) |
|---|---|---|---|---|
| 40af2fb | 2.412 | 2.350 | 10 % | |
| pool p first, ACK still in the hold (probe) | 2.456 | 2.459 | 5 % | |
| ACK out of the hold alone (probe) | 2.663 | 2.643 | 2 % | |
| 33f732a | 2.699 | 2.702 | 0 | 2.9, 9.2 |
| 389079c | 2.700 | 2.700 | 0 | 2.7, 3.8 |

### Remaining limit

With the fix the host waits only for pool 3 or 4, and the loop of one credit is
741 ns on average (grant to pick 293, pick to pins 156, host 31, READ to its
end 111, receive pipeline to the publish 118, grant 32). The part from the pick
to the next grant, 448 ns, is 81 ns longer than a response slot of 367 ns, so
each word waits for the gap after next and a credit goes round in two slots.
Two credits then carry one read a slot, the requester link's own rate. On
33f732a, 82 % of the gaps between responses at host 0 held the two control
columns that the limit allows. The others held a third control column, often an
alignment column, which the limit allows only while no response can be sent,
and pool 3 lets the host no read ahead to make up for such a slot. The case
therefore runs on its floor: 2.700 and 2.700 M on 389079c (1,999 responses in
740.4 us on each link), 0.004 % under it, so it fails and stays in the list.
The specification (Each link reading its own port) gives the two changes that
would leave a margin, a third credit of pools 3 and 4 against the latency sum,
or a loop about 100 ns shorter. Neither was tried.

### Other cases

The fix moved the other cases as below (`make tb-latency` on 40af2fb, 33f732a
and 389079c, the case list split in two halves run side by side with `make
tb-run` on the binary of `make tb-latency`). Rates are READ_RESP a second on links 0
and 1, or FLUSH_DONE in `flush_rate`.

| Case | Worst read (ns), 40af2fb | 33f732a | 389079c | Rate, 40af2fb | 33f732a | 389079c | Result on 389079c |
|---|---|---|---|---|---|---|---|
| `nothing_ahead` | 398.2 | 405.8 | 407.1 |  |  |  | passes |
| `read_behind_write` | 758.8 | 765.4 | 757.4 |  |  |  | passes |
| `bucket_neighbour` | 858.8 | 897.2 | 864.4 |  |  |  | passes |
| `write_credit_held` | 796.3 | 817.2 | 817.2 |  |  |  | passes |
| `payload_slots_held` | 760.9 | 756.2 | 756.2 |  |  |  | passes |
| `read_rate` | 522.3 | 522.3 | 522.3 | 2.701 together | 2.705 together | 2.705 together | passes |
| `reads_both_ports` | 525.7 | 516.0 | 509.3 | 2.602, 2.596 | 2.609, 2.617 | 2.609, 2.606 | fails on its rate |
| `reads_both_ports_even` | 522.8 | 514.1 | 515.7 | 2.705, 2.705 | 2.728, 2.728 | 2.728, 2.728 | passes |
| `reads_own_port` | 410.2 | 405.3 | 405.7 | 2.412, 2.350 | 2.699, 2.702 | 2.700, 2.700 | fails on its rate |
| `latency` | 831.6 | 856.5 | 818.7 | 2.192, 2.182 | 2.242, 2.219 | 2.216, 2.225 | passes |
| `response_converge` | 458.0 | 466.7 | 465.0 | 2.697 | 2.727 | 2.728 | passes |
| `polling_burst` | 751.4 | 746.8 | 746.8 |  |  |  | passes |
| `flush_rate` | 496.4 | 496.0 | 496.0 | 5.566, 5.644 | 5.621, 5.717 | 5.621, 5.717 | passes |

On 40af2fb the list ended with `tb: 10 passed, 3 failed`. Besides
`reads_both_ports` and `reads_own_port`, `response_converge` missed its floor
at 2.697 M, so the tree before these commits no longer passed the 11 of 12
recorded above. On 389079c it ends with `tb: 11 passed, 2 failed`. The even
case and `response_converge` now reach the requester link's 2.73 M. The worst
reads moved by up to 38 ns either way with the new timing of the hosts' reads
(`bucket_neighbour` 858.8, 897.2 and 864.4 ns), and every one stays within
900 ns.

A probe counter on the response split (not committed) counted no cycle in
which a fabric link's response queue waited for a requester link's buffer in
`response_converge` on 389079c (30,799 and 26,201 cycles with a response
offered on fabric links 0 and 1).

`make tb` (4 of 4), `make link-test` (412,191 checks), `make core-dev-test` (7
units) and `make lint` pass on 389079c. Synthesis of the requester link's
sender alone (yosys `synth_ecp5`) grew from 1,424 to 1,456 LUT4, 951 to 963
flip-flops and 93 to 120 CCU2C.

Not run: `make tb-resets`, `make tb-long`, `make tb-resend`, `make
tb-partner-reset`, synthesis of the whole design and place and route on these
commits. The response queue halves that the specification described were not
built, and the specification's Responses now describes the queue as built.
A second seed of `reads_own_port` (34), run by hand on the binary of 389079c,
gave 2.700 and 2.702 M, link 0 again just under the floor, with a worst read
of 406.2 ns. The other cases ran one seed each.

## Run with the router's input queue and the timing cuts

Commit 7928780 adds to 389079c the port router's input queue (one core cycle,
11.1 ns, on every read), the slice's out-of-context cuts, the counter bank and
stall queue stages, the link endpoints' receive cuts and the status bits. The
case list ran in two halves side by side on one binary.

| Case | Worst read (ns) | READ_RESP a second (M) | Result |
|---|---|---|---|
| `nothing_ahead` | 412.7 | | pass |
| `read_behind_write` | 764.9 | | pass |
| `bucket_neighbour` | 893.2 | | pass |
| `write_credit_held` | 825.8 | | pass |
| `payload_slots_held` | 764.8 | | pass |
| `read_rate` | 522.3 | 1.352 and 1.351 | pass |
| `reads_both_ports` | 530.4 | 2.599 and 2.616 | fails on rate |
| `reads_both_ports_even` | 538.8 | 2.728 and 2.729 | pass |
| `reads_own_port` | 413.2 | 2.700 and 2.700 | fails on rate |
| `latency` | 812.5 | 2.225 and 2.219 | pass |
| `response_converge` | 468.0 | 2.728 on link 0 | pass |
| `polling_burst` | 722.7 | | pass |
| `flush_rate` | 541.7 | flushes 5.598 and 5.688 | pass |

The receive cuts change no figure at the pins: commit 342c4be, without them,
gave the same worst reads and rates to the tenth of a nanosecond. The worst
read of `bucket_neighbour` rose from 864.4 ns on 389079c to 893.2 ns, 6.8 ns
under the 900 ns design target. The router's queue accounts for 11.1 ns of
it, and the rest was not traced, so another cycle on the read path would
leave almost no margin. Every case ran one
seed.

## Run with the acknowledgment settle rule

The testbench of this run ends a hit on an acknowledged write when the slice
has settled the acknowledgment (How a read is judged), in place of the earlier
window of 2,000 ns after the WRITE_ACK at the pins. The RTL is that of
7928780. The case list ran in two halves side by side on one binary.

Reads taken out by each rule: a write not yet acknowledged at the pins, an
acknowledgment not yet settled by the slice, a parked read of the line ahead,
and full payload slots. The last rule column counts held reads that the
earlier window would also have taken out. Settle is the time from the
WRITE_ACK at the fabric receive pins to its settle, mean and maximum.

| Case | Worst read (ns) | Reads held | Not acknowledged | Not settled | Parked read ahead | Full slots | Earlier window only | Settle (ns) | Result |
|---|---|---|---|---|---|---|---|---|---|
| `nothing_ahead` | 412.7 | 200 | 0 | 0 | 0 | 0 | 0 | | pass |
| `read_behind_write` | 764.9 | 1,526 | 0 | 0 | 0 | 0 | 0 | 518.9 / 670.7 | pass |
| `bucket_neighbour` | 893.2 | 1,463 | 0 | 0 | 0 | 0 | 0 | 588.2 / 1,024.5 | pass |
| `write_credit_held` | 825.8 | 2,255 | 0 | 0 | 0 | 0 | 0 | 499.4 / 598.2 | pass |
| `payload_slots_held` | 764.8 | 1,992 | 0 | 9 | 0 | 30 | 0 | 495.1 / 607.5 | pass |
| `read_rate` | 522.3 | 4,000 | 0 | 0 | 0 | 0 | 0 | | pass |
| `reads_both_ports` | 530.4 | 5,000 | 0 | 0 | 0 | 0 | 0 | | fails on rate (2.599 and 2.616 M) |
| `reads_both_ports_even` | 538.8 | 5,000 | 0 | 0 | 0 | 0 | 0 | | pass |
| `reads_own_port` | 413.2 | 5,000 | 0 | 0 | 0 | 0 | 0 | | fails on rate (2.700 and 2.700 M) |
| `latency` | 812.5 | 4,312 | 0 | 0 | 0 | 0 | 0 | 506.7 / 667.4 | pass |
| `response_converge` | 468.0 | 3,000 | 0 | 0 | 0 | 0 | 0 | | pass |
| `polling_burst` | 722.7 | 1,075 | 1,674 | 57 | 12 | 0 | 73 | 931.0 / 1,579.4 | pass |
| `flush_rate` | 541.7 | 6,000 | 0 | 0 | 0 | 0 | 0 | | pass |

Only `polling_burst` reads lines that are written, and only
`payload_slots_held` besides it has reads of a written line at all. In
`polling_burst` the settle rule holds 73 more reads to the limit than the
earlier window did, and none of them was the worst read of the case, which
stays at 722.7 ns. No read of any case reached 900 ns. The worst reads and
rates are those of 7928780 to the tenth of a nanosecond, and the same two
read-rate cases fail. An acknowledgment settles up to 1,579 ns after its
WRITE_ACK at the pins, when it starts the examination of a line with parked
reads, and 1,025 ns at most otherwise, so the earlier window of 2,000 ns
always ended after the settle.

The settle check was seen to fail. With the report at the end of a release
examination taken out of a copy of the testbench, `polling_burst` failed with
174 acknowledgments of port 0 left unsettled, and the rule took 327 reads out
as behind an unsettled acknowledgment instead of 57:

```
FAIL: every acknowledgment that a slice took was reported settled once (0 unmatched reports, 174 and 0 left)
```

## Time stamps

The link partners stamp the pins they drive and sample.

| Stamp | Pins | Edge |
|---|---|---|
| Request arrives | requester receive pins | the end of the last bit of the frame's final symbol (CRC low byte), on whichever lane finishes last, taken at the serializer edge that starts the next bit on that lane |
| Request leaves | fabric transmit pins | the forwarded clock edge that launches bit "a" of the start symbol K27.7 on lane 0 |
| WRITE_ACK arrives | fabric receive pins | as for a request that arrives |
| Response or credit word leaves | requester transmit pins | the forwarded clock edge that launches bit "a" of the lane 0 symbol (K27.7, K28.3) |

A request is matched to its fabric frame by requester and host tag. A run with
pin measurements checks that no frame was replayed in either direction, so every
stamp is of a first copy, and that every read and flush left its own fabric link
exactly once. The slow reads that a run prints are marked class b when a WRITE
of their own requester link to their own port ended at the pins within the
400 ns before them, and class a otherwise. Inside the core the testbench also
records when a read's header is read out of its receive queue, when the slice
takes and forwards it, and when its last word enters the transmit crossing,
and for every acknowledgment when the slice takes it and when it settles it.

## Earlier case list

The runs below used the earlier three cases and the earlier checks, which
timed reads in classes a and b and checked the read rate at the fabric pins.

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

### Run with retention, the SRAM controller and the link restart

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

### Latency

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

### Rates and responses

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

### Failures and causes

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

### Checks seen to fail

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

### Not checked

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

### Run on commit a022286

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

### Run on commit c15b0cd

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

### Run on commit dd281bc

Commit dd281bc has the RTL of 709c75e (the mends of the defects found at the
pins) and the monitor that ends a read's exemption when the slice has settled
the acknowledgment of its line. All 13 cases ran on one binary, one seed each.
11 pass. `reads_both_ports` and `reads_own_port` fail on their rates, as on
7928780.

| Case | Worst read or flush | Rate | Exempt: unacknowledged write, unsettled acknowledgment, parked read, full slots | Former window only |
|---|---|---|---|---|
| nothing_ahead | 413.7 ns | | 0, 0, 0, 0 | 0 |
| read_behind_write | 762.5 ns | | 0, 0, 0, 0 | 0 |
| bucket_neighbour | 889.1 ns | | 0, 0, 0, 0 | 0 |
| write_credit_held | 817.5 ns | | 0, 0, 0, 0 | 0 |
| payload_slots_held | 770.2 ns | | 0, 13, 0, 26 | 0 |
| latency | 824.8 ns | | 0, 0, 0, 0 | 0 |
| response_converge | 474.1 ns | 2.728 M READ_RESP on link 0 | 0, 0, 0, 0 | 0 |
| polling_burst | 747.2 ns | | 1,634, 54, 8, 0 | 55 |
| read_rate | 522.3 ns | 2.707 M reads together | 0, 0, 0, 0 | 0 |
| reads_both_ports_even | 533.4 ns | 2.729 and 2.728 M | 0, 0, 0, 0 | 0 |
| reads_both_ports | 528.4 ns | 2.612 and 2.613 M (fail) | 0, 0, 0, 0 | 0 |
| reads_own_port | 414.7 ns | 2.698 and 2.701 M (fail) | 0, 0, 0, 0 | 0 |
| flush_rate | 510.2 ns | 5.615 and 5.717 M FLUSH_DONE | 0, 0, 0, 0 | 0 |

"Former window only" counts the reads that the fixed 2,000 ns window after a
WRITE_ACK would have exempted and that are now held to the limit. No read or
flush reached 900 ns, and no settle report went unmatched.

## The middle-node rule and the registered decide pulse

Commit a754bcc holds a read or flush behind an acknowledgment or unlink that
frees a node between two others until its table writes, and sends the slice's
decide pulse from a register. All 13 cases ran on one binary of that commit,
one seed each, and 11 pass. `reads_both_ports` and `reads_own_port` fail on
their rates, as before.

| Case | Worst read or flush | Rate | Exempt: unacknowledged write, unsettled acknowledgment, parked read, full slots | Former window only |
|---|---|---|---|---|
| nothing_ahead | 414.8 ns | | 0, 0, 0, 0 | 0 |
| read_behind_write | 773.5 ns | | 0, 0, 0, 0 | 0 |
| bucket_neighbour | 912.8 ns | | 0, 0, 0, 0 | 0 |
| write_credit_held | 829.5 ns | | 0, 0, 0, 0 | 0 |
| payload_slots_held | 780.1 ns | | 0, 9, 0, 31 | 0 |
| latency | 823.3 ns | | 0, 0, 0, 0 | 0 |
| response_converge | 471.0 ns | 2.727 M READ_RESP on link 0 | 0, 0, 0, 0 | 0 |
| polling_burst | 720.4 ns | | 1,644, 47, 6, 0 | 59 |
| read_rate | 521.1 ns | 2.707 M reads together | 0, 0, 0, 0 | 0 |
| reads_both_ports_even | 537.1 ns | 2.728 and 2.728 M | 0, 0, 0, 0 | 0 |
| reads_both_ports | 521.7 ns | 2.603 and 2.605 M (fail) | 0, 0, 0, 0 | 0 |
| reads_own_port | 412.9 ns | 2.699 and 2.702 M (fail) | 0, 0, 0, 0 | 0 |
| flush_rate | 519.3 ns | 5.566 and 5.715 M FLUSH_DONE | 0, 0, 0, 0 | 0 |

One read of 1,463 in `bucket_neighbour` reached 912.8 ns, over the 900 ns
target and within 1 us (903.7 ns on ccca0ea). It was not traced. The same
cases on 42b894d, the round that was taken back, gave the same worst reads.
