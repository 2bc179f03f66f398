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
#. A line is busy while it has stalled requests or a resend waiting to cross
   into the transmit domain. A read or flush is stalled if its line has an
   outstanding write, is busy, or is on the overflow list. Otherwise it is
   forwarded at once.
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
#. Each fabric port has one crossing into the transmit domain, written in slice
   order. The transmit side sorts frames into three queues, served at frame
   boundaries in strict priority: new reads and flushes, released reads and
   flushes, and every write (new, released and resent) in crossing order. A
   lower queue is served only when every higher queue is empty, and never
   because the head of a higher queue is waiting for fabric credit. A write
   therefore never passes a waiting read of its line.
#. An acknowledgment whose epoch and generation match a live entry detaches
   that entry and every older entry of its line in one pipeline step. The
   detached entries are freed, reported to the frontiers and return their
   write credit later, in cycles that probes do not use. An acknowledgment of a
   free entry, of a detached entry that is not yet freed, or with another epoch
   or generation is stale. It is dropped and counted. Every copy of a write
   carries the same tag, so the acknowledgment of any copy counts.
#. When the youngest outstanding write of a line has been on the link longer
   than the resend timeout, it alone is resent, because its acknowledgment
   completes every older write of the line. The line is busy until the resend
   is in the transmit crossing, and crossing wakes the line's queue. The
   timeout restarts when the copy leaves on the link. A delete cancels a queued
   resend.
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
   credit (pool 7, 8 a link), which matches its response buffer, so responses
   never back up into a fabric link. Write acknowledgments cross from each
   fabric link in their own queue.

A bucket holds at most 8 line nodes. A write to a new line whose bucket is full
keeps its entry, is forwarded as rule 4 allows, and is placed on the slice's
overflow list (16 lines, compared by every probe). Further writes of that line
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
       domains leave reset only after that sequence.
     - Nothing. The link partners must restart their own link state with the
       bridge, because the bridge's link sequences restart at 0.
   * - Core
     - Classifiers, routers, slices, stall queues, frontiers, retention and
       port transmit. Frames waiting in the receive crossings are discarded.
       Outstanding writes and pending fences are lost and every frontier is
       unset. The epoch advances by one (mod 4). The core holds its ports
       closed until its tables are initialized (at most 4,096 core cycles,
       45.5 us), then each requester link sends EPOCH ahead of any credit word
       of the new totals.
     - Link state of all four links, frames already in the transmit crossings
       and queues (they are still sent), the SRAM contents, counters.
   * - SRAM
     - The controller's state machine and pins (outputs go idle, with chip
       enable deasserted). A command is popped from its FIFO only after its last
       word is done, so a burst cut by the reset is performed again.
     - The command and write-data FIFOs and their contents, the SRAM
       contents. Reads in progress are performed again, so nothing is lost. While it lasts, port transmit cannot hand payloads to
       retention, so forwarding of every request of both ports waits.
   * - Management
     - Bus interface, strobe synchronizers, handshakes to other domains,
       interrupt status and the snapshot store. The AD pins are not driven and
       strobes are ignored. Writing 1 to RESET_CTRL bit 7 starts it.
     - Every control register (reset controls, taps, timeout, masks), so the
       bridge keeps running as configured.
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

After a core reset the host must reset its consumed credit counts to 0 on
EPOCH and send FRONTIER_SET for each of its requesters before their writes.
Frames that the host sent before it saw EPOCH and that arrive after the reset
are processed in the new epoch. They can exceed a pool by at most the host's
32-frame replay window. The request queues then refuse frames at link level (a
full queue is NAKed) and a slice with no free entry waits, so nothing is lost,
but the latency bound holds again only once those frames have drained.
Responses to reads sent before the reset still return pool 7 credit, so the
host may briefly hold up to 16 responses' worth of credit. The requester
link's transmit crossing holds 26 long messages, so they still fit.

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
older writer of its bucket. Lines on the 16-line overflow list are compared at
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

The two walk contexts bind first. At 42 M operations a second they need
42 M x (2w + 2) of their 2 x 90 M cycles, which holds for a mean w of at most
1.14. Lookups of lines with no outstanding write then walk about one word
each. In normal traffic the table holds only the writes of one acknowledgment
round trip (6 M writes a second x 2 us = 12 lines a port), so chains are short
and w is near 1: the slice runs at 93 % of its context cycles. The bucket port
carries 42 M reads and the link port 42 M walk reads and the pool refills,
about half of each. The acknowledgment check takes 10 cycles an
acknowledgment, one at a time, which caps deletes at 9 M a second.

