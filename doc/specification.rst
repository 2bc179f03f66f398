===========================
Fabric bridge specification
===========================

Design
======

The fabric bridge joins two requester links to two fabric links on one
LFE5U-85F (CABGA756, speed 8). Sixty-four requesters (32 on each
requester link) send line writes, reads, flushes and fences. The bridge routes
every request by its line address to one of two fabric ports, checks it against
that port's table of unacknowledged writes, and sends it on the port's fabric
link to the memory nodes. The memory nodes acknowledge writes in any order.
Read responses, flush completions and fence completions go back on the
requester link that owns the requester.

For every write that the fabric has not acknowledged, the port's tracker slice
keeps an entry (4,096 a port), and the payload stays in external SRAM so that
the write can be resent after a timeout. A read or flush of a line with an
outstanding write waits in the stall queue until the acknowledgment deletes
that write. Each requester has an acknowledged-sequence frontier, and a fence
completes against it.

Everything between the link crossings runs in the 90 MHz core domain. The
formats of messages, frames, control words and registers are given in the
*Fabric bridge interface*, and pins and banks in the *Pin and bank plan*.

Units
=====

.. list-table::
   :header-rows: 1
   :widths: 22 10 12 8 6 42

   * - Unit
     - Count
     - Clock
     - LUTs each
     - EBR each
     - Job
   * - Link endpoint
     - 4
     - own ``rx_clk``, shared ``tx_clk``
     - 3,000
     - 8
     - gearing, deskew, 8b/10b, framing, CRC-16, ping-pong receive
       buffers, replay, credits, transmit queues
   * - Classifier
     - 2
     - core
     - 1,200
     - 1
     - decode, window check, write payload buffer, fences to the frontier
   * - Port router and port transmit
     - 2
     - core
     - (in classifier)
     - 0
     - merge both classifiers into one slice, copy payloads into the fabric
       transmit stream
   * - Tracker slice
     - 2
     - core
     - 6,500
     - 24
     - hash, probe, chain walk, insert, delete with unlink, SECDED
   * - Stall queue and wake-up
     - 2
     - core
     - 3,000
     - 8
     - per-line queues of waiting requests and stalled write payloads
   * - Requester frontier
     - 2
     - core
     - 2,500
     - 2
     - frontier and window of 32 requesters, fence completion, EPOCH
   * - Payload retention and resend
     - 2
     - core
     - 2,000
     - 4
     - payload to SRAM, departure time per entry, timeout scan, resend
   * - SRAM controller
     - 1
     - ``sram_clk``
     - 1,800
     - 4
     - two 36-bit pipelined ZBT parts as one 72-bit port with SECDED
   * - Management port
     - 1
     - ``mgmt_clk``
     - 2,500
     - 2
     - 8-bit multiplexed bus, registers, counters, per-domain resets

The LUT and EBR figures are the requirements' estimates (46,700 LUTs of
83,640 and 116 EBR of 208). They are neither padded nor cut to be met.

Request flow
============

A frame that arrives on a requester link is held in one of two alternating
receive buffers and released into the core only when its CRC-16 matches, in
the manner of the ping-pong derandomizer FIFOs of the *GTK_DataLinksToDDRBuffer
module description* (section Overview). A frame that fails is cleared whole and
recovered by link-level replay. The receive domain sorts committed frames by
type and port into three crossing queues: port 0 requests, port 1 requests,
and fences with frontier settings.

The classifier of each requester link reads its two port queues and its fence
queue. It checks a write's sequence against the requester's window, stores the
payload in a slot of its payload buffer (32 slots a port) and passes a request
descriptor to the port router. The port router takes whole requests from the
two classifiers in turn. The tracker slice allocates an entry for every write,
advancing the entry's generation and filling in the fabric tag, and then
either forwards the request at once or stalls it in the stall queue, as the
ordering rules below decide.

The port transmit unit copies a forwarded write's payload into the fabric
transmit stream and into the retention unit, which writes it to SRAM. Write
acknowledgments from the fabric enter the slice on their own queue, delete
their entries and wake the line's stalled requests. Freed writes are reported
to the frontier of their requester, which advances and completes fences.

Ordering rules
==============

These rules are the protocol that the message-level model checks. They are the
plan's rules with the changes that were settled after its review.

#. A line always maps to the same fabric port (the port-select function of the
   interface document). A fabric link delivers requests in link order, and a
   memory node performs the requests to one line in arrival order. Only write
   acknowledgments come back out of order. A write is always a whole 64-byte
   line.
#. A write is given a table entry on arrival, and the entry's generation
   advances at that allocation only. Its payload goes to the SRAM slot of the
   entry.
#. A line is busy while it has stalled requests. A read or flush is stalled
   if its line has an outstanding write, is busy, or is on the overflow list.
   Otherwise it is forwarded at once.
#. A write to a busy line is stalled behind the waiting requests. It keeps its
   entry, and its payload moves into the stall queue so that a release reads
   nothing back. A write whose line has only outstanding writes is forwarded at
   once.
#. Stalled requests of one line are released in arrival order. The delete, the
   examination of the line's queue and the release are one step of the slice
   pipeline, and later probes of the line see its result. A write at the head
   is forwarded and becomes outstanding. A read or flush at the head is
   forwarded only while the line has no outstanding write, and otherwise the
   examination stops. A released request goes to the transmit crossing without
   a second probe.
#. Each fabric port has two crossings into the transmit domain. New reads and
   flushes take the read crossing, and every other message the write
   crossing, written in slice order. The transmit side takes new frames from
   the read crossing first, and from the write crossing's two queues only when
   it is empty, in strict priority: released reads and flushes, then every
   write (new, released and resent) in crossing order. A lower queue is served
   only when every higher one is empty, and never because the head of a higher
   one is waiting for fabric credit. The crossing writer holds each message
   until every read decided before it has been committed for replay (Order
   between the two crossings), so a write never passes a read of its line.
#. An acknowledgment whose epoch and generation match a live entry detaches
   that entry and every older entry of its line in one pipeline step. The
   detached entries are freed, reported to the frontiers and return their
   write credit later, in cycles that probes do not use. An acknowledgment of a
   free entry, of a detached entry that is not yet freed, or with another epoch
   or generation is stale. It is dropped and counted. Every copy of a write
   carries the same tag, so the acknowledgment of any copy counts.
#. A live write whose last copy entered the transmit crossing longer than the
   resend timeout ago is resent, unless a newer write of its line has entered
   the crossing since. That newer write supersedes it, because its
   acknowledgment completes every older write of the line. A copy is admitted
   into the crossing only while its entry is live and not superseded, so a copy
   never follows a newer write of its line. The resend does not make the line
   busy, and a write that arrives meanwhile is forwarded and cancels it. A
   delete ends the entry in the retention unit at once, with any resend of it.
   A copy that enters the crossing after the acknowledgment but before the
   delete reaches the retention unit is still sent, and it carries the data
   that the line already holds. The timeout restarts when the copy enters the
   crossing.
#. A write whose sequence is outside its requester's window of 1,024, or from
   a requester whose frontier has not been set since the last core reset, is
   dropped, counted as a protocol error and raises the management interrupt.
   The classifier never holds a write for its window. It waits only when all
   32 payload slots of the write's port are in use.
#. A fence from requester r with sequence s completes when
   (frontier(r) - s) mod 65,536 < 32,768, that is, when every write of r below
   s is acknowledged. Its FENCE_DONE carries s and the frontier, and goes out on
   the requester's link.
#. A received frame is acknowledged at link level only after it has been
   committed to its crossing queue. Link sequence numbers, the replay buffer,
   credit totals and the crossing FIFOs survive a retrain and a reset of the
   transmit domain.
#. A requester link admits reads and flushes only up to its outstanding-read
   credit (pool 7, 12 a link), which matches its response buffer, so responses
   never back up into a fabric link. Write acknowledgments cross from each
   fabric link in their own queue.

A bucket holds at most 8 line nodes. A write to a new line whose bucket is full
keeps its entry, is forwarded as rule 4 allows, and is placed on the slice's
overflow list (8 lines, compared by every probe). Further writes of that line
join it there, and reads and flushes of it are stalled. When a node of the
bucket is freed, the oldest overflow line of that bucket is inserted into the
bucket in a spare cycle, with its entries and its stalled requests.

Clocks
======

.. list-table::
   :header-rows: 1
   :widths: 18 16 34 32

   * - Clock
     - Frequency
     - Source
     - Logic
   * - ``ref_clk``
     - 25 MHz
     - board oscillator
     - PLL references only
   * - ``core_clk``
     - 90 MHz
     - core PLL CLKOP, VCO 720 MHz / 8
     - classifiers, routers, slices, stall queues, frontiers, retention
   * - ``sram_clk``
     - 120 MHz
     - core PLL CLKOS, VCO 720 MHz / 6
     - SRAM controller
   * - ``sram_cap_clk``
     - 120 MHz, phase from the SRAM budget
     - core PLL CLKOS2
     - SRAM read-data capture registers only
   * - transmit edge clocks
     - 300 MHz
     - CLKOP of the left and of the right transmit PLL (VCO 600 MHz),
       through ECLKSYNCB in each link bank
     - ODDRX2F of the requester links (left) and fabric links (right)
   * - ``tx_clk``
     - 150 MHz
     - right transmit PLL CLKOS
     - transmit framing of all four links, fabric-link DDR cells
   * - ``tx_clk_left``
     - 150 MHz
     - left transmit PLL CLKOS
     - requester-link DDR cells, fed from ``tx_clk`` through an eight-word
       elastic buffer
   * - ``mgmt_clk``
     - 50 MHz
     - left transmit PLL CLKOS2, VCO 600 MHz / 12
     - management port, registers, DELAYF control
   * - receive edge clock of link i
     - 300 MHz
     - forwarded clock on the bank's PCLKT pin, ECLKSYNCB
     - IDDRX2F of link i
   * - ``rx_clk[i]``
     - 150 MHz
     - CLKDIVF /2 of the receive edge clock
     - receive gearing, decode, deskew, framing, CRC and commit of link i

A PLL output reaches only the edge clocks of its own side, so each side has its
own transmit PLL. Both lock to the same reference, so the elastic buffer's fill
wanders only by jitter. It adds about 53 ns to the requester transmit path and
nothing to the fabric transmit path, which carries the latency-bound reads.

The four receive domains use the four CLKDIVF of the device (two a side). The
link endpoint's receive ports are in ``rx_clk[i]``, the CLKDIVF output, and
only the IDDRX2F see the receive edge clock. The forwarded clock is not
shifted. Instead every receive data lane passes through a DELAYF that starts
at 32 taps, about a quarter clock period at an assumed 25 ps a tap, and the
management port trains each lane's tap. Transmit lanes and forwarded transmit
clocks have a DELAYF too, starting at 0 taps. Sites, pins and edge-clock
assignments are in the *Pin and bank plan*, and every clock crossing is listed,
with its synchronizer and its routed-delay bound, in the clock and reset plan.

Resets
======

Each clock domain has its own reset, asserted asynchronously only by the
whole-bridge reset and otherwise synchronously, and always released
synchronously to the domain's clock. The management port can hold any domain
in reset alone (the RESET_CTRL register). The other side of every crossing
sees a synchronized "in reset" flag of the domain behind it.

No port accepts a transfer while the logic behind it is in reset. A ready
signal, a crossing FIFO's "not full", a credit or a bus strobe is withheld for
the whole reset and asserted no earlier than the first cycle after the reset
is released. The access in that first cycle must succeed.

A register or handshake crossing starts no request while its own domain or
the domain it writes to is in reset, and a domain in reset answers none. A
request that was already on its way when the reset began waits, and is
answered in the first cycle after the reset. A value written during the reset
leaves once the flag of the reset domain has cleared at the sender. The
credit totals of a link are the one exception. They cross to the transmit
domain also during a core reset, because they restart at the pool sizes as
the reset starts.

.. list-table::
   :header-rows: 1
   :widths: 16 42 42

   * - Reset
     - What it clears and what it stops
     - What survives
   * - Whole bridge (``reset_n``, loss of lock of any PLL, or BRIDGE_RESET)
     - Every domain, asserted asynchronously. Tables, queues, frontiers, link
       sequence state, credit totals and counters are cleared, and the epoch
       restarts at 0. RESET_CAUSE records why. Outstanding writes are lost.
       When it ends, a start-up sequencer in ``mgmt_clk`` stops the edge
       clocks, releases the CLKDIVF and DDR cells while they are stopped and
       restarts them, so every gearbox starts on the same edge. The link
       domains leave reset only after that sequence. A link's transmit logic
       and the core side of its crossings take their reset from the link's
       receive reset, so they leave it only once that link's forwarded clock
       runs. Until then each of the link's four data lanes is held low and
       carries no symbol, while the link's own forwarded clock output runs
       from the end of the start-up sequence.
     - Nothing. The bridge's link sequences restart at 0, and each link is
       brought back into step with its partner by the SYNC handshake of the
       interface document (section Restart of one end).
   * - Core
     - Classifiers, routers, slices, stall queues, frontiers, retention and
       port transmit. A frame that the core had partly read from a receive
       crossing is dropped. Outstanding writes and pending fences are lost and
       every frontier is unset. The epoch advances by one (mod 4). The credit
       totals that the bridge grants the hosts restart at the pool sizes as
       the reset starts. The slices and frontiers initialize their tables (at
       most 4,096 core cycles, 45.5 us), then each requester link sends EPOCH.
     - Link state of all four links, whole frames waiting in the receive
       crossings (they are offered to the core in the first cycle after the
       reset), frames already in the transmit crossings and queues (they are
       still sent), the SRAM contents, counters.
   * - SRAM
     - The controller's state machine and pins (outputs go idle, with chip
       enable deasserted). A command is popped from its FIFO only after its last
       word is done, so a burst cut by the reset is performed again.
     - The command and write-data FIFOs and their contents, the SRAM
       contents. Reads in progress are performed again, so nothing is lost.
       While it lasts, port transmit cannot hand payloads to retention, so
       the writes and released requests of both ports wait once one WRITE a
       port has passed. New reads and flushes go on through the read
       crossings until every payload slot of their port is in use.
   * - Management
     - Bus interface, strobe synchronizers, interrupt status and the snapshot
       store. The AD pins are not driven and strobes are ignored. Writing 1 to
       RESET_CTRL bit 7 starts it.
     - Every control register (reset controls, taps, timeout, masks), so the
       bridge keeps running as configured, and the crossings to other
       domains, which start and answer no request during the reset.
   * - Transmit
     - Framer, 8b/10b encoders, gearing and the control-word scheduler of all
       four links. Lanes send alignment columns and the forwarded clocks keep
       running. Afterwards every link resends from its oldest unacknowledged
       frame, so a frame cut by the reset is repeated.
     - Link sequence numbers, replay buffers, transmit crossing FIFOs and class
       queues, credit totals (sent and received).
   * - Receive, one link (retrain, lost forwarded clock, or RESET_CTRL)
     - Gearing, lane alignment, deskew, decoders, framer and the ping-pong
       buffers of that link. A partly received frame is dropped. After lanes
       are aligned again the receiver sends one NAK with the expected
       sequence, so the far end resends without waiting for its replay
       timeout.
     - Expected and last committed sequence, crossing FIFO pointers and
       contents, credit totals received from the far end, the link's
       counters, and all core state.

