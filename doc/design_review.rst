===========================
Fabric bridge design review
===========================

Each row below is a fault shown in the bridge's architecture by working a
concrete case through it. The fix column gives the rule that the *Fabric
bridge specification* now states, or the reason the fault is still open. The
last column names the test or run that covers the row, or says that none does
yet.

Severity is high for wrong data, a lost or stuck request, or a missed external
limit, and medium for a loss of throughput or of a safety margin.

Architecture
============

.. list-table::
   :header-rows: 1
   :widths: 4 38 8 28 22

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - W1 and W2 to one line are performed in order and W2 is acknowledged
       first. W1's acknowledgment is late, W1 alone is resent and performed
       after W2, and the line ends with W1's data.
     - high
     - An acknowledgment completes its write and every older write of the
       line. Only the youngest outstanding write of a line is resent, and the
       line is busy until the resend is in the transmit crossing.
     - ``make model`` (ordering model, with the planted faults
       ``resend_any_write`` and ``release_before_resend``). Testbench case not
       yet covered, because retention is not built.
   * - 2
     - A released write read its payload back from SRAM (150 to 250 ns), and a
       new write to its line was forwarded ahead of it. Read-back also raised
       the SRAM load to 720 MB/s for W W W R on one line.
     - high
     - A stalled write keeps its payload in the stall queue, so a release reads
       nothing back.
     - ``make model`` (ordering model, where a release reads nothing back) and
       ``make tb-long`` (``stall`` and ``short`` cases, released writes sent
       from the stall queue's payload slots and checked against the model).
       The SRAM load figure is not covered, because retention is not built.
   * - 3
     - If released requests were probed again, a released read stalled behind
       the write released with it. If not, a new write that probed between
       the delete and the release went out ahead of the released read.
     - high
     - Delete, examination and release are one pipeline step with a same-line
       bypass. Released requests skip the second probe.
     - ``make model``: the ordering model, where the step is atomic, and the
       pipeline model ``pipeline.m`` cycle by cycle, which finds the planted
       fault ``no_same_line_bypass``. ``make tb-long`` (``stall`` and
       ``short`` cases, release order checked against the model) and the
       directed release test of ``make tracker-dev-test``.
   * - 4
     - The receive crossing's Gray pointer jumped by a whole frame at commit,
       so the core could read a count between two frames (a 7-column frame
       from 12 to 16).
     - high
     - A Gray count of committed frames steps once per frame, and each frame's
       length is stored with it. Credit totals cross by handshake.
     - ``tests/link/loopback_tb.sv`` (``make link-test``, drifting
       clocks), ``make cdc`` (every Gray pointer synchronized, no logic in
       front of the first stage) and ``make cdc-routed`` (bit skew of each
       pointer against one destination period on the routed design).
   * - 5
     - Thirty-two released polling reads ahead of a new read add 2.1 us, and
       two requester links reading one port offer 30 M frames a second to a
       link that carries 15 M.
     - high
     - Per-port credit pools and queues, one transmit crossing per port in
       slice order, three transmit queues in strict priority, and read credits
       that allow at most one new read ahead.
     - ``make tb-latency`` (``read_rate``: both requester links read one
       port, which carries 2.419 M reads a second, every read within
       636 ns). Released polling reads are not covered, because the stall
       queue is not built.
   * - 6
     - Twelve outstanding writes to one hot line make a 37-cycle probe for
       every other line of its bucket, and after a retrain a chain can hold
       4,096 entries.
     - high
     - One line node per line, at most 8 nodes a bucket, and a probe bound of
       18 cycles. A new line in a full bucket goes on the overflow list.
     - ``tests/tracker_dev/tb_tracker_dev.sv`` (``make tracker-dev-test``:
       forty writes to one line, full bucket and probe bound).
   * - 7
     - Responses from both fabric links converge on one requester link at 6 M
       a second against 3 M, fill the crossing and block acknowledgments.
     - high
     - Pool 7 of 8 outstanding reads a requester link, matched to its response
       buffer, and acknowledgments in their own receive queue.
     - ``make tb-latency`` (``response_converge``: requester link 0 reads both
       ports and writes, 1.57 M READ_RESP a second, mean round trip 1,910 ns
       against 2,667 ns, every WRITE_ACK in its slice within 297 ns against
       350 ns). The read credits keep a requester link at about 1.5 M
       responses a second, so the 6 M of the failing case cannot be offered
       at the pins.
   * - 8
     - The clock plan needed eight CLKDIVF, and the device has two a side.
     - high
     - The four receive domains take the four CLKDIVF. Transmit runs from one
       PLL, with CLKOP at 300 MHz on the edge clocks and a phase-aligned
       150 MHz output.
     - ``make clockplan`` (placed clock and I/O design), ``make pins``.
   * - 9
     - A generation advanced on every resend made earlier copies'
       acknowledgments stale, so a write whose acknowledgment takes longer
       than the timeout was resent for ever.
     - medium
     - The generation advances only at allocation, any copy's acknowledgment
       counts, a delete cancels a queued resend, and the timeout restarts when
       a copy leaves.
     - ``make model`` (ordering model: a lost write with timeout and resend,
       copies acknowledged in any order, the cover "queued resend cancelled",
       the planted fault ``generation_unchecked``, and the liveness run, in
       which every request completes). Testbench case not yet covered, because
       retention is not built.
   * - 10
     - A core reset cleared frontiers and generations. A write with sequence
       5,000 was then held for ever outside its window, and an acknowledgment
       from before the reset deleted a new entry.
     - high
     - A reset epoch in the fabric tag makes older acknowledgments stale, and
       the host sets each frontier after EPOCH. Loss of PLL lock resets the
       whole bridge and is reported.
     - ``make model`` (ordering model with one core reset, the planted faults
       ``epoch_unchecked`` and ``frontier_set_race``). ``make tb-resets``
       (core reset in mid-traffic) fails on a credit total that exceeds its
       pool after the reset, listed in the README.
   * - 11
     - One bit error turns ACK 0x25 into a valid ACK 0x28. The sender frees
       frames the far end has not committed, and a later NAK asks for frames
       that are gone.
     - medium
     - A CRC-8 in every ACK, NAK and credit word, credits as running totals,
       and out-of-range ACKs ignored and counted.
     - ``tests/link/loopback_tb.sv`` (``make link-test``, random bit errors,
       which also hit control words). No case aims at control words alone.

Second review
=============

.. list-table::
   :header-rows: 1
   :widths: 4 38 8 28 22

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 12
     - A released write sat in the released-request queue, above the queue
       that held an older resend of its line, so it went out first and the
       resend then overwrote it.
     - high
     - Every write, new, released or resent, goes in one queue in crossing
       order. Strict priority is absolute, never skipped for a head that
       waits for credit.
     - ``make model`` (message model).
   * - 13
     - A write waiting for room in a full bucket was in no table. A later read
       of its line went out ahead of it, and nothing woke the write when the
       bucket freed a node.
     - high
     - The write is forwarded and put on a 16-line overflow list that every
       probe searches. Reads of the line stall. The oldest overflow line of a
       bucket is reinserted when a node of the bucket frees.
     - ``tests/tracker_dev/tb_tracker_dev.sv`` (``make tracker-dev-test``,
       full bucket, overflow list and reinsertion) and ``make tb-long``
       (``overflow`` case, 12 written lines in one bucket, checked against
       the model).
   * - 14
     - A write held in the classifier outside its window either blocked every
       read behind it in its port queue, or, if reads could pass it, let a
       read of its line return old data.
     - high
     - The classifier never holds a write. A write outside its window, or
       from a requester whose frontier is not set, is dropped, counted and
       raises the interrupt.
     - ``tests/core_dev/tb_classifier.sv`` (``make core-dev-test``, writes
       outside the window or with the frontier unset).
   * - 15
     - A retrain reset asserted asynchronously in the middle of a commit left
       the crossing's write pointer and the link sequence state, which must
       survive the retrain, inconsistent.
     - high
     - The retrain reset is asserted synchronously to ``rx_clk``, one cycle
       after a registered gate has blocked commits. A lost clock holds the
       request until the clock runs again.
     - ``tests/link/loopback_tb.sv`` (``make link-test``, garbled lane and
       lost forwarded clock in mid-traffic).
   * - 16
     - Read credits of one per requester link and port, needed for the 1 us
       limit, allow one read per credit cycle of about 560 ns (613 ns with the
       requester links' elastic buffer), so a port carries only about 3.5 M
       (3.3 M) reads and flushes a second.
     - medium
     - Open. More credits put more reads ahead of a new one and break the
       latency sum, and a cheaper latency path is not yet designed.
     - ``make tb-latency`` (``read_rate``), which fails: 2.419 M reads a
       second a port against the 3.0 M it checks, because the credit cycle
       is about 817 ns, not 613 ns (row 24).
   * - 17
     - An acknowledgment of the youngest of many writes to one line freed them
       one by one inside the pipeline step, holding it for up to 4,096 cycles,
       far beyond the 1 us limit.
     - high
     - The acknowledgment detaches its entry and all older ones in one step.
       They are freed later, in cycles that probes do not need.
     - ``tests/tracker_dev/tb_tracker_dev.sv`` (``make tracker-dev-test``,
       forty writes acknowledged youngest first).

Found in the specification
==========================

.. list-table::
   :header-rows: 1
   :widths: 4 38 8 28 22

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 18
     - A read's frame ends 67 ns after a write's on the same requester link
       and port. The read waits for the write's commit (127 ns) and core
       read-out (211 ns), since both move one word a cycle and a frame crosses
       only when committed whole. That adds about 250 ns to the latency sum,
       which reaches about 1,120 ns against the 1 us limit.
     - high
     - Open. Committing and crossing headers apart from payloads, so that a
       read's header is not queued behind a write's 16 data words, would remove
       most of the term. The write's header must still be probed first, so
       that the read sees it.
     - ``make tb-latency`` (``latency``), which fails: reads with a write of
       their link and port just ahead reach 1,530 ns.
   * - 19
     - A host sends FRONTIER_SET and then a write of the same requester. The
       write is in a port queue and FRONTIER_SET in the fence queue, so the
       write can be checked first and is dropped.
     - medium
     - The host sends a FENCE with the same sequence after FRONTIER_SET and
       waits for its FENCE_DONE before writing.
     - ``make model`` (the race is a planted fault the ordering model must
       find, trace in ``tests/cases/murphi_frontier_set_race.txt``). The
       testbench's host follows the procedure.
   * - 20
     - The first copy of a write is acknowledged long after its resend. The
       resend's acknowledgment freed the entry, and a free pool that hands out
       recently freed entries first (a free list used as a stack behind a
       two-deep ready queue) can reallocate it every third write. After as
       few as 770 writes, some 260 us at 3 M writes a second, the generation
       has wrapped, the late acknowledgment matches a live write and deletes
       it, and that write is never resent.
     - high
     - Free entries wait in a first-in, first-out queue in their own block
       RAM, which the reset sweep fills in index order. A stale tag must then
       be late by 256 allocations for each free entry, 256 x 4,096 writes
       (about 350 ms) with few writes outstanding. With the table nearly full
       only two entries are free and the wrap takes 512 writes, which stays
       open.
     - ``tests/tracker_dev/tb_tracker_pool.sv`` (``make tracker-pool-test``,
       16,384 writes in random acknowledgment order, pool order, generations
       and stale tags). It failed at allocation 308 on the earlier pool.
       ``make model-pipeline`` follows the pool as built and fails on a
       planted stack pool (trace of the earlier pool in
       ``tests/cases/murphi_pipeline_entry_pool_order.txt``).
   * - 21
     - A read of line L stalls while the stall queue holds ``stall_ready`` low,
       so its record waits in the slice's stall output queue. The
       acknowledgment of L's last write reaches its delete step meanwhile,
       finds L's list in the stall queue empty, clears the stalled flag and
       frees the node. The read is never released.
     - high
     - The release engine waits until the stall output queue and the stall
       queue's intake are empty before it examines the line's list, so every
       record of the line is in the list.
     - ``make model-pipeline`` (deadlock without the rule, trace in
       ``tests/cases/murphi_pipeline_release_bypass.txt``) and the row 21
       case of ``make tracker-dev-test``, which fails on a slice whose engine
       does not wait.

Found in the slice's measurements
=================================

.. list-table::
   :header-rows: 1
   :widths: 4 38 8 28 22

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 22
     - A read of line A reaches the slice just after a write to line B of the
       same full bucket. The read's bucket word must include the write's
       changes, so the read waits at issue until the write's table writes are
       done, 44 cycles (489 ns) from acceptance to forward instead of the
       18-cycle probe. The latency sum reaches about 1,160 ns against the 1 us
       limit.
     - high
     - Open. A bypass of the in-flight writes' bucket and link changes into
       the walk of a later read would let it issue at once.
     - ``tests/tracker_dev/tb_tracker_dev.sv`` (``make tracker-dev-test``
       prints the figure, and its check only bounds it at 48 cycles, so the
       18-cycle budget is not enforced there).
   * - 23
     - The host holds 2,048 write-entry credits a link a port, 4,096 for the
       4,096 entries of a slice. The slice takes a write only while two
       entries are ready. With 4,095 writes outstanding the next write waits
       in its result register for a second entry, the acknowledgments behind
       it wait in issue order, and no entry is freed again. A slice run with
       4,096 writes allowed outstanding stopped after 358 deletes.
     - high
     - The write-entry pools grant 2,047 a link a port, 4,094 a slice, so two
       entries are always free. An uncorrectable word in the free-entry queue
       loses an entry until a core reset and leaves only one spare (open).
     - ``tests/tracker_dev/tb_tracker_full.sv`` (``make tracker-full-test``:
       12,000 writes with 4,094 outstanding, acknowledged in random order,
       all complete; with ``TRACKER_FULL_LIMIT=4096`` it fails).

Found by the latency run
========================

.. list-table::
   :header-rows: 1
   :widths: 4 38 8 28 22

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 24
     - A read with nothing ahead of it takes at least 528.7 ns from pin to
       pin against the 436 ns of the latency sum (547.7 ns against 454 ns
       once the port router and the receive decode have their second
       stages). The receive side takes
       230 ns to the header read-out against 139 ns, port transmit adds
       56 ns that the sum leaves out, and the transmit side takes 176 ns
       against 75 ns. The read credit cycle grows with it.
     - high
     - Open. The steps must be traced in the RTL and either shortened or
       counted in the sum.
     - ``make tb-latency`` (step times of every read in the run's summary).
   * - 25
     - The slice forwards writes and reads of a port into one transmit
       crossing in slice order. A read behind one or two writes in the
       crossing reaches the transmit side only after their 19 words each,
       and a write that comes out first is sent while the read still
       crosses. The read then waits for two long frames, not one, and class
       a reads with no write of their link and port just ahead reach
       1,300 ns.
     - high
     - Open. Reads need their own crossing, or a place in the crossing ahead
       of the writes that does not break the order of a read behind a write
       of its line.
     - ``make tb-latency`` (``latency``), which fails: 861 of 3,967 reads
       with no write of their link and port in the 400 ns before them are
       over 1 us.
   * - 26
     - The bridge sends EPOCH in the first cycles after a reset, while the
       slices still clear their tables (4,097 cycles). The hosts start at
       EPOCH, so their first reads wait about 29 us in the classifier.
     - medium
     - The frontier sends EPOCH only once both slices report their tables
       clear.
     - ``make tb-latency`` (EPOCH follows the clearing of the tables in
       every case) and ``tests/core_dev/tb_frontier.sv`` (no EPOCH while the
       tables are cleared).