The development testbench measures 2.0 cycles a lookup on short chains,
6.0 cycles a write to a new line (bound by the node pool's refill), 10.9
cycles an acknowledgment (the check), and 30.8 M lookups with 6.2 M inserts
and 6.2 M deletes a second for a mixed stream of five lookups to one write to
one acknowledgment (``make tracker-dev-test``). The mixed stream is within
about 4 % of the contexts' limit of 45 M one-word operations a second.

The 30 M lookups a second hold only while chains are short. With the table
full (4,096 lines in 2,048 buckets, a mean chain of 2 and w about 2.14) the
contexts carry about 29 M operations a second. In the worst case every probe
walks a full bucket (k = 8, 18 context cycles) and the slice carries about
10 M operations a second, below the 15.5 M that the links and credits can
deliver to a port (3.5 M reads and flushes, 6 M writes and 6 M
acknowledgments). Both are listed limits.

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

A read or flush that hits no outstanding write must go from the last symbol of
its frame at the requester pins to the first symbol of its frame at the fabric
pins in under 1 us at any load. The design target is 900 ns.

.. list-table::
   :header-rows: 1

   * - Step
     - ns
   * - Receive pipeline (gearing, two-step decode, deskew, framing)
     - 60
   * - CRC check and release from the ping-pong buffer
     - 20
   * - Crossing into the core and read-out of 3 header words
     - 66
   * - Classifier and port router (two registered stages)
     - 33
   * - Probe, 18 cycles at 90 MHz
     - 200
   * - Crossing into ``tx_clk``
     - 35
   * - Transmit pipeline (queue, framing, encoding, ODDRX2F)
     - 40
   * - **Path alone**
     - **454**
   * - One long frame already on the fabric wire
     - 333
   * - One new read or flush queued ahead at the port
     - 67
   * - Two control columns between frames
     - 33
   * - **Sum**
     - **887**

Only one new read or flush can be ahead, because credit pools 3 and 4 grant one
read or flush in flight a requester link and a port, from the host's send until
the frame leaves on the fabric link. The other requester link holds the only
other credit. Released reads and writes are in lower-priority queues and can
delay the read by at most the one frame already on the wire, once the read has
crossed into ``tx_clk``. A transmitter with a frame waiting sends at most two
control columns between frames.

The sum of about 887 ns meets the 900 ns target only under three conditions:

* The fabric must have read credit (its pool 0) for the frames ahead. A fabric
  that withholds write credit can fill the single transmit crossing with
  writes, and the classifier's payload slots with them, so reads wait behind.
* No write may be just ahead of the read in the same port queue. The receive
  crossing commits one word a cycle and the core reads one word a cycle, and
  a frame crosses only once it is committed whole. A read whose frame ends
  67 ns after a write's waits for the write's commit (19 words at 150 MHz,
  127 ns) and read-out (19 words at 90 MHz, 211 ns). Its own read-out then
  ends about 250 ns later than it would alone, and the sum reaches about
  1,130 ns, over the 1 us limit. This case is open in the design review.
* No older write to the read's bucket may be in the slice. A read that meets
  an older write on its bucket waits at issue until the write's table writes
  are done, because the bucket word it reads must include them. Behind a
  write to another line of a full bucket, the read was measured at 44 cycles
  from acceptance to forward (489 ns) instead of the 18-cycle probe, so the
  sum reaches about 1,170 ns. This case is open.

``make tb-latency`` measures every read and flush at the pins
(``runs/latency/record.md``), and the RTL misses both the sum and the limit.
A read with nothing ahead takes at least 547.7 ns instead of 454 ns: 237 ns
from the pins to the header read-out (146 ns in the sum), 56 ns in port
transmit (not in the sum) and 178 ns from the transmit crossing to the pins
(75 ns). Writes that the slice forwarded just ahead of the read share the
port's one transmit crossing, and their 19 words each cross before the read,
so a read can wait for two long frames rather than one. With reads, flushes
and writes from both requester links at the highest rate the credits allow,
the 99th percentile of reads with no write of their link and port in the
400 ns before them is about 1,216 ns, and reads just behind such a write reach
1,530 ns. With reads alone, every read leaves within 636 ns. These cases are
open in the design review.

Read credits and read throughput
--------------------------------

A requester link holds one credit of pool 3 and one of pool 4. The credit of
pool 3+p returns when the read's frame starts on fabric link p. The return
pulse is in ``tx_clk`` like the requester link's credit scheduler, and the
credit word goes out through the requester link's elastic buffer. The host then
sends the next read. One credit cycle is the path (454 ns), the credit word's
transmit pipeline and column (57 ns), the elastic buffer (53 ns) and the next
read frame on the wire (67 ns), about 631 ns with no host turnaround. A
requester link therefore gets at most 1.6 M reads and flushes a second to a
port, and a port at most 3.2 M from both links. Without the elastic buffer,
as in a single-PLL transmit plan, the cycle is 578 ns and the limit 3.5 M. This
limit is open. A stalled read also keeps its credit, so it stops further reads
of its requester link to that port until it is released.

Responses
---------

A requester link carries 3 M READ_RESP frames a second (80 bytes each). Both
fabric links can return responses to one requester link, up to 6 M a second,
but pool 7 lets a requester link have only 8 reads and flushes outstanding, so
at most 8 responses a requester link, and 16 a fabric link, are ever in the
bridge. The fabric's response queue (pool 1, 24 frames of 19 words) holds them
in one 512-word EBR. With 8 outstanding, a requester link reaches 3 M
responses a second when the fabric round trip is under 8 / 3 M = 2.67 us.
Write acknowledgments cross in their own queue (32 frames), so responses never
block them.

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
round trip.

SRAM
----

Two 36-bit parts side by side give a 72-bit word, 64 data bits and 8 check
bits, at 120 MHz: 960 MB/s peak, 672 MB/s at 70 % efficiency. A write's payload
is eight words and is written when the write is forwarded. A resend reads eight
words. Released writes read nothing back. Writes and resends share the fabric
links' write bandwidth, at most 3 M long frames a second a link, so together
they are at most 6 M lines a second, 384 MB/s (48 M words, 40 % of the word
rate). That is inside the requirements' 480 MB/s and well under 672 MB/s. The
retained lines need 2 ports x 4,096 entries x 64 bytes = 512 KB, 65,536 words
of the parts' 1 M.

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
  are freed when port transmit has read its payload, a read's when it is
  released.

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

Payload retention and resend
============================

Each port's retention unit keeps, per entry, a 16-bit departure time in
microseconds (90 core cycles), a live flag and a resend-queued flag, 4,096 x
18 bits in 4 EBR. It writes each forwarded write's eight payload words to the
entry's SRAM slot, word address {port, entry index, word}. The fabric link's
transmitter reports the entry index of each WRITE as it starts on the wire, and
retention sets the departure time then.

A scan reads one entry every two core cycles and visits every entry in
8,192 cycles (91 us). A live entry whose age, (now - departure) mod 65,536, is
at least RESEND_TIMEOUT is passed to the slice. The slice resends it only if it
is the youngest outstanding write of its line. It then marks the line busy
(resend waiting), and retention reads the payload from SRAM and writes the
WRITE, with the entry's unchanged tag, into the port's transmit stream as class
2. When it is in the crossing the slice clears the flag and examines the line's
queue. An acknowledgment that deletes the entry first cancels the resend, and
payload read back for a cancelled resend is discarded. A write is therefore
resent between RESEND_TIMEOUT and RESEND_TIMEOUT + 92 us after its last copy
left. RESEND_TIMEOUT is 1 to 32,767 us, and 0 turns resending off.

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
and to ``core_clk`` by asynchronous FIFOs, the data FIFOs one EBR pair each
(512 words, 64 bursts). The two retention units share the command FIFO in
turn, and commands are performed in FIFO order, so a resend read never passes
the write of the same slot. A burst is eight words back to back. An idle cycle
is placed at each change of direction to avoid bus contention, as the SRAM
timing budget sets, so even alternating reads and writes keep 8 of every 9
cycles busy, above the 70 % assumed. A core reset discards the answers of
reads issued before it. An SRAM reset restarts from the commands not yet
finished and discards read data not yet delivered, so those reads are
performed again.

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

Model check
===========

The ordering rules and the tracker slice pipeline are model-checked in Murphi
before the RTL that depends on them is relied on. ``make model`` runs the
models outside CI.

The message-level model (``model/murphi/ordering.m``) holds two requesters on
one requester link, one fabric port, two lines, three table entries, two
writes in each requester's window and one core reset, with the classifier,
the slice, the stall queue, the three transmit queues, a memory node that
acknowledges in any order, and resends. A message that a state does not expect
is an error. It checks data (every read returns the last write before it, and
every line ends with its last write), ownership of entries and stall places,
order, the frontier and deadlock. It leaves out flushes, which are ordered
exactly as reads, the full bucket and overflow list, which two lines cannot
fill, and fabric credits, which under absolute strict priority delay frames
but never reorder them.

The slice pipeline, which reads table state and writes it back cycles later,
is checked cycle by cycle, with its tables and only the stalls and bypasses
stated here, in two models: ``model/murphi/pipeline.m`` in three
configurations (chain, full bucket, two buckets) and
``model/murphi/slice_pipeline.m``, which follows the slice's RTL stage by
stage. Every run passes, from 2.3 M to 24.6 M states, the longest in about
160 s of checking, and
every planted fault is found. The run records (``runs/model/record.md`` and
``runs/model/pipeline_record.md``) give the sizes, times and what each model
leaves out.

The checks found three faults outside the models. The slice's free-entry pool
hands out a recently freed entry first, so the generation can wrap onto a
live tag (design review row 20). The delete step must also examine stall
records still waiting in the slice's stall output queue, or a read stalled
there is never released (row 21). The transaction model released a stalled
write while its line's resend waited to cross, and was corrected. Every
counterexample is a step trace in ``tests/cases/murphi_*.txt`` that the
transaction model's unit tests replay.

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
* A resend waiting to cross keeps its line busy, and its crossing wakes the
  line's queue, so a write that arrived meanwhile follows the resend.
* A tag must not be reused while a copy or acknowledgment that carries it is
  in flight. The hardware relies on the 8-bit generation and a first-in,
  first-out free pool for this (see the listed limits), and the message model
  assumes it.
* After a core reset, a read of a line whose writes were lost with the reset
  can return the data of any of them or of an earlier write, so the model leaves
  its expected data open.

Listed limits
=============

* Reads and flushes are limited by the read credits to about 3.2 M a second a
  port by the arithmetic above, and to 2.419 M as measured, because the
  credit cycle is 817 ns rather than 631 ns (open).
* A read just behind a write in the same port queue brings the latency sum to
  about 1,130 ns, over the 1 us limit (open).
* Reads and flushes miss the 1 us limit at load: the path alone is at least
  547.7 ns, and writes ahead in the port's transmit crossing add a second long
  frame (open).
* A read that meets an older write on its bucket in the slice waits for that
  write's table writes, up to 44 cycles instead of 18, and the latency sum
  reaches about 1,170 ns (open).
* A slice carries the 30 M lookups, 6 M inserts and 6 M deletes a second only
  while the mean walk is at most 1.14 words. With the table full it carries
  about 29 M operations a second, and with every probe walking a full bucket
  about 10 M, below what the links can deliver to a port.
* When the overflow list of a slice is full, the slice takes no requests until
  a place frees, and unrelated reads wait.
* When a stall queue is full, its slice takes no requests until a place frees.
* When a classifier's 32 payload slots of a port are in use, the port queue
  waits, with any reads behind the write. Slots free as writes are forwarded or
  stalled, so this happens only when the fabric withholds write credit.
* A whole-bridge reset needs the link partners to restart their link state
  with it.
* The generation is 8 bits, so an acknowledgment that is late by 256
  allocations of its entry matches a live write and deletes it. The free pool
  must therefore hand out entries first in, first out, an entry freed later
  never before one freed earlier. The reset sweep frees the entries in index
  order 0 to 4,095, and an entry counts as freed when its requester and seq
  leave on the slice's done port. A stale acknowledgment
  then needs to be late by 256 allocations for each free entry. With few writes
  outstanding that is 256 x 4,096 writes at the port, about 350 ms at 3 M
  writes a second. With the table nearly full only two entries are free, and
  512 writes (about 170 us) are enough, well inside a resend timeout (open). A
  pool that reuses recently freed entries first (a stack, or a short ready
  queue ahead of one) lets this happen after a few hundred writes at any load.