A retrain or lost-clock reset of a receive domain is asserted synchronously to
``rx_clk``, one cycle after a registered gate has blocked new commits into the
crossing. A lost forwarded clock therefore holds its reset request until
``rx_clk`` runs again, and no commit can be half done when the reset takes
effect. Only the whole-bridge reset is asserted asynchronously. Loss of lock
of a local PLL is a board fault, and the guarantee that no table state is lost
covers a lost forwarded clock and a retrain only.

Either end of a link can be reset alone. The reset of a link end keeps the
sequence that the end expects next, its next sequence, its replay buffer and
its queues, and clears its credit and control state. The end sends SYNC with
RESTART and the sequence it expects, and its partner retires every frame
before that sequence from its replay buffer, resends the rest, lowers the
credit totals it grants by the credit that the far end had taken, and answers
with the sequence it expects itself, from which the restarting end resends.
Neither end moves the sequence it expects, so a frame that arrives again after
a restart is dropped as a duplicate, and every committed frame is performed
exactly once. Neither end touches a queue, table or retention state of its
core. The bridge resets its link ends only with the whole-bridge reset, which
clears the sequences, and its RESTART carries the CLEARED flag, on which the
partner drops its replay buffer and continues at the bridge's sequence 0. A
far end that powers up does the same. Because the bridge comes out of its
whole-bridge reset through this handshake, it sends no NAK when a link first
comes up.

A far end repeats RESTART until it has the answer. The partner takes a
RESTART as a repeat when it carries the sequence of the last one taken and
no frame, ACK or NAK of the far end has arrived since, and then only answers
it and rewinds. A far end that is reset again after it has committed frames
reports a later sequence, so it is never taken as repeating and no credit is
lost.

After a core reset the host must reset its consumed credit counts to 0 on
EPOCH and send FRONTIER_SET for each of its requesters before their writes.
Frames that the host sent before it saw EPOCH can still arrive after the
reset, from its transmit queue, its replay buffer, the wire or the receive
crossing, where frames wait through the reset. Their credits belong to the
counts that the host discarded, so they must not return credit into the new
totals. The host therefore marks every request with the epoch of the last
EPOCH it received (``H[5:4]``), and the classifier drops a request whose mark
is not the current epoch, returns no credit for it and counts it as a dropped
message. The pools of frames and write entries (0, 1, 2, 5, 6
and 8) then never exceed their sizes after a core reset. The mark has two
bits, so an old request would be taken only after four core resets with no
EPOCH sent between them, that is, core resets less than 45.5 us apart.

Write acknowledgments that wait in a fabric link's receive crossing carry
the old epoch and are dropped by the slice as stale. Read responses and flush
completions that wait there are passed to the host like those that arrive
later, and a host that has seen EPOCH discards those it no longer expects.

The rate grants of pools 3 and 4 restart at the reset, and only frames with
the current epoch mark count as received afterwards. Pool 7 restarts at 12,
and a response that leaves a requester link after the reset starts and before
that link's EPOCH returns no credit. Its read was taken before the reset,
because a host sends no read with the new mark before it has EPOCH, and its
credit belongs to the counts that the host discards. Pool 7 therefore reads 12
when EPOCH arrives, and only a response of an earlier read that leaves after
EPOCH can raise it above its size.

EPOCH leaves at least 4,096 core cycles (45.5 us) after the reset ends. Let m
be the reads and flushes of a link that were outstanding at a reset and are
answered only after its EPOCH. The excess after that reset is m. While it
lasts the host can have at most 12 + m reads outstanding, so the excess after
the next reset is at most 12 + m. The read round trip measured under Budgets
is a few microseconds, so every response of an earlier read leaves long before
EPOCH, m is 0 after every reset and pool 7 never exceeds 12. A fabric that
holds a read longer than 45.5 us adds one credit of excess for each such read,
at most 12 a reset plus what the previous reset left, and a reset whose
earlier reads are all answered before its EPOCH ends the excess. The requester
link's transmit crossing holds 26 long messages, so the responses fit while
the excess is at most 14. The bound holds while each EPOCH leaves before the
next core reset starts, because the first EPOCH to leave after a reset ends
the window, and an EPOCH still queued from an earlier reset would end it
early.

Budgets
=======

Links
-----

A link direction has four lanes at 600 Mb/s, 2.4 Gb/s raw or 1.92 Gb/s after
8b/10b coding. In ``rx_clk`` and ``tx_clk`` terms that is 16 raw bits a
150 MHz cycle, 1.6 decoded bytes a cycle and 240 MB/s. A column (one byte on
each lane) takes 2.5 cycles, 16.7 ns.

.. list-table::
   :header-rows: 1

   * - Frame
     - Bytes
     - Columns
     - Time on the wire
     - Frames a second
   * - Short (READ, FLUSH, FENCE, WRITE_ACK, completions)
     - 16
     - 4
     - 66.7 ns
     - 15 M
   * - Long (WRITE, READ_RESP)
     - 80
     - 20
     - 333 ns
     - 3 M

These are upper bounds. An alignment column at least every 256 columns takes
0.4 %, and ACK, NAK and credit words take further columns between frames.

Tracker slice
-------------

At the requirements' load a slice sees 30 M lookups (both requester links
sending 16-byte reads to its port, 2 x 15 M), 6 M inserts and 6 M deletes a
second, 42 M operations against 90 M cycles. Several operations are in flight
at once, so the budget is counted in the cycles of each shared resource.

The slice keeps four tables in block RAM, each read on one port and written on
the other: bucket words (2,048), link words (4,096, the successor of each
node and its key), line nodes (4,096) and entries (4,096). A probe reads its
bucket word, which carries the head node's key, and then one link word for
each further node of the chain. Two walk contexts take turns on the link read
port, context 0 in even cycles and context 1 in odd cycles. A walk compares
the raw word as soon as it leaves the block RAM and uses its raw pointer for
the next read, and checks the word's SECDED syndrome one cycle later, so a
step takes two cycles and a corrected word adds two more. An operation holds
its context for 2w + 2 cycles, where w is the number of words it evaluates:
w = max(k, 1) for a probe that finds no node and w = k for one that finds its
node (k line nodes compared), and one more for an acknowledgment whose node
has a successor. A bucket holds at most 8 line nodes, so a probe is forwarded
at most 18 cycles (200 ns at 90 MHz) after it is taken, unless it waits for an
older writer of its bucket. Lines on the 8-line overflow list are compared at
issue and skip the walk.

.. list-table:: Port use per operation, as reads and writes (k line nodes compared)
   :header-rows: 1

   * - Operation
     - Bucket
     - Link
     - Node
     - Entry
     - Context cycles
   * - Lookup (READ, FLUSH), no node
     - 1, 0
     - max(k,1), 0
     - 0, 0
     - 0, 0
     - 2 max(k,1) + 2
   * - Lookup, node found (stall)
     - 1, 0
     - k, 0
     - 1, 1
     - 0, 0
     - 2k + 2
   * - Insert (WRITE), line with a node
     - 1, 0
     - k, 0
     - 1, 1
     - 0, 1
     - 2k + 2
   * - Insert, new line, bucket below 8 nodes
     - 1, 1
     - max(k,1), 1
     - 0, 1
     - 0, 1
     - 2 max(k,1) + 2
   * - Insert, new line, full bucket (overflow list)
     - 1, 0
     - 8, 0
     - 0, 1
     - 0, 1
     - 18
   * - Acknowledgment check, ahead of the pipeline
     - 0, 0
     - 0, 0
     - 1, 0
     - 1, 0
     - none
   * - Acknowledgment (WRITE_ACK), node keeps live writes
     - 1, 0
     - k or k+1, 0
     - 1, 1
     - 0, 0
     - 2w + 2
   * - Acknowledgment, node empties and is unlinked
     - 1, 1
     - k or k+1, 1 for a middle node
     - 1, 1
     - 0, 0
     - 2w + 2
   * - Reclaim of one detached entry
     - 0, 0
     - 0, 0
     - 0, 0
     - 1, 1
     - none
   * - Overflow reinsertion
     - 1, 1 if it fits
     - 1, 1 if it fits
     - 0, 0
     - 0, 0
     - 4

The free entries and nodes come from their pools without a walk. Every insert
takes an entry and every new line a node, and the pools refill their ready
queues from the tables' spare read cycles.

Every forwarded write, new or released, names in ``fwd_supersede_valid`` and
``fwd_supersede_entry`` the youngest live write of its line that is not
detached (the node's tail while its live count is not zero), overflow lines
included, and both fields are 0 for a read, a flush or a write to a line with
no live write. Every done report carries the entry it frees in
``done_entry``.

A freed entry is appended to the tail of the free-entry pool, which hands out
entries first in, first out, and it is not handed out again for at least
512 us. The pool samples its tail every 64 us (5,760 core cycles,
parameter ``QUARANTINE_TICK``) and keeps the last eight samples, and its head
stops at the oldest one, so an entry waits between 512 and 576 us. The 8-bit
generation of an entry advances only at allocation, so a tag returns only
after 256 allocations of its entry, which take at least 256 x 512 us = 131 ms
from the free. An acknowledgment that arrives less than 131 ms after its
entry was freed, and so less than 131 ms after the last copy of its write
left, can therefore never match a live write other than its own. That is four
times the longest resend timeout of 32,767 us. A core reset restarts the
generations and the quarantine, and the epoch in the tag keeps older
acknowledgments stale unless four core resets come within that time.

The quarantine makes a write wait for an entry only when the writes that were
outstanding at the port 576 us earlier, plus the writes taken since, exceed
4,094, because every entry freed before that time is available again and a
write is taken only while two entries are ready. The two requester links
deliver at most 6 M writes a second to a port (3 M long frames a second each),
or 3,456 in 576 us, so a write can wait only when more than 638 writes were
outstanding 576 us before. At the full write rate that needs an acknowledgment
latency above 106 us, against about 2 us in normal traffic. Such a write is
held at the request port until two entries are out of quarantine and not
promised to the writes in flight, for at most 576 us, and the reads and
flushes behind it wait with it. Acknowledgments go on meanwhile. A write that
waited for its entry in the commit stage would hold up, in issue order, the
acknowledgments whose frees end its wait.

The entry table word of a free entry holds the entry's place in the pool. When
a pool word cannot be corrected, the slice reads the entry table in the cycles
that the reclaim walk and the acknowledgment check leave free, finds the free
entry whose word names that place, and appends it to the pool again. The scrub
reads at most 4,096 words, about 46 us at 90 MHz when the port is idle. One
place is recovered at a time, and a second uncorrectable pool word during a
recovery, or an uncorrectable word of the lost entry itself, loses that entry
until the next core reset. Every uncorrectable word is counted in
``count_ecc_uncorrectable``.

An overflow reinsertion uses an issue cycle that no request or acknowledgment
wants. Once it has waited 32 cycles it takes the next issue cycle of its
parity ahead of both, so the oldest overflow line of a bucket is back in the
bucket within 100 cycles of the acknowledgment that frees a node of that
bucket, unless a release examination holds the bucket. The release engine's
unlink still goes ahead of an urgent reinsertion, because the reinsertion can
be waiting for the engine to let go of the line, and the engine lets go only
once its unlink has issued. With a read arriving in
every cycle ``make tracker-limits-test`` measures 80 cycles.

The two walk contexts bind first. At 42 M operations a second they need
42 M x (2w + 2) of their 2 x 90 M cycles, which holds for a mean w of at most
1.14. Lookups of lines with no outstanding write then walk about one word
each. In normal traffic the table holds only the writes of one acknowledgment
round trip (6 M writes a second x 2 us = 12 lines a port), so chains are short
and w is near 1: the slice runs at 93 % of its context cycles. The bucket port
carries 42 M reads and the link port 42 M walk reads and the pool refills,
about half of each. The acknowledgment check takes 10 cycles an
acknowledgment, one at a time, which caps deletes at 9 M a second.

Only one acknowledgment is between issue and C5 at a time, and none issues
while the release engine examines a line, so that an acknowledgment that finds
its node stalled always finds the engine free. This lowers the delete rate below
the check's 9 M a second, and an examination holds the acknowledgments of the
port for as long as it lasts, up to 22.9 us for the longest list (Stall queue
and wake-up). Reads and flushes wait for neither, so the latency sum does not
change.

The development testbench measures 2.0 cycles a lookup on short chains,
5.0 cycles a write to a new line (bound by the node pool's refill), 12.6
cycles an acknowledgment (7.2 M deletes a second), and 30.1 M lookups with
6.0 M inserts and 6.0 M deletes a second for a mixed stream of five lookups to
one write to one acknowledgment (``make tracker-dev-test``). The mixed stream
is within about 7 % of the contexts' limit of 45 M one-word operations a
second.

The 30 M lookups a second hold only while chains are short. With the table
full (4,096 lines in 2,048 buckets, a mean chain of 2 and w about 2.14) the
contexts carry about 29 M operations a second. In the worst case every probe
walks a full bucket (k = 8, 18 context cycles) and the slice carries about
10 M operations a second, below the 15.5 M that the links and credits can
deliver to a port (3.5 M reads and flushes, 6 M writes and 6 M
acknowledgments). Both are listed limits.

Overflow list size
------------------

Each slice has 8 overflow places (``OVERFLOW_LINES``). A line goes on the list
only when its bucket already holds 8 line nodes, so the size follows from how
the lines of a port spread over its 2,048 buckets.

In normal traffic the table holds about 12 lines a port (The latency sum), and
a ninth line in one bucket has a probability of about 7 x 10^-25. The list
fills only when a fabric withholds acknowledgments and the table fills. With
4,096 lines hashed uniformly and independently, a bucket overflows with a
probability of 2.4 x 10^-4, and 0.60 lines overflow on average. The table
gives the probability that more than N lines overflow, as computed by
``scripts/overflow_tail.py``. The script takes the buckets as independent,
which slightly overstates the tail, because they share a fixed number of lines.

.. list-table:: Overflow lines at a full table (4,096 lines)
   :header-rows: 1

   * - N
     - P(more than N lines overflow)
   * - 1
     - 0.14
   * - 3
     - 1.6 x 10^-2
   * - 5
     - 1.4 x 10^-3
   * - 7
     - 1.0 x 10^-4
   * - 8
     - 2.7 x 10^-5
   * - 15
     - 1.4 x 10^-9

A full table fills a list of 8 places with a probability of 1.0 x 10^-4. With
4 places it would be 1.6 x 10^-2 and with 16 places 1.4 x 10^-9. While the
list is full the slice takes no requests, so 8 places keep the list's share of
a full table, which already puts reads over both latency figures, near 10^-4.
A place costs about 120 LUT4 and 85 flip-flops, so 8 places save about
930 LUT4 a slice against 16.

Writes in flight reserve places too. A write holds one from its take until C1
shows that its line has a node, and the slice takes no request while the lines
on the list and the reserved places reach 8. With a few lines on the list, a
burst of writes can therefore hold back every request, reads included, until
one of the writes reaches C1.

A host can aim lines at one bucket, because the bucket is a fixed fold of the
line address. The ninth to sixteenth new lines of one bucket fill the list,
and from the seventeenth the slice takes no request of any host until an
acknowledgment frees a node of that bucket, whose oldest overflow line is then
back within 100 cycles, or completes every write of an overflow line. The port
then takes about one new line of that bucket for each such acknowledgment, and
reads of other lines wait for those acknowledgments and miss the 1 us limit.
A list of 16 places only moves this to the 25th line.

The 30 M lookups a second and the 15 M short frames of a link
--------------------------------------------------------------

The requirements ask the slice to face 30 M lookups a second, and they also fix
the fabric link at 240 MB/s, which carries 15 M short frames a second. Both
requester links together can offer 30 M reads to one port, but that port's
fabric link can forward only 15 M, and the read credits that meet the latency
limit allow only about 3.2 M. The link rate is the external figure and it
governs the system: sustained reads a port are at most 15 M a second from the
link, and about 3.2 M from the credits. The 30 M figure stays the slice's own
target and is tested on the slice alone.

Latency of a read or flush
--------------------------

The RTL follows the read path of this section from commit 1295026.

A read or flush that hits no outstanding write must go from the last symbol of
its frame at the requester pins to the first symbol of its frame at the fabric
pins in under 1 us at any load, and the design target is 900 ns. The limit
applies to the worst read of every run, never to a percentile.

The two measurement points are this specification's reading of "within 1 µs of
arriving". The bridge stores a whole frame before it forwards it, so it is
timed as RFC 1242 (section 3.8, Latency) times a store-and-forward device, from
the last bit in to the first bit out. The worst case below is 897 ns. Measured
to the last symbol out it would be 964 ns, and measured from the first symbol
in to the last symbol out 1,030 ns, which misses the limit.

A read hits an outstanding write when, at the moment the slice takes it, a
write of its line is live, its line has stalled requests, or its line is on the
overflow list. Rule 3 stalls such a read or orders it behind the requests of its
line, and the limit does not cover it.

The figures of this section are derived from the register stages of the RTL
and are the design figures. ``make tb-latency`` times every read and flush at
the two measurement points, and its worst read or flush that hits no
outstanding write is given below for each case. Every case stays under the
900 ns target.

.. list-table:: Measured worst cases
   :header-rows: 1
   :widths: 26 16 40 18

   * - Case
     - Worst read (ns)
     - Rate (M a second)
     - Commit
   * - ``nothing_ahead``
     - 407.1
     -
     - 389079c
   * - ``read_behind_write``
     - 757.4
     -
     - 389079c
   * - ``bucket_neighbour``
     - 864.4
     -
     - 389079c
   * - ``write_credit_held``
     - 817.2
     -
     - 389079c
   * - ``payload_slots_held``
     - 756.2
     -
     - 389079c
   * - ``read_rate``
     - 522.3
     - 2.705 READ_RESP of both links together
     - 389079c
   * - ``reads_both_ports``
     - 509.3
     - 2.609 and 2.606 READ_RESP a link against 2.7, which fails
     - 389079c
   * - ``reads_both_ports_even``
     - 515.7
     - 2.728 and 2.728 READ_RESP a link
     - 389079c
   * - ``reads_own_port``
     - 405.7
     - 2.700 and 2.700 READ_RESP a link against 2.7, which fails by 0.004 %
     - 389079c
   * - ``latency``
     - 818.7
     -
     - 389079c
   * - ``response_converge``
     - 465.0
     - 2.728 READ_RESP on link 0
     - 389079c
   * - ``polling_burst``
     - 746.8
     -
     - 389079c
   * - ``flush_rate``
     - 496.0
     - 5.621 and 5.717 FLUSH_DONE against 5.52
     - 389079c

The miss of ``reads_both_ports`` comes from the uneven spread of its reads over
the ports, which Responses derives. ``reads_own_port`` runs on its floor, for the
reason given under Each link reading its own port.

The read path
~~~~~~~~~~~~~

The framer keeps the 12 header bytes of each of its two frame buffers in
registers as the columns arrive. Each port queue of a requester link gets a
header lane, a 16-entry asynchronous FIFO in distributed RAM with a Gray count
of entries, and the fence queue becomes a header lane alone. A host that keeps
its pool p (pool 2 for the fence lane) has at most 8 frames in a lane, half its
depth, and a frame that finds its lane full is refused with a NAK. When the
commit takes a request frame, it writes the whole header with the frame length
into its lane through a registered 2:1 multiplexer. A write's 16 payload words
go to a payload queue in block RAM that is 72 bits wide (two EBR a queue). The
frame buffers hold the odd and the even message words in two halves of
distributed RAM, so that one entry of both halves is a data pair. The copy reads
the frame buffer as two 32-bit halves and moves 64 bits a cycle from the cycle
in which the commit takes the frame, so it takes 8 ``rx_clk`` cycles (53 ns).

A frame is published in one step: its lane entry becomes visible, the expected
sequence advances and the ACK may cover it. A short frame is published at its
commit, and a write only when its last payload word is in the payload queue,
9 cycles after its commit. A frame behind a write ends on the wire at least one
short frame (10 cycles) later, so it never waits for the copy. A retrain or a
lost forwarded clock that cuts a copy leaves nothing visible. The payload
queue's write pointer that survives the receive reset is the published one, the
expected sequence still names the write, and the NAK after the retrain makes the
host resend it.

The core reads a lane entry through a LUT RAM read and its register, two cycles
after it sees the synchronized count. Each lane has its own request decoder,
which takes one header a cycle, so a read waits only for headers of its own
lane, and those ended on the wire at least 67 ns before it. Every header then
passes the decoder, the window check and the port router in four registered
stages, one header a cycle in lane order. The router's input queue is the
fourth, because the classifiers lie across the die from the router. The decoder sends the frontier its
window query, and the answer comes back two cycles later at the router's input,
so a read and a write take the same stages. A read behind a write therefore
waits neither for the write's payload nor for its window check.

The classifier passes a write's header to the port router once its window check
is done and it has a payload slot. A payload copier moves the 8 payload words
from the payload queue into the slot (16 words of 32 bits, 16 core cycles) and
sets the slot's filled flag. Port transmit and the stall queue read a slot only
when it is filled. The copier takes payloads in the order of the write headers
of its lane, so it needs no tag, and it skips the payload of every write that
the classifier drops. Every request whose epoch mark (H[5:4]) is not the current
epoch is dropped this way, so after a core reset the frames still in the receive
queues leave them as pairs of header and payload, and no pointer jumps. A core
reset can also cut a payload whose header the core has already popped. The
endpoint then drops the rest of that payload and counts it as a frame cut by a
core reset.

The type and owner checks move to the commit. A frame of a type that a
requester link does not carry, or whose requester belongs to the other link, is
committed at link level, dropped and counted. A request of the other link's
requester returns every pool it took. The commit reports its type, port and
mark, and the endpoint counts its pools in ``rx_clk`` under the epoch rule of
the rate grants (Read credits and read throughput). Pools 0, 1, 2, 5, 6 and 8
cross into ``core_clk`` as 4-bit Gray counts and add to the core's totals, and
pool 7 crosses into ``tx_clk`` and adds to the returns of departing responses.
A step that reaches either side while the core is in reset returns nothing,
because the totals restart then. The commit takes a frame at most every third ``rx_clk`` cycle, so a count steps
more slowly than either side samples it. A type that a requester link does not
carry takes no pool. The framer takes a frame's length
from its type, so a frame whose length does not match its type never reaches the
commit whole. It ends with a CRC error and is refused with a NAK.

The port router paces the reads and flushes of each requester link. It keeps two
tokens a link, adds one every 29 core cycles (322 ns), and passes a read or
flush only with a token. A read or flush without a token waits at the router,
which meanwhile takes the other link's requests. A host that obeys pool 3+p is
never held by the pacer, because its tokens come one core cycle sooner than the
grants of pool 3+p (333 ns), and the receive crossing moves a frame by at most
one cycle. After a link's port queue has been blocked by a write that waits for
a payload slot, its reads reach the slice at most two at once and then one every
322 ns.

Only reads and flushes issue past older operations of their bucket. A read or
flush waits at issue only for an older operation that changes its own line or
the chain it walks, and it walks the bucket and link words while nodes of other
lines are inserted at the head or freed at the head or the tail. It finds the
same answer for its own line, because an insert writes its link word no later
than the word that points to it, a node freed at either end leaves every link
word on the read's path as it was, and a freed node is reused only after 64
cycles. The longest read walk takes 34 cycles (8 words, each with a correction),
and no walk stalls in the middle, because each context owns its cycles of the
link read port.

A node freed between two others is different. Its predecessor's link word then
skips it, and a read that took the bucket count before that write walks one node
past the new end of the chain. The last node's link word still names the node
that followed it when it was inserted, with that node's key, so the read can
match a line whose node was freed long ago and stall on that free node for
good. An acknowledgment or unlink that frees a node between two others
therefore counts for every line of its bucket until its table writes.

The slice knows the line of an operation at issue except for an
acknowledgment, whose line comes only from the word that points to its node, and
it learns where a node lies in its chain, for an acknowledgment and for the
release engine's unlink alike, only from the walk. A read or flush therefore
also waits while an acknowledgment or unlink of its bucket is in its walk
context, unless the node is on the overflow list. Once the walk has found a node
at the head or the tail, the operation counts only for its own line. The wait
is the walk context time, 2w + 2 cycles, which is 4 cycles when the read's
bucket holds one node. Behind a node between two others (w of 2 or more) the
read also waits for the result register and C1 to C7, at least 8 cycles more.
Keeping each node's key in its node word would remove the first wait at a cost
of about 7 block RAMs a slice.

Lines of one bucket are compared at issue by a 10-bit fold of their keys (the
sum modulo 2 of key bits 9 to 0, 19 to 10 and 28 to 20), because full 29-bit
compares against every operation in flight cost about 1,300 LUTs on the issue
path. Two lines whose folds match are treated as one line, so an operation can
wait for an operation of another line of its bucket. For a given operation of
another line in flight this happens with a probability of 1/1,024, and a read
then waits up to the other operation's table writes (up to 28 cycles, 311 ns,
behind a write that walks a full bucket).

Every operation that can write a bucket or link word still waits for the older
such operations of its bucket to finish their table writes. These are every
write, because whether it inserts a new line is known only after its walk, every
acknowledgment, the release engine's unlink and an overflow reinsertion. Two
writers of one bucket therefore never overlap, a bucket never holds more than 8
nodes, and only read walks need the reuse delay. A write also waits while a read
or flush of its own line is in a walk context. Without this, a read whose walk
evaluates corrected words reaches its forward decision after the younger write's
(three corrected words outweigh the commit stage), the crossing writer does not
hold the write for it, and the read returns the write's data. Only one of the two walk
contexts may hold an operation other than a read or flush, so a read never waits
behind two long walks. The writers then carry at most 22.5 M operations a second
at w = 1 and 5 M at w = 8.

A request that must wait at issue does not hold up the requests behind it. It
moves into a side queue of 4 entries, and the next request issues. A request
waits there while its line is being examined, while it is a writer whose bucket
has an older writer in flight, while it is a write and a read or flush of its
line is in a walk context, or while it needs the non-read context and that
context is held. A later request joins the side queue when its line matches an
entry, or when it is a writer and its bucket matches a writer there, so the
requests of one line and the writers of one bucket keep their order. An entry
issues once its own condition has cleared and no older entry that it matches
still waits, in a cycle in which no new request issues. A write in the side
queue is the exception and goes ahead of a new request while no walk context
holds a writer. A write that took only the cycles left by new requests waited
behind a stream of reads until the side queue filled, and the mixed stream of
the development testbench lost 3 % of its lookups. A new read or flush loses at
most that one issue cycle (11 ns), because the write then holds the one context
that a writer may use. The slice stops taking requests only while the side queue
is full. Acknowledgments come from their own queue and wait there. The line and bucket compares are made against the router's
output register a cycle early, so they stay off the issue path.

The release engine holds the examined line, not its bucket, and takes the commit
stage one step at a time between other operations instead of stopping it. It
starts once no older operation of its line is in a walk context or in the
commit stage, takes a snapshot of the stall output queue's write count, and
waits only until the stall queue has appended every record before it. A write
of the line can issue in the cycle before the engine takes the line, and until
it has passed its decision at C5 its stall record may still follow the
snapshot. The held line gains no record
after the snapshot, because its requests wait in the side queue, so the wait
ends even while other lines keep stalling. The engine then takes one record
about every three cycles (the head record's read, the decision at C5 and the
pop). This is the figure that the pipeline model and the RTL must meet, and only
requests of the examined line wait for it. When the list is empty and the node
has no live write, the engine frees the node with an unlink operation of its
own. It is issued in the non-read context and uses the ports of an
acknowledgment whose node empties (bucket read and write, k or k + 1 link reads
and one link write for a middle node, node read and write, 2w + 2 context
cycles). Records that stalled after the snapshot wait in the slice's stall
output queue only until the examination ends, not until the unlink issues. The
unlink needs an idle walk context, and probes that wait for room in a held
queue can take both contexts.

Reads and flushes that find no node do not use the commit stage. The slice's
read forward queue (16 entries) is popped straight into a read crossing of its
own, 16 entries of 96 bits in distributed RAM with a Gray count of entries.
Together they hold 32 reads, more than the 24 that pool 7 allows at a port, so a
read never waits for room while the hosts keep their credits.

The write forward queue, which carries writes and released requests to port
transmit, holds 512 entries of 108 bits in 3 EBR. At most 216 are ever in it:
64 new writes, which hold one of the port's classifier payload slots until port
transmit has read the payload, 128 released writes, which keep their stall
record until then, and 24 released reads, bounded by pool 7 of both links. It
therefore never refuses an entry, and a write never holds a context because it
cannot leave. An SRAM reset, or a retention unit that waits for SRAM room,
stops port transmit. Reads then stop only once every payload slot of the port is
in use, after 32 writes of a link (10.7 us at 3 M writes a second), because a
write that waits for a slot holds up its port queue.

On the transmit side the sender takes new frames from the read crossing first,
in place, as a requester link takes frames from its crossing, and from the
sorter's released and write queues only when the read crossing is empty. Port
transmit, retention and the write crossing carry only writes, resends and
released reads, and the sorter's queue of new reads goes away.

The bridge's transmitters limit their control columns only while the frame at
the head can be sent, that is, while it has its credit and the replay buffer has
room. A frame that waits for credit or room limits nothing, so ACKs, credit
words and alignment columns keep flowing, and two ends that both wait for credit
cannot block each other. While a frame can be sent, a requester link's
transmitter sends at most one control column for every 8 frame columns since its
last control column, and at most two in a row, alignment included. A fabric
link's transmitter does the same, except that while a new read or flush can be
sent it sends a control column only after 16 frame columns since the last one,
and one at a time. The control columns that this leaves are derived under
Responses. Hosts and the fabric keep the interface document's rule, and the
latency sum does not depend on it.

These rules change the slice pipeline and the ordering between the crossings.
``make model-pipeline`` and ``make model`` pass with them, and the RTL follows
them.

The latency sum
~~~~~~~~~~~~~~~

.. list-table:: Worst case with the read path above (k line nodes in the read's bucket)
   :header-rows: 1
   :widths: 40 8 52

   * - Step
     - ns
     - Source
   * - Receive pipeline, CRC release, header lane and its crossing
     - 173
     - 244 at the 99th percentile of ``read_rate`` on the earlier path, less
       4 ``rx_clk`` cycles (the old copy took 6 from the commit to the count
       step, the lane write takes 2) and 4 ``core_clk`` cycles (the old
       read-out took 6 to the third header word, the lane read takes 2)
   * - Request decoder, window check and port router
     - 55
     - four registered stages, and one cycle for a request of the other link
       that the router takes first
   * - Slice, take to forward, k at most 1
     - 56
     - 4 cycles measured, and one cycle for the context parity
   * - Read crossing to the fabric pins
     - 130
     - 176.4 at the minimum of ``read_rate``, less the sorter's 9 ``tx_clk``
       cycles, plus the register after the LUT RAM read and one ``tx_clk``
       cycle of synchronizer phase
   * - **Path alone**
     - **414**
     -
   * - Long frame picked just before the read
     - 333
     -
   * - One control column after it
     - 17
     - 20 frame columns since the last one
   * - Two reads or flushes of the other requester link
     - 133
     - the router's pacer
   * - **Sum**
     - **897**
     -

No control column follows the two reads, because only 8 frame columns have
passed since the last one. Reads of the read's own link that are ahead of it add
nothing, because each ended at the requester pins at least one short frame
earlier, and a short frame takes the same 66.7 ns on either link. Released
reads, writes and resends are in lower queues, and only the frame already picked
can delay the read on the transmit side. Absolute strict priority keeps it so
while the read waits for fabric credit.

.. list-table:: Cases
   :header-rows: 1
   :widths: 50 50

   * - Case
     - Worst case
   * - Nothing ahead
     - 431 ns, the path and an idle or control column in progress
   * - A long frame picked just before the read
     - 764 ns
   * - Both requester links reading the port, a long frame just picked
     - 897 ns
   * - A WRITE of the read's own link and port ending 67 ns before it
       (design review row 18)
     - 897 ns. The write is published 3 cycles before the read, and its
       window check runs in the pipeline ahead of the read's.
   * - Writes forwarded by the slice just ahead of the read (row 25)
     - 897 ns. They use the write crossing, so only the frame already picked
       is ahead.
   * - An older write to another line of the read's bucket in the slice
       (row 22)
     - 897 ns. A read waits only for operations of its own line.
   * - A write that waits for the non-read context while an acknowledgment
       walks a full bucket
     - 897 ns. The write waits in the side queue.
   * - A polling burst of released reads, or the examination of a long list
       (row 5)
     - 897 ns. Released reads wait below new reads, and requests of the
       examined line wait in the side queue.
   * - A burst of the other link's reads after its port queue was blocked
     - 897 ns. The pacer lets two of them through at once.
   * - Responses of both fabric links converging on the read's link (row 7)
     - 897 ns. Nothing on the read path is shared with them.
   * - The read's bucket holds k line nodes
     - 897 + 22.2 (k - 1) ns for k of 2 or more: 919 ns at k = 2, 1,008 ns
       at k = 6, 1,052 ns at k = 8
   * - The reads ahead walk buckets of k line nodes
     - 22 ns more for each such read at k = 3, 44 ns at k = 4, 133 ns at
       k = 8, because one context then serves reads more slowly than the link
   * - A SECDED correction in the read's own walk
     - 22 ns more for each corrected word
   * - A write of the side queue takes the issue cycle that the read wanted
     - 908 ns. The read loses that one cycle.
   * - An acknowledgment or unlink of the read's bucket is in its walk context
     - 941 ns when the bucket holds one node, and 897 ns plus 2w + 2 cycles
       in general
   * - An acknowledgment or unlink of a node between two others of the read's
       bucket is in flight
     - 897 + 22.2 (k - 1) + 11.1 (2w + 10) ns, 1,097 ns at k = 3 and w = 2
   * - Another line of the read's bucket with the same 10-bit fold is in
       flight
     - up to about 1,200 ns behind a write that walks a full bucket, with a
       probability of 1/1,024 for each such line
   * - A read that waited for fabric read credit
     - 17 ns after the credit arrives, the column then in progress

The target of 900 ns therefore holds only while the read's bucket holds at most
one line node, no acknowledgment or unlink of it walks and no other line of it
with the same fold is in flight, and the buckets of the two reads ahead of it
hold at most two. The 1 us limit holds while the read's bucket holds at most
five and those ahead at most two, and while it holds at most two when an
acknowledgment or unlink of the bucket is in flight. With an acknowledgment round trip of 2 us, which is an assumed fabric
figure, the table holds the writes of about 12 lines a port in normal traffic
(6 M writes a second x 2 us). A given bucket then holds two of them with a
probability of about 1.6 x 10^-5 and three with about 2.6 x 10^-8. The bucket
of about one read in 64,000 holds two, and such a read misses the target, by up
to 8 ns, only when the frames ahead also fall worst. A table that a fabric has
filled by not acknowledging (a mean of two nodes a bucket) has two or more nodes
in 59 % of its buckets, three or more in a third and seven or more in 0.45 %, so
reads can then exceed both figures. This is a listed limit, and the slice counts
probes longer than 15 cycles.

The sum assumes links without errors and a fabric that never holds a read for
credit. A CRC error on the fabric link puts up to 32 frames (10.7 us) of replay
ahead of the read. A read keeps its link's pool 7 credit from the host until its
response leaves, so at most 24 reads and flushes of a port lie between the
fabric transmitter and the departure of their responses. A fabric that grants
each fabric link 24 frames of read credit (its pool 0), and returns each credit
no later than it sends the response, therefore never holds a read. The bound
also needs the writes offered to a port to fit its fabric link. When both
requester links write one port faster than its link can send, the classifier's
payload slots of that port fill, and reads behind a write in its port queue
wait. A write-rate grant like that of pools 3 and 4 would remove this, and it is
not designed.

Order between the two crossings
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A read or flush of line L that the slice forwards before a WRITE of L (new,
released or resent) must start on the fabric link before that WRITE. The fabric
link endpoint keeps, in ``core_clk`` beside the read crossing's write pointer,
a 7-bit count of the reads and flushes that the slice has decided to forward.
The slice sends a pulse from a register in the cycle after a walk decides, which
is the first cycle in which the read can leave the read forward queue. Every
message needs at least four cycles from its own forward decision to the crossing
writer (the write forward queue, port transmit and retention), and the count
takes the pulse two cycles after the decision, so the count that a message takes
includes every read forwarded before it.

The crossing writer takes the count when the first word of a message reaches it
and holds the message until the read crossing's freed count has reached the
count it took. The freed count crosses back from ``tx_clk`` as a 7-bit Gray
count. A read entry is freed only when its frame is committed for replay, so
every read that the slice forwarded before the message is ahead of it on the
wire. At most 34 reads lie between the two counts (2 in the contexts' forward
stages, 16 in the read forward queue and 16 in the crossing), fewer than the 64
that a 7-bit comparison resolves. The writer keeps a flag once the count is
reached, so a message that then waits for room cannot be held by a count that
has moved on.

The decided count is the read crossing's write count plus a count of the
reads decided and not yet pushed. Only the whole-bridge reset clears the write
count and the freed count. A core reset empties the read forward queue and the
walk contexts, and the reads that they held are never pushed, so the core's own
reset clears the count of unpushed reads and the writer's snapshot and flag. That
count runs whenever the core runs, also while the link's whole-bridge reset,
which is released with the link's receive clock, still holds the crossing. A
decide pulse lost there would let every later write pass one read. The reads
already in the crossing are still sent and freed as before. A decided count
that kept the reads lost with the read forward queue would stay ahead of the
freed count for ever, and the writer would hold the first message after the
reset without end. The core reset also empties the write forward queue, port
transmit and the message in the crossing writer, so the writer never holds a
message across it.

A released read or flush is forwarded only while its line has no live write, so
every older write of its line has been performed and acknowledged. It travels
in the write crossing behind every message that the slice forwarded before it.
The only write of its line it can pass on the transmit side is a resend copy of
an entry that was acknowledged after the copy entered the crossing, and that
copy carries the data that the line already holds. A new read of the same line
that arrives after the release finds no live write either, so it can leave
before the released one, and the order between them is free.

The ordering model holds a read crossing and a write crossing for its port, the
two counts, the writer's hold and a core reset, and checks data as before. At the fabric
transmit pins the testbench asserts, for every line, that new READ and FLUSH
frames and first copies of WRITE frames leave in the order in which the slice
forwarded them. It asserts that a released READ or FLUSH leaves after the first
copy of every WRITE of its line that the slice forwarded before it, and before
every WRITE of its line that the slice forwarded after it.

The hold delays a write by at most the time that the reads forwarded before it
need to reach the wire. It costs no write throughput while another write waits
on the transmit side.

Read credits and read throughput
--------------------------------

Each requester link must carry at least 2.7 M read responses a second, 90 % of
its 3 M long frames, with its reads to one port or to both and the other link
loaded the same way. The reads of one port come back on that port's fabric
link, which also carries at most 3 M long frames a second. Two requester links
that both read one port therefore share its 2.73 M responses a second (see
Responses), and each link gets 2.7 M when both read both ports evenly. When the
two links read different ports, each gets one read a response slot and so runs
on the 2.7 M floor (Each link reading its own port). The link rate is the external figure, and this split is
the requirement as the design meets it.

Pools 3 and 4 no longer count reads in flight through the bridge. They limit
the rate and burst of the reads and flushes that a requester link sends to each
port. The requester link's transmit side grants one credit of pool 3+p every 50
``tx_clk`` cycles (333 ns) while fewer than two of its granted credits have not
been received. In any time t a link therefore sends a port at most 2 + t / 333
ns reads and flushes, at most 3 M a second. The credit scheduler reports a
changed pool 3 or 4 ahead of every other pool.

A READ or FLUSH is received when it is published with the current epoch mark,
or when the commit drops it with that mark because its requester belongs to the
other link. A dropped request returns every credit it took, pool 3+p included.
The receive side keeps the received count of each of the two pools beside the
last committed sequence, and like it the count survives a retrain and a lost
clock. It crosses into ``tx_clk`` as a 4-bit Gray count, and the grant logic
there keeps its state through a transmit reset, as the credit totals do. A core
reset restarts the granted totals at 0. The received counts are held at 0 while
the core's synchronized reset flag is asserted, and afterwards a frame counts
only if its epoch mark (H[5:4]) equals the current epoch. The epoch crosses into
``rx_clk`` as a static value, because it changes only at the start of a core
reset, and no frame with the new mark can arrive before EPOCH, which the core
sends only after its tables are initialized (4,096 core cycles). A frame
that the host sent before it saw EPOCH carries the old mark, so it is not
counted, returns no credit and is dropped by the classifier. Granted and
received counts therefore start together after every reset, and at most two
granted credits of a pool are ever not received.

.. list-table:: Loop of one read credit at the full rate of a port
   :header-rows: 1
   :widths: 40 8 52

   * - Step
     - ns
     - Source
   * - Wait for the end of a response on the requester link
     - 333
     - a long frame that has just started
   * - Credit word to the requester pins
     - 120
     - transmit pipeline 40, its column 17, elastic buffer 53, grant and
       scheduler registers 10, estimated (the earlier path measured a mean
       of 119)
   * - Host, from the credit word at its pins to the first symbol of its next
       READ
     - 74
     - the testbench host, measured mean
   * - READ frame
     - 67
     -
   * - Receive pipeline to the commit
     - 104
     - 244 on the earlier path, less its copy (40), crossing (33) and read-out
       (67), estimated
   * - Received count into ``tx_clk`` and the grant
     - 27
     - three ``tx_clk`` cycles of synchronizer and one of grant register
   * - **Loop**
     - **725**
     -

Every credit word is taken to wait for a whole response, because at this rate
the link carries responses about 90 % of the time and both transmit clocks
follow one reference, so a poor phase can last. Two credits a loop give 2.76 M
reads a second on one port with the testbench host. Measured in
``reads_own_port``, the loop takes 741 ns, two response slots of the requester
link, so two credits give one read a slot (Each link reading its own port). A
host must answer a credit word of pool 3 or 4 within 89 ns for 2.7 M. With
reads spread over both ports, each pool needs only half the rate.

Flushes share pools 3+p and 7 with reads, so the grant interval lets a link
send at most 3 M reads and flushes a second to each port, 6 M a second to both.
Four things bound a stream of flushes below that ceiling, and the lowest sets
the flush rate.

.. list-table:: Flush rate of one requester link, flushes alone to both ports
   :header-rows: 1
   :widths: 22 50 28

   * - Bound
     - Arithmetic
     - Flushes a second a link
   * - Pools 3 and 4
     - two credits a loop of 725 ns (the table above) on each port
     - 5.52 M
   * - Pool 7
     - 12 credits over a loop of 1.71 us: the mean round trip of a flush
       between the requester pins (1,051 ns, ``flush_rate`` on 31332d8), its
       FLUSH_DONE (67 ns), the credit word (453 ns at most), the host (74 ns)
       and the next frame (67 ns)
     - 7.0 M
   * - Requester link
     - a FLUSH_DONE takes 4 columns and its pool 3 or 4 word one more, and
       the ACK, pool p and pool 7 share about one column a flush, so 6 columns
       of the 60 M a second
     - 10 M
   * - Fabric links
     - each returns a FLUSH_DONE in 4 columns with at most two control
       columns, so 6 of its 60 M columns a second for every flush of its port
       from either link
     - 10 M

Pools 3 and 4 bind, so each link carries 5.52 M FLUSH_DONE frames a second with
its flushes spread over both ports, and 2.76 M with all of them to one port.
The first step of the loop differs from a read's, because no long frame is in
progress, but the credit word then waits behind the FLUSH_DONE frames and
credit words that the sender has already queued for the lanes (up to 8
columns, 133 ns). ``flush_rate`` measured a loop of about 710 ns. A port that
takes flushes from both links at 2.76 M a second each uses 55 % of its fabric
link's receive columns for their FLUSH_DONE frames and 37 % of its transmit
columns for the flushes, which leaves the rest for writes. The bridge takes at
most 12 M flushes a second.

A read or flush parked in the stall queue has returned pool p, when the
classifier took its header, and pool 3+p, when its frame was published. It holds
no flow-control credit of its port. It keeps its pool 7 credit, because once
released its response needs a place in the fabric link's response queue, which
is sized for exactly the pool 7 credits of both links. A link with all 12 of its
pool 7 credits parked sends no further reads until one is answered.

.. list-table:: Pools that the bridge grants the host on each requester link with the read path (changed rows marked)
   :header-rows: 1
   :widths: 8 40 10 42

   * - Pool
     - Meaning
     - Size
     - Returned when
   * - 0
     - port 0 request queue, frames
     - 8
     - the classifier takes the header of a READ or FLUSH, or the payload of a
       WRITE (changed)
   * - 1
     - port 1 request queue, frames
     - 8
     - as pool 0 (changed)
   * - 2
     - fence queue, frames
     - 8
     - the classifier pops the frame
   * - 3
     - port 0 read and flush rate (changed)
     - 2
     - granted one every 333 ns while fewer than 2 granted credits are not yet
       received, a frame being received when it is published with the current
       epoch mark (changed)
   * - 4
     - port 1 read and flush rate (changed)
     - 2
     - as pool 3 (changed)
   * - 5
     - port 0 write entries
     - 2,047
     - the write's table entry is freed
   * - 6
     - port 1 write entries
     - 2,047
     - the write's table entry is freed
   * - 7
     - reads and flushes outstanding (response buffer)
     - 12 (changed)
     - its READ_RESP or FLUSH_DONE leaves on the requester link
   * - 8
     - pending fences
     - 16
     - its FENCE_DONE is queued

A request dropped for an old epoch mark returns no credit of any pool. The
credits each host message takes are unchanged, and so are the pools that the
host and the fabric grant the bridge and that the bridge grants the fabric. Two
conditions are added. A host must answer a credit word of pool 3 or 4 within
89 ns to get 2.7 M reads a second on one port, and the fabric must grant each
fabric link at least 24 frames of read credit and return each no later than it
sends the response.

Responses
---------

Under its control column limit a requester link sends one long frame and at
most two control columns in every 22 columns (367 ns), so it carries 2.73 M
READ_RESP frames a second even while credit words and ACKs fill every gap, 1 %
above the 2.7 M required. The fabric's transmitter, under the interface rule of
at most two control columns between frames, returns responses at the same
2.73 M a second a fabric link.

At 2.73 M responses a second the two columns of each gap carry about 5.5 M
control words a second. With reads alone, the first column carries the pool 3
or 4 word that the next read needs. The second carries pool 0 or 1 when at
least 4 of its credits wait to be reported, and otherwise the next place of the
credit turn, in which pool 7 takes every other place and the ACK and the other
changed pools share the rest. An ACK that has waited 512 ``tx_clk`` cycles
(3.4 us) goes ahead of the turn, though not ahead of pool 7 in its place. The
credit choice is registered and names the next pool only four ``tx_clk`` cycles
after a credit word, so the sender holds the next frame for those cycles while
another pool has changed and the control column limit allows a second column.
No ACK is taken during that hold unless it is due. Without the hold, a gap that
began with a credit word and wanted no ACK carried one control column, and pool
7 went out only every 1.9 us. While the ACK could take the hold, it filled the
second column of every gap in which the host had sent a read, and a host that
read one port at the full rate ran out of pool 0 or 1 (Each link reading its
own port, below).

In ``response_converge`` on 31332d8 (link 0 reading both ports at full rate),
every gap between responses carried two control columns. The ACK went out every
733 ns, pool 7 every 1.08 us, and pools 0 and 1 every 2.2 and 4.2 us. A
returned pool 7 credit waited 638 ns on average for its word. At that pace the
host sends at most 21 short frames before an ACK reaches it (733 ns and its 683
ns round trip), within its replay window of 32. Without the hold the ACK comes
less often under reads. In ``reads_own_port`` it went out every 2.4 to 2.7 us
on average, and the rule that lets an ACK that has waited 3.4 us go ahead of
the turn kept it within 3.8 us (9.2 us without the rule, a build not
committed). In the worst case, when six other pools change all the time, the
ACK came only at the wrap of the turn, every 14 gaps (5.1 us), before that
rule. A host that sends short frames at the full link rate fills its replay
window within such a wait and waits for the ACK, and no case checks this. The 8
credits of pool p last 5.9 us at 1.35 M reads a second a port, well above the
4.2 us between its words in that run.

On a fabric link a read that can be sent leaves one control column in 16 frame
columns, at least one every 267 ns even when reads fill the link. The ACK and the credit words of the fabric's pools 0 and 1 then
go out in turn at least every 800 ns. The fabric sends at most 22 short frames
before an ACK reaches it, within its replay window of 32, and the bridge's
grants to it of 32 and 24 frames cover the same time.

Each fabric link's responses cross into ``core_clk`` in one 512-word queue of
its link endpoint, in the order of arrival, which holds the 24 frames of
response credit (pool 1, 456 words) that the bridge grants the fabric. The 12
of each requester link are covered, so a memory node never waits to send a
response and keeps accepting reads. In ``core_clk`` the response split moves
each message, by requester[5] of its first word, into a 32-word buffer of its
requester link, and that link's response router takes whole messages from the
buffers of the two fabric links in turn, one word a cycle.

A response therefore waits behind one for the other requester link only while
that link's buffer is full. Its router stops only while the requester link's
transmit crossing is full, and that crossing holds 26 long messages against at
most 12 responses that pool 7 lets the link have in the bridge, so a slow
requester link never holds the other link's responses. The buffer fills only
when both fabric links send one requester link responses faster than its router
moves them (120 M words a second against 90 M), and the wait then ends once the
responses of that link ahead of it have passed, at most 12 messages of about 40
``core_clk`` cycles each while the router takes its sources in turn (about
5 us). Such a wait delays a response and the return of its pool 7 credit,
never a read.

The specification earlier split each fabric link's queue into two halves of 256
words, one a requester link, the half chosen at the commit. That split was not
built. It would need a Gray count and a read pointer a half in the crossing, and
the split buffers above already keep each requester link from holding the
other, except for the bounded wait of the converging case.

When both fabric links answer reads of requester link 0 at their full rate, at
most 12 responses for link 0 are in the bridge, in the two fabric links' queues
and link 0's buffers. The response router of link 0 takes whole messages from
the two buffers in turn and drains them at 2.73 M a second. The reads of link 1
pass its receive queues, its classifier, the slice and the read crossing, none
of which carries a response, and the fabric transmit side sends only the
control columns that the latency sum counts. The convergence therefore adds
nothing to the latency of link 1's reads.

Twelve outstanding carry 2.7 M responses a second while the mean loop from the
host's read to the return of its pool 7 credit is below 4.44 us. By Little's law
the mean is the figure that sets the rate. The ``response_converge`` case
measured a mean read round trip of 2,282 ns between the requester pins on
31332d8, with a fabric that answers in 10 to 40 ns and the requester link full.
With the response itself (333 ns), the pool 7 word (638 ns) and its way to the
pins (about 130 ns), the host (74 ns) and the next READ frame (67 ns), the loop
is about 3.5 us. The shortest round trip of that run, 1,533 ns, gives a loop of
about 2.8 us when nothing queues, which leaves about 1.6 us of mean round trip
for the memory nodes.

With both links reading both ports the loop is longer.

.. list-table:: Loop of one pool 7 credit in ``reads_both_ports_even`` on 5577715, at the requester pins
   :header-rows: 1
   :widths: 60 14

   * - Step
     - ns
   * - Read round trip, the end of the READ to the start of its response
     - 3,101
   * - Response and its pool 7 word, the start of the response to the word
     - 837
   * - Next READ frame
     - 67
   * - Credit held by the host, the rest of the loop
     - 430
   * - **Loop**, 12 credits over 2.706 M, the mean of the two links
     - **4,435**

The round trip is long because both fabric links run within 1 % of their
2.73 M responses a second, so reads queue at the memory nodes and responses in
the bridge. The loop comes within 8 ns of the 4.44 us, so the case passes with
0.2 % to spare on seed 32 (2.711 and 2.700 M on seed 33). Since the ACK
was kept out of the sender's hold (389079c), the case reaches 2.728 M on both
links, the requester link's own rate.

A pool 7 credit that returns sooner does not widen that margin where it
matters. A build that was not committed put pool 7 ahead of the ACK and of a
second pool 3 or 4 word in its place of the credit turn. Its word then came
547 ns after the start of the response instead of 837 ns. The rates with that
build, against 5577715, are below. The random spread is a case of a further
build, not committed, with seed 27.

.. list-table:: READ_RESP a second on requester links 0 and 1, M
   :header-rows: 1

   * - Spread of the reads
     - 5577715
     - Pool 7 ahead
   * - ``reads_both_ports_even``, each requester alternating ports
     - 2.705, 2.707
     - 2.723, 2.727
   * - Cold lines alternating between the ports, picked at random
     - 2.653, 2.669
     - 2.596, 2.588
   * - ``reads_both_ports``, 52.7 % to port 0
     - 2.590, 2.604
     - 2.561, 2.575
   * - ``response_converge``, link 0 alone at full rate
     - 2.701
     - 2.713

With any spread but an exact one, the reads left both fabric links more slowly
and the mean round trip grew by 200 ns. The build also doubled the time between
the words of pools 0 and 1, to 6.1 us for pool 1 in ``response_converge``,
about as long as its 8 credits last at 1.35 M reads a second, and it raised the
ACK's worst wait from 700 to 1,047 ns. It was therefore not kept. The change
also delays the second pool 3 or 4 word of a gap, which a run of reads to one
port needs. This is the likely cause of the lower rates, but it was not traced.
The response split held back no response in either build (counted in a further
build, not committed). A larger pool 7 did not help either. A further build, not
committed, granted 13 credits of pool 7 a link, which 26 long frames in the
512-word response queue of a fabric link still hold, with 26 frames of read and
response credit between the bridge and each memory node. The exact spread rose
only to 2.711 and 2.709 M and the random spread stayed at 2.657 and 2.651 M,
because the mean round trip grew by about 260 ns and took up the extra credit.
A spread that is random from read to read is therefore held by the fabric
links and the queues in front of them, not by pool 7.

When both links read both ports, the port that takes the larger share s of the
reads of both links sets the rate of each link through its fabric link::

    r(s) = 2.73 M / (2 max(s, 1 - s))

The requester link's own 2.73 M bounds it too, so r reaches 2.7 M only for s
up to 50.5 %. ``reads_both_ports_even`` tests the target. Each requester
alternates its reads between the ports, so s stays within eight reads of one
half, and each link must carry 2.7 M. ``reads_both_ports`` picks its cold lines
at random, and 52.7 % of them map to port 0, so r = 2.59 M. It stays in the
case list as a miss. A spread that is even on average but random from read to
read reached only 2.62 to 2.67 M on two seeds, so r(s) of the mean share is an
upper bound, not a figure that the bridge reaches.

Each link reading its own port
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

When link 0 reads only lines of port 0 and link 1 only lines of port 1
(``reads_own_port``), each fabric link carries the responses of one requester
link, and every read of a link takes the same three pools: p, 3+p and 7. Pool
p then returns 2.7 M credits a second, twice its share with reads spread over
both ports, and its 8 credits last 3.0 us.

Before the ACK was kept out of the sender's hold (Responses), the second column
of every gap carried an ACK, because the host's reads kept one wanted. Pool p
went out only in gaps without an ACK, every 1.03 us on average and up to 3.8 us
apart, and its words carried 2.5 credits each. The host waited for pool p alone
in about 10 % of its polls, and the two links carried 2.41 and 2.35 M. Each fix
alone left the host short of pool p at times (2.66 and 2.64 M with the ACK out
of the hold, 2.46 and 2.46 M with pool p reported first once 4 credits wait).
With both, the host waits only for pool 3+p, and its answer to a pool 3+p word
takes 75 ns as in the other cases.

The credit loop of pool 3+p then sets the rate. It was measured on link 0 of
the case on 33f732a, at the pins and on the sender's picks, with a testbench
that logged them (not committed).

.. list-table:: Loop of one pool 3 credit in ``reads_own_port``, link 0, means
   :header-rows: 1
   :widths: 60 14

   * - Step
     - ns
   * - Grant to the sender's pick of its credit word
     - 293
   * - Pick to the requester pins
     - 156
   * - Host, from the word at its pins to the READ handed to its transmitter
     - 31
   * - READ to its end at the requester pins, its 67 ns frame included
     - 111
   * - Receive pipeline to the publish
     - 118
   * - Received count into ``tx_clk`` and the grant
     - 32
   * - **Loop**
     - **741**

The part from the pick to the next grant takes 448 ns, 81 ns more than a
response slot of 22 columns (367 ns). A grant therefore comes just after the
sender has picked the frame that follows the next gap, and its word waits a
whole response. One credit goes round in two slots, and the two credits carry
one read a slot, which is exactly the requester link's own 2.73 M. Nothing is
left to make up a slot that carries no response, after a late response or an
alignment column, because pool 3+p lets the host no read ahead. The case
measured 2.700 and 2.700 M on 389079c, 0.004 % under the floor. A host that
answered up to about 250 ns later would still keep each credit within two
slots, so the 89 ns that the interface document asks of a host is stricter than
this loop needs.

Two changes would leave a margin. A third credit of pools 3 and 4 lets the
host keep a read ahead, but the router's pacer then holds the third of a burst
(The read path), or passes three reads of the other link ahead of a read,
about 953 ns in the latency sum. A loop shorter by about 100 ns would let a
credit go round in one slot. The sender picks a column up to 8 columns ahead of
the wire (the 156 ns above, with the elastic buffer), and the receive side
takes 118 ns to the publish. Neither was tried.

Clock crossings of the read path
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The read path adds these crossings. They join the list in the clock and reset
plan, and ``make cdc`` checks them (733 of 733 crossings listed on 03a169a).
No ``make cdc-routed`` run with them is recorded.
Each distributed RAM is written at least one cycle of its writing clock before
its count steps.

.. list-table::
   :header-rows: 1
   :widths: 26 14 14 26 20

   * - Crossing
     - From
     - To
     - Synchronizer
     - Bound on the routed design
   * - Header lanes, three a requester link
     - ``rx_clk[i]``
     - ``core_clk``
     - 5-bit Gray count of entries, two flops. Data in distributed RAM
     - count skew and RAM data path each under one ``core_clk`` period
   * - Payload queues, two a requester link
     - ``rx_clk[i]``
     - ``core_clk``
     - data in block RAM, guarded by its lane's count. 10-bit Gray read
       pointer back for room, two flops
     - read pointer skew under one ``rx_clk`` period
   * - Read crossing of each fabric link
     - ``core_clk``
     - ``tx_clk``
     - 5-bit Gray count of entries, two flops. Data in distributed RAM
     - count skew and RAM data path each under one ``tx_clk`` period
   * - Freed count of each read crossing
     - ``tx_clk``
     - ``core_clk``
     - 7-bit Gray count, two flops
     - skew under one ``core_clk`` period
   * - Received counts of pools 3 and 4
     - ``rx_clk[i]``
     - ``tx_clk``
     - 4-bit Gray count a pool, two flops
     - skew under one ``tx_clk`` period
   * - Current epoch, each requester link
     - ``core_clk``
     - ``rx_clk[i]``
     - two flops a bit. The value is static while the core's reset flag is
       released
     - under one ``rx_clk`` period

RTL changes of the read path
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The design used 51,124 LUTs and 183 of 208 EBR before retention and the SRAM
controller. Retention keeps 4,096 x 18 bits of state a port (4 EBR each), and
the SRAM controller has two data FIFOs of one EBR pair each, so the two take
about 12 EBR. The read path adds 4 EBR for the wider payload queues and 6 for
the write forward queues. It saves 2 for the fence queues that become header
lanes and 8 for the frame buffers of all four link endpoints, which move to
distributed RAM (32 DPR16X4 a link endpoint). That leaves about 13 of 208 free. The LUT figures are estimates from the widths
above. The six header lanes alone take 150 DPR16X4 of 6 LUT sites each, 900
LUTs.

The read path is built from commit 1295026. ``make synth`` on that commit
gives 59,014 LUTs estimated and 195 of 208 EBR for the whole design with the
management registers. Synthesized alone (``synth_ecp5 -nowidelut`` as in
``make ooc-link``, tree of 1295026), a requester link endpoint uses 4,591 LUT4,
163 DPR16X4, 5,368 flip-flops and 8 EBR, against 4,284, 49, 4,831 and 9 on
fed09d2. A fabric link endpoint uses 4,167 LUT4, 72 DPR16X4, 4,255 flip-flops
and 8 EBR, against 4,063, 40, 4,121 and 10.

.. list-table:: Changes by unit (LUTs and EBR for all instances, estimated)
   :header-rows: 1
   :widths: 20 44 10 8 18

   * - Unit
     - Change
     - LUTs
     - EBR
     - Clocks
   * - Requester link endpoint (2)
     - header registers in the framer, header lanes for both port queues and
       the fence queue (which drops its block RAM), 64-bit payload copy into
       72-bit payload queues, publication after the copy, length and owner
       checks at the commit, rate grants of pools 3 and 4 with received counts
       and the epoch mark, pools 3 and 4 reported first, control column limit
     - +1,500
     - -2
     - ``rx_clk``: a registered 2:1 multiplexer of 97 bits in front of the
       lane write. ``core_clk``: a LUT RAM read behind the synchronized count
   * - Fabric link endpoint (2)
     - read crossing and its source in the sender, ahead of the sorter, the
       sorter's new-read queue removed, the decided count and the writer's
       hold, control column limit (the response queue halves were not built,
       see Responses)
     - +700
     - -4
     - ``tx_clk``: one more input to the sender's word multiplexer, taken
       from a register after the LUT RAM read
   * - Classifier (2)
     - one decoder a lane, window check in a three-stage pipeline, payload
       copier, slot filled flags, epoch mark check, pools 0 and 1 returned as
       above
     - +500
     - 0
     - none
   * - Port router (2)
     - read and flush pacer for each requester link
     - +60
     - 0
     - none
   * - Port transmit (2)
     - writes and released reads only, waits for a filled slot
     - +20
     - 0
     - none
   * - Tracker slice (2)
     - decide pulse, read forward queue to the read crossing, line and bucket
       compares, side queue, writers ordered by bucket, 64-cycle delay before a
       freed node is reused, one context for writers, release engine holding
       its line with a snapshot and its own unlink, write forward queue of 512
       entries, counter of probes over 15 cycles
     - +1,340
     - +6
     - ``core_clk``: the compares are made against the router's output
       register a cycle early, so they stay off the issue path
   * - Response router (2)
     - takes whole messages from the response split of each fabric link, as
       before (the halves were not built)
     - +60
     - 0
     - none
   * - **Total**
     -
     - **+4,180**
     - **0**
     -

The acknowledgment queue of each fabric link carries only short frames and can
become a header lane of 32 entries as well. By estimate that saves one EBR a
link and about 90 ns of the acknowledgment's path for about 230 LUTs a link.
The read path does not depend on it.

Other sections and the interface document
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The RTL follows this section, but the rest of this specification and the
*Fabric bridge interface* still give the earlier read path in the places
below, which change with it:

* Resets: in the SRAM row, forwarding of writes waits, and reads wait only
  once the port's payload slots are used up.
* Tracker slice: the port-use table gains the release engine's unlink, and the
  links and credits deliver 18 M operations a second to a port (6 M reads and
  flushes, 6 M writes and 6 M acknowledgments).
* The 30 M lookups section: the credits allow 3 M reads and flushes a second a
  link and port, 6 M a port, and the responses hold sustained reads to about
  2.73 M a port.
* Stall queue and wake-up: the engine holds its line with the snapshot above,
  and requests of the line wait in the side queue. The units table keeps the
  requirements' estimate of 8 EBR for the stall queue, which uses 9.
* Listed limits: the item on full payload slots also applies when the writes
  offered to a port exceed its fabric link.
* Interface document: the pools, the host's 89 ns answer, the epoch mark, the
  fabric's 24 frames of read credit and the control column rule are given
  there. The ordering rows do not yet say that at most two reads of the other link are ahead, that the release
  holds its line and lets requests of other lines pass, that writers of one
  bucket are performed in order while reads see only the result for their own
  line, and that the order between a released read or flush and a later new
  one of its line is free.

Replay
------

Each link direction keeps up to 32 unacknowledged frames in a replay buffer of
32 x 20 columns. The round trip that the buffer must cover is:

.. list-table::
   :header-rows: 1

   * - Step
     - ns
   * - Transmit pipeline
     - 40
   * - Flight (assumed)
     - 10
   * - Far end's receive pipeline and CRC release
     - 73
   * - Commit and handshake to the far end's transmitter
     - 27
   * - Wait for a frame boundary (one long frame)
     - 333
   * - ACK column
     - 17
   * - Far end's transmit pipeline
     - 40
   * - Flight back (assumed)
     - 10
   * - Receive pipeline and control-word decode
     - 53
   * - Handshake to the transmitter
     - 27
   * - **Round trip**
     - **630**

On a requester link the bridge's half of the round trip passes the elastic
buffer once, so the round trip there is 683 ns. In 683 ns plus its own frame
time a link sends at most 12 short frames or 4 long ones, so 32 frames cover
the round trip more than twice over. The 8-bit sequence space (256) is more
than enough for a go-back-N window of 32. A replay sends at the link rate, so
one CRC error costs about a round trip plus the frames resent, at most 32 long
frames (10.7 us). A NAK is repeated at most once every 1,024 cycles (6.8 us)
and the replay timeout is 8,192 ``tx_clk`` cycles (54.6 us), both far above the
round trip. The NAK that follows a retrain is sent at once, because a NAK sent
while the link was down may have been lost.

Time to an ACK
--------------

A frame is acknowledged by the first ACK column that the bridge picks after the
frame's commit has crossed into ``tx_clk``. Outside retrains, transmit resets
and restarts, the time from the frame's last symbol at the receive pins to the
end of that column at the transmit pins is at most:

.. list-table:: Longest time from a frame to its ACK
   :header-rows: 1
   :widths: 50 25 25

   * - Step
     - Fabric link (ns)
     - Requester link (ns)
   * - Receive pipeline to the commit of a long frame
     - 251
     - 171
   * - Commit count into ``tx_clk`` and the ACK request
     - 80
     - 80
   * - Wait for the ACK's place among the control columns
     - 1,667
     - 4,280
   * - Pick to the end of the ACK column at the pins
     - 163
     - 216
   * - **Frame to ACK**
     - **2,161**
     - **4,747**

The receive step is the 118 ns from a READ's end to its publish, a mean that
``reads_own_port`` measured and whose spread was not measured, plus the copy
of a long frame. A fabric link copies a frame into its receive queue one word
a cycle and commits it two
cycles after the last word, 22 ``rx_clk`` cycles for a long frame against the
2 of a short READ. A requester link publishes a WRITE a cycle after the last of
its 8 payload words, 8 cycles later than a READ. A frame that arrives while the
one ahead of it is still copied commits earlier than a long frame does.

The commit count crosses in the link's receive state handshake register. A
commit that comes just after the register has loaded waits for the round trip
(3 ``tx_clk`` edges to take the word, the acknowledge back through two
``rx_clk`` stages and the reload), then takes 3 ``tx_clk`` edges more, and the
sender registers the count and raises its ACK request 2 cycles later, 12
cycles in all.

On a fabric link the sender takes the control words in turn: the credit words
of pools 0 and 1, then the ACK at the wrap of the turn. A request that comes
just after an ACK waits for two credit words, and an alignment column (due
after 224 columns) can come on top. While a frame can be sent, a control
column goes only after 8 frame columns since the last one, or 16 while a read
can be sent, and no frame is cut. A short frame and then a long one, 24 frame
columns, is therefore the longest run between two control columns while one
is wanted. Four places of 25 columns give 1,667 ns.

On a requester link the turn has up to nine pools, and the ACK goes ahead of
it once it has waited 512 ``tx_clk`` cycles (3,413 ns). After that only an
alignment column, a NAK, and the words of pools 3 and 4, of pool 7 in its
place and of pool 0 or 1 reporting 4 credits go ahead of it. The credit choice
is not pending in the four cycles after a credit word, so the ACK takes the
column that follows any of these words. After a long frame a gap has room for
two control columns, and the ACK goes in the first gap, or in the second when
an alignment column opens the first. Two gaps at most 26 columns apart (a short
frame, a long frame and two control columns) give the remaining 867 ns.

The sender picks a column at most 8 columns (133 ns) ahead of the wire. The
gear and the output register add two ``tx_clk`` cycles, the ACK column takes
17 ns, and on a requester link the elastic buffer adds the 53 ns of the
replay round trip.

Each NAK that the bridge sends during the wait takes a place of its own and
adds 417 ns on a fabric link and 433 ns on a requester link. The requester
link's figure needs a gap of two columns after a credit word. Behind short
frames sent back to back a gap has room for one control column, and the words
of pools 3 and 4, each changing at most once every 50 ``tx_clk`` cycles, can
then take several gaps in a row ahead of a due ACK. The sum does not bound
that wait. A frame that the bridge refuses for want of room in its receive
queue is answered with a NAK and acknowledged only after it is resent.

The 800 ns of Responses holds only while reads fill a fabric link. A mix of
reads, writes and resends spaces the places up to 25 columns apart, and a far
end that sends short frames back to back then fills its replay window of 32
frames (2.13 us) before the ACK reaches it and waits.

No testbench case measures the time from a frame to its ACK. A build of the
link partners that was not committed timed each frame from its last column to
the decode of the first ACK that covered it, which adds the partner's own
serializer and receiver to the time at the pins. The largest times were:

.. list-table:: Frame to ACK at the link partners (build not committed)
   :header-rows: 1
   :widths: 40 30 30

   * - Case, seed
     - Requester links (ns)
     - Fabric links (ns)
   * - ``long``, 19
     - 4,263 and 4,450
     - 2,026 and 1,760
   * - ``latency``, 28
     - 4,521 and 4,564
     - 1,646 and 1,669
   * - ``reads_both_ports_even``, 32
     - 4,338 and 4,335
     - 746 and 724
   * - ``short``, 11
     - 4,420 and 4,089
     - 1,445 and 1,622

Every time is within the sum. The requester links come within 190 ns of it,
because their ACK waits for the 3,413 ns rule whenever the pools keep the turn
busy.

SRAM
----

Two 36-bit parts side by side give a 72-bit word, 64 data bits and 8 check
bits, at 120 MHz: 960 MB/s peak, 672 MB/s at 70 % efficiency. A write's payload
and its header take ten words, written when the write enters the transmit
crossing. A resend reads the same ten words. Released writes read nothing
back. Writes and resends share the fabric links' write bandwidth, at most 3 M
long frames a second a link, so together they are at most 6 M lines a second:
384 MB/s of payload and 480 MB/s with the headers (60 M words, 50 % of the
word rate). That is within the requirements' 480 MB/s and well under
672 MB/s. On the core side the arbiter moves one beat a ``core_clk`` cycle,
90 M words a second, so the 60 M words fit there as well. The retained lines need 2 ports x 4,096 entries x 16 words = 131,072
word addresses of the parts' 1 M, of which 10 words an entry are used.

Device
------

46,700 LUTs of 83,640 (56 %) and 116 EBR of 208 (56 %), with no multipliers.

Stall queue and wake-up
=======================

Each slice has one stall queue that holds up to 128 stalled requests, each
with a 16-word payload slot for a write. Stalled requests of a line form a
circular list in arrival order. The stall queue keeps the tail of every node's
list, with a valid bit, in a memory of 4,096 words that a sweep clears after
reset, and the head is the tail's successor. Overflow lines have node indices
of their own and use the same memory. The queue uses 9 EBR, because a record of
86 bits takes three 36-bit blocks.

.. list-table:: Memory
   :header-rows: 1

   * - Contents
     - Organization
     - EBR
   * - Stalled write payloads
     - 2,048 x 32 bits (128 slots of 16 words)
     - 4
   * - Request records (kind, requester, seq, line, tag)
     - 128 x 86 bits
     - 3
   * - Per-node tail with valid bit
     - 4,096 x 8 bits
     - 2
   * - Successor links
     - 128 x 7 bits, distributed RAM
     - 0

Interfaces (all ``core_clk``, valid/ready):

* stall in from the slice: the request (kind, requester, seq, line, entry tag
  for a write), its node index, and for a write its classifier slot. The stall
  queue copies the payload out of the classifier slot in cycles when port
  transmit does not read the classifier's buffers, then frees the slot and
  appends the record.
* list head, pop, start and end from the slice's release engine: the head
  record of a node's list, its removal, and the bounds of one examination.
* payload read port for port transmit, by stall slot. A write's record and slot
  are freed in the cycle after port transmit has read its payload, a read's in
  the cycle after it is released.

An acknowledgment that deletes a write of a stalled line hands its node to the
slice's release engine. The engine holds the line's bucket, stops the commit
stage from taking new operations, and waits until the slice's stall output
queue and the stall queue's intake are empty, so that every stalled record of
the line is in its list (design review row 21). It then steps through the head
of the list, one step about every three cycles, each step passing C5 with the
node word. A write is listed under the node and forwarded in class 2. A read or
flush is forwarded in class 1 only while the line has no live write, and the
examination stops at the first one that must wait. When the list is empty the
stalled flag is cleared and the node is freed if it has no live write. The
examination therefore releases a maximal prefix of the list in arrival order. A
request of the line that arrives meanwhile waits at issue, and later probes of
the line see the result of the whole examination.

The slice takes a request only while the stall queue has more free records
than the stall output queue holds, plus the probes in flight, plus three, so the
stall queue never refuses a record and the release engine's wait always ends.
Acknowledgments are still taken. Stalled requests wait only for writes that are
outstanding or for a resend that will cross, so a full queue always drains.
Released requests leave through the slice's write forward queue, so a released
read can wait behind writes of other lines, never behind a write of its own.

Time to take an acknowledgment
------------------------------

A WRITE_ACK deletes its write at C5, after the slice has taken it from the
acknowledgment decoder, checked it (10 cycles) and issued it. A read or flush
of the line that the slice takes after that issue waits at issue until the
delete has passed C5, so it does not stall. One that the slice took before
stalls and is released by the examination that the delete starts.

The slice takes acknowledgments one at a time. It issues none while another is
between issue and C5 or while the release engine examines a list, and it takes
the next one only once the hold is free for the one it has checked. The time
from a WRITE_ACK's last symbol at the fabric pins to its issue is therefore:

.. list-table:: Frame to issue of a WRITE_ACK
   :header-rows: 1
   :widths: 58 42

   * - Part
     - Time
   * - Receive path to the decoder, one response read out ahead
     - 350 ns (300 ns measured at most in ``response_converge``)
   * - Each acknowledgment ahead of it, at most 35 (31 in the receive queue
       of pool 0, one each in the decoder, the check and the hold, and the
       one that last issued)
     - 12.6 cycles (140 ns), the mean of ``make tracker-dev-test``
   * - Each examination that those acknowledgments start
     - up to 2,059 cycles (22.9 us) for the longest list

An examination first waits until the stall queue has appended the records
that were on their way when it started. These are at most the 16 of the stall
output queue and the one in the intake, and a write takes 23 cycles there
(its 16-word payload copy, the free of its classifier slot, the tail update
and the two cycles between takes), 391 cycles for 17 writes. The engine then
steps through the list, which holds at most the 128 records of the stall
queue. A step takes 3 cycles when the commit stage leaves C4 free, and up to
13 while it is busy: the engine waits 7 cycles, then stops the commit stage
from taking new operations and steps once C4 is empty. The 128 steps take
384 to 1,664 cycles, and the unlink and the end 4 more.

With a full queue of acknowledgments ahead and one examination of the longest
list among them, a WRITE_ACK issues within 0.35 + 35 x 0.14 + 22.9 = 28.2 us
of its frame, or 13.9 us while the commit stage leaves C4 free. Each further
examination ahead adds up to 22.9 us. The 12.6 cycles a check is a measured
mean, not a bound. Walks of full buckets by writes in the other context delay
an issue further, and that was not bounded. The payload copy of a write record
waits while port transmit reads the classifier's buffers, and a step waits
while the slice's write forward queue is full. Neither wait is bounded here,
because both follow the fabric link's rate. ``make tb-latency`` reports the
time from each WRITE_ACK's frame to the slice's take as ``summary delay
ack_to_slice``, and no case checks it against a limit.

Payload retention and resend
============================

Each port has one retention unit, placed in the port's transmit stream between
port transmit and the fabric link endpoint. Words pass through it without a
register, so a read or flush gains no cycle on its way to the crossing. The
unit copies every WRITE that port transmit sends (new or released, class 2) to
the entry's SRAM slot as the message passes, keeps a departure time for every
entry, and resends a write whose acknowledgment is overdue.

.. list-table:: Retention state of one entry (4,096 x 18 bits, 4 EBR)
   :header-rows: 1
   :widths: 15 20 65

   * - Bits
     - Field
     - Written
   * - [17:2]
     - departure time
     - microseconds (90 ``core_clk`` cycles) when the last copy entered the
       transmit crossing
   * - [1]
     - live
     - set by a first copy and by a resend, cleared by a delete
   * - [0]
     - superseded
     - set when a newer WRITE of the line enters the crossing, cleared by a
       first copy. The word is written without a read, so this also clears
       live and the departure time, which a superseded entry no longer needs.

A first copy is written to SRAM as 10 words of 64 bits at word address
{port, entry index, word}, and a resend reads the same 10 words back and
rebuilds the message bit for bit.

.. list-table:: SRAM words of a retained WRITE
   :header-rows: 1
   :widths: 20 80

   * - Word
     - Contents
   * - 0
     - H[63:0]
   * - 1
     - {32'h0, H[95:64]}
   * - 2 + k (k = 0 to 7)
     - message data word 2k in [31:0], data word 2k + 1 in [63:32]

The beats go through a command queue of 16, in order with the resend reads,
so a resend read never passes the write of its slot. A resend read enters the
queue only between messages. A WRITE waits (its ``in_ready`` low) while the
queue is full, so no first copy reaches the link without its SRAM write. A read or flush needs no SRAM room of its own, but one
that follows a waiting WRITE in the stream waits with it. That happens for the
whole of an SRAM reset, and otherwise only while both ports send WRITEs back to
back, because the arbiter moves one beat a cycle and the two units then offer
20 beats in 19 cycles. The two units share the controller's command port
through an arbiter that takes whole bursts from the ports in turn and returns
each read's words by the port in its tag. A unit offers a burst to the arbiter
only once all 10 beats are queued, so a WRITE that waits for its fabric link in
mid-message never holds the other port's SRAM traffic.

The unit follows the slice through three events, all in ``core_clk``:

* A first copy enters the crossing. Its entry index is in header word 2
  (H[83:72]). The departure time is set, live is set and superseded is
  cleared.
* A WRITE enters the crossing with ``in_supersede_valid``. The slice names
  the youngest live write of the line before it, and that entry is marked
  superseded when the new write's first word enters.
* The slice deletes an entry (an acknowledgment that matches it), and its
  state is cleared. The slice reports the delete two cycles after its commit
  stage, and a WRITE that it forwards after the delete passes the forward
  queue and port transmit before it reaches the unit, at least four cycles
  after the delete. A detached entry is therefore never resent, although the
  slice names only live writes in its supersede field. The free of a detached
  entry comes later and does not concern the unit, so an entry that is reused
  before its free leaves the done port keeps its new state.

Naming only the youngest live write ends every older one. A write names the
write before it in slice order whenever that write is live, and the release
engine carries the node word from one released request to the next, so a write
released behind another in the same examination names it. Slice order is
crossing order, so the named write entered the crossing first, and an
acknowledgment of a newer write arrives only after that newer write has entered
the crossing. Each write that the acknowledgment detaches is then either the
acknowledged one, which is deleted, or already superseded by the write after
it, which is the rule that the ordering model checks. A named entry is not
handed out again before the naming write enters the crossing, because the
entry's next write follows that write in slice order.

The departure time is taken when a copy enters the crossing, not when it
starts on the wire. The crossing order is the order that decides which write a
memory node keeps, and it needs no report back from ``tx_clk``. The cost is
that a write whose first copy waits longer than the timeout for fabric write
credit is resent while the first copy still waits, which gives a harmless
duplicate of the youngest write of its line. A copy can wait behind the 26 long
messages of the crossing, the 12 of the transmit side's write queue and the one
on the wire, 13 us at the link rate, and without limit while the fabric
withholds write credit. After a credit stall longer than the timeout, the
youngest write of every line still queued can gain a duplicate, which lengthens
the drain by up to as many long frames.

The state table has one write port. A delete takes it at once, and the other
events are registered and then wait in a queue of four. A delete also removes
every registered or queued event of its entry, because it is the later event.
A delete that reaches the unit in any cycle up to and including the one in
which a resend's first word would be taken withdraws the message, and that
word is not taken. A delete in any later cycle removes the resend's departure
event or clears the word that it wrote, so the entry ends in every case. The
unit takes no word while it is in reset. After a core reset a sweep clears all
4,096 words in 4,096 cycles, and WRITE messages wait until it ends.

A core reset can fall anywhere in a message or a burst, and nothing partial is
left behind it. The transmit crossing makes a frame visible to ``tx_clk`` only
with its last word, and it drops the words of an unfinished frame when the
core reset starts. The frames already published are still sent, and the first
message after the reset starts a new frame. The unit's command queue is
cleared, and the controller keeps only bursts whose tenth beat it has taken
(SRAM controller).

Resend
------

A scan reads one entry every two cycles, so it visits all 4,096 in 8,192
cycles (91.0 us). An entry is resent when it is live, not superseded, and its
age (now - departure) mod 65,536 is at least RESEND_TIMEOUT. The decision is
made three cycles after the read. A result is dropped when its entry is written
in any cycle from the read to the decision, or has an event registered or
queued at the decision, because every such event either restarts the age or
makes the entry ineligible. An event of the entry that enters the crossing in
the decision cycle itself cancels the resend in the next cycle, before its read
is queued. One resend is in progress at a time. The scan stops while it lasts,
and an eligible entry found in the meantime is read again afterwards.

A resend reads the 10 words from SRAM into a buffer and checks them. A word
marked uncorrectable, an answer that does not end at its tenth word, or a
header that is not a WRITE of this entry on this port drops the resend and
counts it as a bad payload. The entry stays live and is tried again on the next
pass, so a write whose slot cannot be read is never resent (listed). A good
message is inserted at the next message boundary as class 2, ahead of the next
message of the stream, and gives way to nothing once it has started. Its first
word entering the crossing sets the departure time again.

A resend in progress is cancelled by a delete of its entry, by a WRITE that
supersedes it, or by a new first copy of the entry after reallocation. The unit
still takes every word of a cancelled resend's answer and then discards it, so
the answer to its next read starts at that read's first word. A delete
withdraws the message up to its first word, as stated above.

The resend keeps the ordering rules without marking the line busy. Every WRITE
(new, released and resent) enters the port's one write crossing in a single
order, which is the order in which a memory node performs them. A resend copy
of entry E enters only while E is live and not superseded, so no newer write of
its line is ahead of it in the crossing, and a copy never overwrites a newer
write. A read of the line that arrives while the resend waits stalls on the
outstanding write as usual, and a new write of the line is forwarded and
cancels the resend when it enters the crossing.

The departure time is counted in whole microseconds, and the scan takes up to
91.0 us to come back to an entry. While no other resend is in progress, the
SRAM read of a resend therefore starts between RESEND_TIMEOUT - 1 us and
RESEND_TIMEOUT + 92 us after the previous copy entered the crossing.

Each resend ahead of it in the same pass stops the scan for as long as it
lasts. While the fabric grants write credit and the link carries no reads, one
resend lasts at most:

.. list-table:: Longest time of one resend, full write crossing
   :header-rows: 1
   :widths: 70 15

   * - Step
     - ns
   * - A stream message under way, which the read request waits for: one
       long frame on the link (22 columns) and its 19 words into the crossing
     - 578
   * - SRAM read of ten words, to the last word in the unit
     - 700
   * - A stream message that started during the read, which the resend waits
       for at the boundary
     - 578
   * - The resend's own room and its 19 words
     - 578
   * - Scan back to the next eligible entry (8 cycles)
     - 89
   * - **One resend**
     - **2,523**

The crossing frees room for a message only as a long frame leaves the wire,
once every 22 columns (367 ns) when the crossing and the transmit side's write
queue are full, and a message then takes 19 ``core_clk`` cycles (211 ns) to
enter. The SRAM read waits in the unit's command queue behind at most one burst
of its own port, and at the arbiter behind one burst of the other port (20
cycles, 222 ns). It crosses into ``sram_clk`` (4 cycles), waits for the burst
in progress and a turnaround (12 cycles), and takes READ_LATENCY and its ten
words (16 cycles), 267 ns in all. Its answer crosses back once whole and is
taken in 11 ``core_clk`` cycles (about 190 ns with the crossing and the
arbiter's registers). The controller takes bursts faster than the arbiter
moves beats (10 words in 11 ``sram_clk`` cycles against one beat a
``core_clk`` cycle), so no further bursts queue in it. Every read that the
fabric link sends goes first and adds its own 4 columns (67 ns) to a step.

A write with n resends ahead of it in the same pass therefore starts its SRAM
read at most RESEND_TIMEOUT + 92 us + n x 2.52 us after its previous copy
entered the crossing, and its own copy enters one resend time later. It then
waits behind the messages already in the crossing and the write queue, up to
13 us at the link rate, before it reaches the fabric pins. A write resent
118.5 us after its copy, with a timeout of 7 us and 40 resends of its port
ahead of it in the pass, is within the 7 + 92 + 41 x 2.52 = 202 us that this
allows. If the scan found it together with the 40, the 41 resends took about
2.7 us each, which needs about three reads of the link a resend on top of the
2.52 us of a link without reads. Where the scan stood in that case was not
measured. An SRAM reset or a fabric that withholds write credit stops a resend
for as long as it lasts, and no figure bounds that.

RESEND_TIMEOUT is 1 to 32,767 us, values above 32,767 act as 32,767 so that an
age is read before it wraps, and 0 turns resending off. A scan that is stopped for longer than
65,536 - RESEND_TIMEOUT - 92 us, or resending that is off for longer than
65.5 ms, lets the ages of other entries wrap (listed).

The smallest useful RESEND_TIMEOUT is about 150 us. A first copy can wait
13 us at the link rate before it reaches the wire, the WRITE and its WRITE_ACK can each take a
replay timeout and a replay of 32 long frames (54.6 us and 10.7 us), the
acknowledgment round trip is about 2 us (assumed), and the age is counted in
whole microseconds. A smaller value resends writes that were not lost. The
duplicates are harmless, but each one takes a long frame of the link and an
SRAM read.

A resend holds the port's transmit stream for its 19 words, so a read or flush
behind it waits up to 19 cycles (211 ns), which the latency sum leaves out
(listed). The unit uses 4 EBR for its state and distributed RAM for the 10-word
resend buffer.

SRAM controller
===============

The controller runs in ``sram_clk`` and drives two 36-bit pipelined ZBT parts
as one 72-bit word. Every address, control, data output and data input uses an
I/O-cell register. Read data is captured in ``sram_cap_clk`` registers and
retimed into ``sram_clk`` (same frequency and a fixed phase, timed as a related
path). Each word carries 64 data bits and 8 check bits of an extended Hamming
(72,64) code. A single-bit error is corrected and counted, and a double-bit
error marks the burst bad, is counted and raises the interrupt. A resend with
a bad payload is not sent.

Commands (read or write, port, entry), write data and read data cross from
and to ``core_clk`` by asynchronous FIFOs. The data FIFOs take one EBR pair
each and hold 511 words (51 bursts), the command FIFO holds 15 commands and
the queue of read tags 16 reads. The two retention units share the command
FIFO in turn, and commands are performed in FIFO order, so a resend read never
passes the write of the same slot. A burst is ten words back to back. An idle
cycle is placed at each change of direction to avoid bus contention, as the
SRAM timing budget sets, so even alternating reads and writes keep 10 of every
11 cycles busy, above the 70 % assumed.

Every crossing of the controller publishes whole bursts. A write's command is
pushed with its tenth beat, when the write-data FIFO also publishes the burst,
and a core reset drops the beats of an unfinished burst. Read data is published
only once the tenth word of its burst is in the read-data FIFO, so the core
never sees part of a burst, and every answer is exactly ten words with the last
one marked. An SRAM reset drops the words of a read that it cuts and restarts
from the commands not yet finished, so that read is performed again whole. A
write that is not yet done, seven cycles after its last address, is performed
again too, even when the parts have sampled its last word. The FIFO pointers
and the tag queue survive a core reset. The response reader counts the reads
accepted before the reset and drops that many whole bursts as they arrive,
before it delivers the answer to any later read.

Answers therefore stay aligned with their reads without a sequence number. A
retention unit has one read in flight and takes every word of its answer, and
the arbiter returns each word to the port named in its tag.

Management port
===============

The management port connects the board microcontroller's 8-bit multiplexed bus
to the registers. The microcontroller places an address on ``mgmt_ad`` and
pulses ``mgmt_ale``, then pulses ``mgmt_rd_n`` or ``mgmt_wr_n``. The strobes
are asynchronous to every clock. Every bus pin is sampled each ``mgmt_clk``
cycle in its I/O register, and the strobe samples are the first stage of their
synchronizers. The address sample and the data sample travel down a delay line
of the same length as the strobe synchronizer, so the logic takes the address
seen in the last cycle in which the latch was high, and the write data seen in
the last cycle in which the write strobe was low. It never looks at the pins
at the moment it detects an edge. Read data is fetched when the end of the
latch pulse is detected, and ``mgmt_ad`` is driven while the synchronized read
strobe is low. Reads have no side effects. This follows the scheme of the
PIC32 parallel master port interface in the *IF_PICPMP* register listing (its
PMP handling and read multiplexer processes), with the address and data taken
from samples instead of strobe-clocked latches.

Register writes reach other domains through a request and acknowledge toggle
handshake, and counters are captured by a snapshot handshake. The DELAYF of
every lane is stepped from ``mgmt_clk`` through its MOVE and DIRECTION inputs,
so a tap can be changed while a receive domain is in reset or has lost its
clock. The register map and bus timing are in the *Fabric bridge interface*.

Each domain keeps its counters in a counter bank (``counter_bank``). The
sources keep only the low bits of each count, the tail. The bank holds every
count in a distributed RAM and visits one counter a cycle in a ring, adding the
tail's advance since the last visit with its one adder. At a snapshot request
it freezes every tail in one cycle, then sweeps the ring once and writes count
plus frozen advance into both the count RAM and the snapshot RAM, which
``mgmt_clk`` reads. A sweep folds a counter only up to the copy, and the next
copy waits one ring after the sweep, so a counter of a bank of n waits at most
2n + 2 cycles between two folds. Its tail must therefore hold r(2n + 2)
events, with r the most events it takes in one cycle, and a level (the entries
in use) needs one more bit for its sign. Each bank asserts in simulation that
no tail overflows. The core bank also flags every change of the counters that
raise interrupts, from the low bits of their tails. Three bits hold r = 6, so
a step of several events changes them, where the lowest bit alone misses every
even step.

.. list-table:: Counter banks
   :header-rows: 1
   :widths: 22 14 10 18 12 12 12

   * - Bank
     - Clock
     - n
     - r
     - r(2n + 2)
     - Tail bits
     - Snapshot RAM
   * - core
     - ``core_clk``
     - 76
     - 6 (ECC words of a slice)
     - 924
     - 10
     - DP16KD
   * - transmit
     - ``tx_clk``
     - 40
     - 1
     - 82
     - 7
     - DP16KD
   * - receive, each link
     - ``rx_clk[k]``
     - 15
     - 4 (code errors)
     - 128
     - 8
     - distributed
   * - SRAM
     - ``sram_clk``
     - 4
     - 1
     - 10
     - 4
     - distributed

Model check
===========

The ordering rules and the tracker slice pipeline are model-checked in Murphi
before the RTL that depends on them is relied on. ``make model`` runs the
models outside CI.

The message-level model (``model/murphi/ordering.m``) holds two requesters on
one requester link, one fabric port, two lines, three table entries, two
writes in each requester's window and one core reset, with the classifier,
the slice, the stall queue, a memory node that acknowledges in any order, and
the retention unit's resend. The port has both crossings of the read path. New
reads go through the read forward queue and the read crossing, whose count
reaches ``tx_clk`` some time after each push. Writes, resends and released
requests go through the write forward queue and the crossing writer into the
write crossing, and the sender takes the read crossing first and then the
write crossing's frames in class order. The decided count steps when the slice
decides a read, the freed count when a read's frame leaves, the writer holds
each message until the freed count reaches the count it took, and a core
reset empties the forward queues and the writer and reloads the decided count.
A message that a state does not expect is an error. It checks data (every read
returns the last write before it, and every line ends with its last write),
ownership of entries and stall places, order, the frontier and deadlock. It
leaves out flushes, which are ordered exactly as reads, the full bucket and
overflow list, which two lines cannot fill, fabric credits, which under
absolute strict priority delay frames but never reorder them, and the delay of
the write crossing's count and of the freed count, which only hold writes
longer.

The resend follows the retention unit. A live entry that is not superseded
can time out at any step after its copy passed the crossing writer, and the
port has one resend in progress. A new or released write that reaches the
crossing writer supersedes every older live write of its line. The copy is admitted into the
crossing only while its entry is live and not superseded, and the delete of
its entry cancels it in the same step. One run keeps acknowledged entries
detached until a later step frees them, as the slice's reclaim does, so that a
resend can meet an entry that is detached but not yet freed.

The slice pipeline, which reads table state and writes it back cycles later,
is checked cycle by cycle, with its tables and only the stalls and bypasses
stated here, in two models. ``model/murphi/pipeline.m`` checks the delete,
examination and release step, the overflow list and lazy reclaim in three
configurations (chain, full bucket, two buckets). ``model/murphi/slice_pipeline.m``
checks the issue rules of the read path: the side queue and its join and issue
rules, reads that walk while writers of other lines insert and unlink, writers
of a bucket in order, one context for operations other than reads, the node
reuse delay, and the release engine with its held line, snapshot and own
unlink. As in the slice, a walk takes the count with the bucket word at issue
and reads one link word in each cycle of its context, and a freed node keeps
its link word until it is reused. It has one bucket of two nodes, two lines,
four requests, a side queue of two, a commit stage of two cycles, one
corrected link word, and writes to other buckets that only hold a context.
Three directed runs fix the requests to a bucket of three nodes and search
every timing: five requests to three lines with up to five corrected words, six
requests to four lines in which an acknowledgment or the engine's unlink frees
a node between two others while a read of a line without a node walks, and five
requests to four lines in which a head node is freed and reused while a slow
read still holds the word that names it. The reuse delay and the engine's step
are scaled to these walks. The model checks that the requests of a line leave
in arrival order, that a read leaves only after every older write of its line
is acknowledged and before every younger one leaves, that a read stalls only on
a node of its own line that is not free, that a read that may issue finds a
context within one read walk, the bucket count, chain and keys, and that the
slice keeps moving while the hosts and the fabric wait. It leaves out the entry
table and pools, other buckets' tables, the overflow list, flushes, core resets
and the forward queues, which the other two models cover.

Every run of ``make model`` uses one verifier thread and finishes within the
limit of 300 s, and every planted fault is found. The run record
(``runs/model/record.md``) gives the sizes, states and times of each run and
what each model leaves out.

The checks found three faults outside the models. The slice's free-entry pool
hands out a recently freed entry first, so the generation can wrap onto a
live tag (design review row 20). The delete step must also examine stall
records still waiting in the slice's stall output queue, or a read stalled
there is never released (row 21). The transaction model released a stalled
write while its line's resend waited to cross, and was corrected, a case that
the supersede rule has since removed. Every counterexample is a step trace in
``tests/cases/murphi_*.txt`` that the transaction model's unit tests replay.

The slice pipeline model found two faults in the issue rules of the read path
as first written. A write could overtake an older read of its line whose walk
evaluated corrected words, so a write now waits while a read or flush of its
line is in a walk context (row 62). The release engine could start while a
write of its line was in the commit stage and unlink the node before the
write's stall record arrived, so it now waits for the commit stage as well
(row 63). The ordering model found the rules between the two crossings sound
at its size, and it makes the core reset empty the write forward queue and the
crossing writer, which the specification did not state (row 64).

Two resend faults are planted in the model and found. A copy admitted without
the supersede check crosses behind a newer write of its line, and the line
ends with the older data (``murphi_resend_superseded.txt``). The slice names
only live writes in its supersede field, so a retention unit that kept a
detached entry live until its free would let the copy of a write that was
acknowledged but not yet freed follow a newer write of its line, with the same
result (``murphi_resend_after_acknowledgment.txt``). The slice therefore
reports every delete to the retention unit, which ends the entry and any
resend of it at once.

Four faults of the crossings are planted in the ordering model and found. A
writer that does not hold, a freed count that steps when a read is pushed into
the read crossing, and a decided count that steps only when a read leaves the
read forward queue each let a write be performed before a read of its line
that the slice forwarded first, so the read returns the write's data. A decided
count that is not reloaded at a core reset stays ahead of the freed count for
ever, and the writer holds the first write after the reset without end (the
model reports a deadlock). The traces are ``murphi_writer_not_holding.txt``,
``murphi_freed_at_push.txt``, ``murphi_decided_at_crossing.txt`` and
``murphi_decided_not_reloaded.txt``. Each rule of the slice's issue pipeline is
turned off by one planted fault, and each is found.

The rules rest on the following decisions, which settle the cases of the
design review, and the model takes each of them as given:

* Writes of every kind share one transmit queue in crossing order. With
  released requests in a queue above resends, a released write overtook an
  older resend of its line and the line ended with old data.
* Strict priority is absolute. Serving a lower queue while a higher head waits
  for fabric credit lets a write pass a waiting read of its line, which then
  returns the newer data.
* An acknowledgment detaches its entry and every older entry of the line in one
  step and frees them later. Freeing them one by one inside the step held the
  pipeline for up to 4,096 cycles.
* A write to a new line in a full bucket is forwarded and placed on the
  overflow list, which every probe searches, so later reads of its line stall,
  and it is reinserted when its bucket frees a node.
* The classifier never holds a write for its window. Holding one either blocks
  the unrelated reads behind it or lets a read of its line pass it.
* A retrain reset is asserted synchronously after a gate has stopped commits,
  because an asynchronous reset in mid-commit could corrupt the crossing
  pointers and sequence state that must survive it.
* A resend does not make its line busy. Its copy enters the crossing only while
  its entry is held and no newer write of its line has entered it, so a copy is
  never performed after a newer write. A write that arrives while the resend
  waits is forwarded, cancels the resend, and its acknowledgment completes the
  older write.
* A tag must not be reused while a copy or acknowledgment that carries it is
  in flight. The hardware relies on the 8-bit generation and a first-in,
  first-out free pool for this (see the listed limits), and the message model
  assumes it.
* After a core reset, a read of a line whose writes were lost with the reset
  can return the data of any of them or of an earlier write, so the model leaves
  its expected data open.
* Writes, resends and released requests pass the crossing writer in the order
  of the write forward queue, and the supersede and the resend's admission are
  decided as a message reaches the writer, so a copy never follows a newer
  write of its line into the write crossing.
* The writer's hold applies to every message of the write crossing, resends
  and released reads included, because each takes the decided count as it
  reaches the writer.

Listed limits
=============

* The responses hold sustained reads to about 2.73 M a second a port
  (Responses). With the reads of both links spread unevenly over the ports, a
  link carries less than 2.7 M (``make tb-latency``, ``reads_both_ports``,
  2.609 and 2.606 M on 389079c). Only an exact even spread reaches 2.7 M
  (``reads_both_ports_even``, 2.728 and 2.728 M on 389079c). Reads spread
  evenly on average but at random reached 2.62 to 2.67 M on earlier commits.
* With each link reading its own port (``reads_own_port``), two credits of
  pool 3 or 4 carry exactly one read a response slot, the requester link's own
  2.73 M, so the case runs on its floor and misses it by 0.004 % (2.700 and
  2.700 M on 389079c, Each link reading its own port).
* Each fabric link's responses share one queue in arrival order. A response
  waits behind those of the other requester link while both fabric links send
  that link responses faster than its router moves them, for at most about
  5 us (Responses).
* A read or flush meets the 900 ns target only while its bucket holds at most
  one line node, and the 1 us limit only while it holds at most five and the
  buckets of the two reads ahead at most two (The latency sum).
* A read or flush waits while an acknowledgment of its bucket is in its walk
  context, 4 cycles (44 ns) when the bucket holds one node, because the slice
  learns an acknowledgment's line only from its walk (open).
* Lines of one bucket are compared at issue by a 10-bit fold of their keys. A
  read whose line folds like that of another operation of its bucket in flight
  (a probability of 1/1,024 for each such operation) waits for that operation's
  table writes, up to about 311 ns behind a write that walks a full bucket, and
  can then miss the 1 us limit (open).
* A slice carries the 30 M lookups, 6 M inserts and 6 M deletes a second only
  while the mean walk is at most 1.14 words. With the table full it carries
  about 29 M operations a second, and with every probe walking a full bucket
  about 10 M, below what the links can deliver to a port.
* When the overflow list of a slice is full, the slice takes no requests until
  a place frees, and unrelated reads wait. A full table fills the 8 places with
  a probability of 1.0 x 10^-4, and a host that writes 16 new lines of one
  bucket fills them (Overflow list size).
* When a stall queue is full, its slice takes no requests until a place frees.
* When a classifier's 32 payload slots of a port are in use, the port queue
  waits, with any reads behind the write. Slots free as writes are forwarded or
  stalled, so this happens only when the fabric withholds write credit.
* When a memory node powers up, or loses its link state in any other way, the
  reads and flushes that it had not answered and the READ_RESP and FLUSH_DONE
  frames that the bridge had not committed are lost, and the host's read
  waits for ever. The writes among them, and the writes whose WRITE_ACK is
  lost, are resent after the timeout. A reset of the node's link end alone
  loses nothing (interface document, Restart of one end).
* The generation is 8 bits and a freed entry is held for 512 us, so an
  acknowledgment that arrives 131 ms or more after its entry was freed can
  match a later write of that entry and delete it (Tracker slice).
* With more than 638 writes outstanding at a port, a write can wait up to
  576 us at the slice's request port for an entry to leave its quarantine,
  and the reads and flushes behind it wait with it.
* An uncorrectable free-entry pool word that comes while another is being
  recovered, or whose entry word is also uncorrectable, loses its entry until
  the next core reset.
* A resend holds the port's transmit stream for 19 cycles, so a read or flush
  behind it waits up to 211 ns more than the latency sum. The read path under
  Latency of a read or flush takes new reads and flushes past port transmit
  and retention, which removes the wait (open).
* During an SRAM reset at most one WRITE a port passes the retention unit, and
  the writes behind it wait, so every read and flush behind them in the port's
  stream waits until the reset ends, and
  RESET_CTRL[1] can hold it for as long as management wants. The 1 us limit
  does not hold during an SRAM reset (open).
* While the release engine waits for room in the slice's write forward queue
  (16 entries), the commit stage takes neither acknowledgments nor requests,
  and that room depends on fabric write credit. A fabric that returns write
  credit only once the bridge has taken its acknowledgments can therefore
  deadlock the port, and reads that hit no outstanding write wait meanwhile.
  The bridge needs a fabric that returns write credit whether or not its
  acknowledgments are taken. The release engine and the write forward queue
  of 512 entries of the read path remove the wait (open).
* The epoch is 2 bits and a core reset restarts the generations, while the
  WRITEs already in the transmit crossings and queues survive the reset and
  are still sent. When a port stays stuck through four core resets (at least
  182 us), the acknowledgment of such a WRITE can match the live write that
  holds the same entry and generation. That write is then deleted before it is
  performed, is never resent, and reads of its line stop waiting for it
  (open).
* A resend that waits for room in the crossing or for its SRAM read stops the
  scan. When it waits longer than 65,536 - RESEND_TIMEOUT - 92 us (64,444 us
  at the default of 1,000 us), or resending is off for longer than 65.5 ms,
  the ages of other entries wrap and their resends can come up to 65.5 ms late
  (open).
* A write whose first copy is lost and whose SRAM slot holds an uncorrectable
  word is never resent. Every pass drops its resend as a bad payload and the
  entry stays live, so the reads and flushes of its line stall and keep their
  read credits, and the frontier and fences of its requester stop, until a
  core reset. The ECC interrupt is raised, but no register names the entry
  (open).
