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
       line. A copy of a write enters the port's one write crossing only
       while no newer write of its line has entered it (the newer write
       supersedes it), and the slice reports every delete to the retention
       unit, which then ends the entry.
     - ``make model`` (ordering model, with the planted faults
       ``resend_any_write``, ``resend_superseded`` and
       ``resend_after_acknowledgment``), ``make retention-test``
       (supersede, cancel and re-allocation cases), ``make tb-resend``
       (lost, late and racing acknowledgments at the pins).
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
       No test measures the SRAM load of W W W R on one line.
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
     - ``make tb-latency`` on b5701e3 (``read_rate``: both requester links
       read one port at 2.7 M READ_RESP a second together, every read within
       522.3 ns) and on 6f0e15c (``polling_burst``: at least 8 reads of one
       hot line parked together, and every read that hits no outstanding
       write within 713.4 ns). No case releases 32 polling reads at once,
       because pool 7 allows 12 a link.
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
     - ``make tb-latency`` on 6f0e15c (``response_converge``: requester link
       0 reads both ports at 2.713 M READ_RESP a second against 2.7 M, and
       link 1's reads stay within 465.3 ns meanwhile). Pool 7 keeps a
       requester link at about 2.7 M responses a second, so the 6 M of the
       failing case cannot be offered at the pins. The case has no writes,
       and the acknowledgments' way to their slice is reported but not
       checked.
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
       counts, a delete ends the entry's resends, and the timeout restarts when
       a copy enters the transmit crossing.
     - ``make model`` (ordering model: a lost write with timeout and resend,
       copies acknowledged in any order, the cover "queued resend cancelled",
       the planted fault ``generation_unchecked``, and the liveness run, in
       which every request completes), ``make tb-resend`` (``resend_late``:
       an acknowledgment that arrives after the resend).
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
     - The write is forwarded and put on an 8-line overflow list that every
       probe searches. Reads of the line stall. The oldest overflow line of a
       bucket is reinserted when a node of the bucket frees, within 100
       cycles even under load, because a reinsertion that has waited 32
       cycles for a spare issue cycle takes the next one ahead of requests
       and acknowledgments. Without that rule a read in every cycle kept the
       line on the list for as long as the reads came.
     - ``tests/tracker_dev/tb_tracker_dev.sv`` (``make tracker-dev-test``,
       full bucket, overflow list and reinsertion), ``make tb-long``
       (``overflow`` case, 12 written lines in one bucket, checked against
       the model) and ``tests/tracker_dev/tb_tracker_limits.sv`` (``make
       tracker-limits-test``: a read in every cycle, reinsertion 75 cycles
       after the acknowledgment; without the rule it waited 20,036 cycles,
       until the reads stopped).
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
     - ``make tb-latency`` (``read_rate``), which fails: 2.373 M reads a
       second a port on the tree of be6e143 against the 3.0 M it checks,
       because the credit cycle is far longer than 613 ns (row 24).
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
       their link and port just ahead reach 1,601.6 ns on the tree of
       be6e143.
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
       RAM, which the reset sweep fills in index order, and a freed entry is
       not handed out again for 512 us. A tag then returns no sooner than
       256 x 512 us = 131 ms after its entry was freed, four times the
       longest resend timeout, at any load. A write waits for an entry only
       with more than 638 writes outstanding at the port (listed), and it
       waits at the request port, because in the commit stage it would hold
       up the acknowledgments whose frees end the wait.
     - ``tests/tracker_dev/tb_tracker_pool.sv`` (``make tracker-pool-test``,
       16,384 writes in random acknowledgment order, pool order, generations
       and stale tags). It failed at allocation 308 on the earlier pool.
       ``tests/tracker_dev/tb_tracker_limits.sv`` (``make
       tracker-limits-test``) scales the quarantine to 128 cycles and the
       bound to 32,768 cycles, cycles three free entries with 4,093 writes
       outstanding, and checks that an acknowledgment 32,740 cycles after its
       free is stale and that the tag returns only after 67,576 cycles.
       Without the quarantine the tag was live again after 30,692 cycles and
       the acknowledgment deleted that write. The same test checks that an
       acknowledgment completes while a write waits for an entry, which
       failed with the write waiting in the commit stage. ``make
       tracker-full-quarantine-test`` runs 12,000 writes at the limit of
       4,094 with the real quarantine and completes in 174,099 cycles. With
       the write waiting in the commit stage it completed 1,561 writes in
       19.9 M cycles.
       The slice pipeline model that followed the earlier RTL failed on a
       planted stack pool (trace of the earlier pool in
       ``tests/cases/murphi_pipeline_entry_pool_order.txt``). The present
       model of the read path's issue rules leaves the entry pool out.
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
     - ``make model-pipeline`` (planted fault ``engine_without_snapshot``,
       trace of the earlier pipeline in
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
       no longer loses its entry: the free entry's word in the entry table
       names its place in the queue, and a scrub of the entry table finds it
       and appends it again. A second such word during a recovery still loses
       an entry until a core reset (listed).
     - ``tests/tracker_dev/tb_tracker_full.sv`` (``make tracker-full-test``:
       12,000 writes with 4,094 outstanding, acknowledged in random order,
       all complete; with ``TRACKER_FULL_LIMIT=4096`` it fails).
       ``make tracker-limits-test`` puts a double error in a queued pool word
       and then takes 4,095 writes at once, which needs the recovered entry.
       Without the scrub the 4,095th write is never forwarded.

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
       stages, and 558.7 ns on the tree of be6e143). The receive side takes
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
       1,333.6 ns on the tree of be6e143.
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

Review of the read path
=======================

These rows come from a review of the read path that the specification
describes under Latency of a read or flush, Read credits and read throughput,
and Responses, before that path was built. Low marks a fault in a check, a
document or a stated figure that changes no behaviour of the bridge.

.. list-table::
   :header-rows: 1
   :widths: 4 38 8 28 22

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 27
     - A write's header was committed before its payload copy ended, and a
       read behind it was committed and acknowledged. A retrain at word 9 of
       the copy lost words 9 to 15, the ACK had covered the write, and port
       transmit waited for its slot for ever. A core reset in mid-copy shifted
       every later payload of the queue by 11 words.
     - high
     - A write is published, lane entry, expected sequence and ACK together,
       only after its last payload word is in the queue. The copy moves 64
       bits a cycle into a 72-bit queue (8 cycles), so a short frame behind
       it never waits. Requests with an old epoch mark are dropped with their
       payload.
     - ``make link-test`` on b5701e3, 402,154 checks pass, with a retrain and
       a lost clock in the middle of a copy. ``make core-dev-test`` (7 units
       pass) drops requests with an old epoch mark and makes the copier skip
       dropped writes. ``make tb-resets`` passes 14 of 14 with core resets in
       mid-traffic, but no case aims a core reset at a copy in progress.
   * - 28
     - The count of reads pushed lived in the slice and the freed count in the
       read crossing. A core reset cleared one and not the other, so the
       writer's hold was either off for good (a write passed a read of its
       line) or never released (every write of the port held for ever).
     - high
     - The decided count lives beside the read crossing's write pointer, and
       only the whole-bridge reset clears it. At the end of a core reset it is
       loaded from the crossing's write count, and the writer's snapshot and
       flag are cleared.
     - Ordering model (``make model``) with both crossings, the counts and a
       core reset, with the planted faults ``writer_not_holding``,
       ``freed_at_push`` and ``decided_not_reloaded``, all found. On
       b5701e3 ``make read-crossing-test`` passes 91,585 checks on 4 seeds,
       with core resets and an assertion that no message leaves before every
       read decided before its first word. The order monitor of the
       testbench checks the order between the crossings at the fabric pins
       in ``make tb`` (4 of 4), ``make tb-resend`` (5 of 5), ``make
       tb-resets`` (14 of 14) and ``make tb-long`` (14 of 14 and seeds 31 to
       35), all passing.
   * - 29
     - After a core reset the read forward queue filled. A read of line L that
       had found no node could not be pushed, a write of L behind it was
       forwarded, its snapshot missed the read, and the read returned the
       write's data.
     - high
     - A read is counted when its walk decides, before it is pushed.
     - Ordering model, planted fault ``decided_at_crossing`` (a read counted
       only when it leaves the read forward queue). The model decides a read
       only when the queue has room. ``make read-crossing-test`` (91,585
       checks on b5701e3) and the order monitor at the fabric pins in every
       ``make tb``, ``make tb-resend``, ``make tb-resets`` and ``make
       tb-long`` case pass. No test fills the read forward queue after a
       core reset, so a full queue itself is not covered.
   * - 30
     - The received counts of pools 3 and 4 were not in the retrain's list of
       surviving state, so a retrain could stop a link's reads for ever. After
       a core reset, reads sent before EPOCH were counted against the new
       grants, and grants stopped or the host held four credits, lifting the
       sum to about 1,021 ns.
     - high
     - The received counts survive receive and transmit resets with the last
       committed sequence. They restart at the core reset, and afterwards only
       frames with the current epoch mark (H[5:4]) count.
     - ``make link-test`` (402,154 checks on b5701e3) checks the rate grants
       and their 2 + t/333 ns bound and compares the received counts of
       pools 3 and 4 with the reads published. ``make tb-resets`` passes 14
       of 14 with core resets in mid-traffic. No recorded test checks that no
       pool has more than two credits unreceived across a retrain or a core
       reset with reads in flight.
   * - 31
     - The control column limit applied to frames waiting for credit. A
       response waiting for the host's pool 0 and a read waiting for pool 7
       left both ends unable to send the credit word or response that would
       free the other.
     - high
     - The limit applies only while the head frame has its credit and room in
       the replay buffer, and only to the bridge's transmitters. Hosts and the
       fabric keep the interface rule.
     - ``make link-test`` (402,154 checks on b5701e3) with the control
       column limits, with and without a read waiting. No case makes both
       ends wait for credit at once.
   * - 32
     - The fabric withheld write credit, link 1's payload slots filled, and 7
       reads of link 1 gathered behind a write in its port queue. When the
       write left they reached the slice together, and a read of link 0 behind
       them took about 1,044 ns.
     - high
     - A pacer in the port router gives each link two tokens and one more
       every 322 ns, so at most two reads of the other link are ahead.
     - ``make tb-latency`` on b5701e3 (``payload_slots_held``: fabric link 0
       withholds write credit for 100 us while link 1 writes port 0, and
       the reads of link 0 after the hold are timed, every read within
       761.5 ns). ``make core-dev-test`` checks the pacer, two reads and then
       one every 29 cycles.
   * - 33
     - Twelve parked reads of line L were examined for 400 ns. A read of L
       waited at issue, and a read of another line behind it waited too, for
       about 1,054 ns in all.
     - high
     - A request that must wait at issue moves into a side queue of 4 entries,
       in order with the other requests of its line, and the requests behind it
       issue.
     - Pipeline model (``make model-pipeline``) with the side queue, planted
       faults ``side_queue_not_joined`` and ``engine_line_not_held``. ``make
       tracker-dev-test`` (39,106 checks on b5701e3) with reads past other
       lines of the bucket and the side queue. ``make tb-latency``
       (``polling_burst`` on 6f0e15c: at least 8 reads of the hot line wait
       together, and every read that hits no outstanding write is within
       713.4 ns). No pin case
       places a read of another line of the bucket right behind a read of
       the examined line.
   * - 34
     - Under the relaxed issue rule, the release engine's unlink of node A and
       an insert of a new line into A's bucket overlapped. The bucket ended
       with a freed node in its chain or without the new node, and a later
       read missed an outstanding write. An overflow move could overlap an
       insert and leave 9 nodes.
     - high
     - Only reads and flushes issue past older operations of their bucket.
       Every writer of a bucket or link word, the engine's unlink included,
       waits for older writers of its bucket. The engine's unlink is an
       operation of the non-read context.
     - Pipeline model with the engine's unlink and inserts in one bucket,
       planted faults ``writers_out_of_order`` and ``engine_unlinks_in_place``.
       The overflow move is not in the model.
   * - 35
     - An acknowledgment walked a full bucket in the non-read context. A write
       behind it waited at issue, and a read behind the write waited 122 ns
       more than the sum, up to 1,104 ns at k = 6.
     - medium
     - A write that waits for the context moves into the side queue, and the
       read issues.
     - Pipeline model, planted fault ``two_writer_contexts`` (a read waits
       longer than a read walk). ``make tracker-dev-test`` (39,106 checks on
       b5701e3) checks the side queue and the order of writers. It does not
       time a read behind a write that waits for the context while an
       acknowledgment walks a full bucket.
   * - 36
     - The release engine waited for an empty stall output queue while the
       commit stage kept running. With every write of both links stalling, the
       queue never emptied and the examination never started.
     - medium
     - The engine takes a snapshot of the stall output queue's write count and
       waits only for the records before it. Requests of its line wait in the
       side queue.
     - Pipeline model, planted fault ``engine_without_snapshot``, with its
       check that the slice moves within 32 cycles while the hosts and the
       fabric wait. ``make tracker-release-test`` on b5701e3 (14 checks
       pass) runs the release engine with the real stall queue at 3.00
       cycles a record. No test stalls other lines in every cycle while the
       engine examines a line.
   * - 37
     - The write forward queue had no stated depth. With port transmit stopped
       by an SRAM reset, a 16-entry queue filled after 2.7 us, a write held the
       non-read context, and reads stopped long before the payload slots ran
       out.
     - low
     - The queue holds 512 entries in 3 EBR a slice, more than the 216 that can
       be in it, so a write never waits at the slice's output.
     - ``make tb-resets`` (14 of 14 on b5701e3), which includes an SRAM
       reset longer than the resend timeout. ``make tracker-dev-test``
       resets the core with twenty writes in the write forward queue (row
       64). No test stops port transmit and counts the writes taken before
       reads stop.
   * - 38
     - A released read of L waited in the write crossing behind writes of other
       lines, and a new read of L left first. The data was right, but the pin
       assertion of slice order failed.
     - low
     - The assertion covers new reads and flushes, and checks a released one
       only against the writes of its line. The order between a released and a
       later new read of one line is free.
     - The order monitor at the fabric pins, which checks a released read
       or flush only against the writes of its line, in every ``make tb``,
       ``make tb-resend``, ``make tb-resets`` and ``make tb-long`` case on
       b5701e3, all passing. No directed case makes a new read of a line
       leave ahead of a released read of that line.
   * - 39
     - The interface document still gave the earlier pools, the earlier control
       column rule and the earlier ordering rows, and other sections of the
       specification gave the earlier rates and limits.
     - low
     - The specification marks the read path as not built and lists every
       section and interface row that changes with it.
     - No test. The specification now states that the RTL follows the read
       path. The sections and interface rows that it lists under Other
       sections and the interface document still give the earlier figures.
   * - 40
     - The requester endpoint's LUT figure (+1,000) was low, since its six
       header lanes alone take 900 LUTs, and the EBR left after retention and
       the SRAM controller was not stated.
     - low
     - The figures are derived from the widths (+4,180 LUTs, +8 EBR, about 5
       EBR left) and marked as estimates.
     - ``make synth`` on 1295026, which adds the read path and the
       management registers: 59,014 LUTs estimated and 195 of 208 EBR, the
       13 free that the estimate gives. ``make synth`` runs in CI, but the
       LUTs of the read path are not separated there from those of the
       management registers.
   * - 41
     - The header lanes, read crossings, freed counts, received counts and the
       epoch value cross clock domains, and none was in the crossing list.
     - low
     - Each is listed with its synchronizer and routed-delay bound, and the
       freed count is 7 bits wide.
     - ``make cdc`` on 03a169a lists 733 of 733 crossings, among them the
       header lanes, the read crossings and the received counts. No ``make
       cdc-routed`` run with the read path is recorded.
   * - 42
     - The limit was timed from the last symbol in to the first symbol out
       without saying so. Timed to the last symbol out the worst case is
       953 ns, and from the first symbol in to the last symbol out 1,019 ns.
     - low
     - The specification states the reading as that of a store-and-forward
       device (RFC 1242, section 3.8) and gives the other two figures.
     - ``make tb-latency``, whose stamps follow that reading. The worst read
       or flush that hits no outstanding write took 895.2 ns
       (``bucket_neighbour``) on b5701e3. The other two readings are not
       measured.
   * - 43
     - Figures of the sum and the loops were taken without derivation: means
       used as worst cases, stages left out of the header lane and crossing
       rows, the credit loop's host and receive terms, queue depths, the
       engine's step and the reuse delay against the longest walk.
     - medium
     - Each figure is derived or marked as estimated or assumed. The path
       becomes 403 ns and the sum 886 ns, the target holds only while the
       read's bucket has one node, and the read rate with the testbench host
       is 2.76 M a second.
     - ``make tb-latency`` on b5701e3: 397.7 ns with nothing ahead
       (``nothing_ahead``) against the 420 ns of that case, 895.2 ns in
       ``bucket_neighbour`` (two nodes) against 908 ns at k = 2, and 2.7 M
       reads a second of both links together (``read_rate``). With
       ``reads_both_ports`` each link carries only 2.590 and 2.604 M
       responses a second against 2.7 M, which fails. The step times inside
       the core are not recorded for new reads, so the derived steps are
       checked only as a sum at the pins.

Review of payload retention
===========================

The first two rows come from the work on the retention unit itself, and the
others from a review of payload retention and resend against the requirements
and the documents. Where the built design already handled a case that the
documents left out, the row is low and its fix names the rule that the
specification now states.

.. list-table::
   :header-rows: 1
   :widths: 4 38 8 28 22

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 44
     - A retention unit that ended an entry only at the slice's free (the
       done handshake) resent a write that was acknowledged and detached but
       not yet freed, after a newer write of its line that did not name it in
       its supersede field. The line ended with the older data. The ordering
       model found it in its run ``ordering_lazy_free``.
     - high
     - The slice reports every delete (``delete_valid``, ``delete_entry``),
       and the unit ends the entry and any resend of it at once.
     - ``make model`` (planted fault ``resend_after_acknowledgment``),
       ``make tb-resend``.
   * - 45
     - The slice returns a freed entry to its pool before the done
       handshake, so a free that reached the unit late could clear the state
       of the entry's next write, which would then never be resent.
     - high
     - The same delete event ends the entry, and the unit no longer uses the
       free.
     - ``make retention-test`` (re-allocation case), ``make tb-resend``.
   * - 46
     - As documented, only a delete before a resend's first word withdrew the
       message. A delete in the cycle in which that word was taken missed the
       departure event registered in the same cycle, which then set the entry
       live again. Nothing deleted it later, and after the timeout it was
       resent behind a newer write of its line that could not name it.
     - low
     - None in the RTL. A delete up to and including the cycle in which the
       first word would be taken withdraws the message, and a delete in any
       later cycle removes the departure event or clears the word that it
       wrote. The specification states the rule.
     - Not covered. ``make retention-test`` deletes an entry only before and
       during its read-back, and a case that moves the delete across the
       first word is still to be added.
   * - 47
     - As documented, the scan dropped a result only for an event written or
       queued between its read and its decision. A supersede queued before
       the read and written after the decision let a superseded write start a
       resend that nothing cancelled, and the copy followed the newer write.
     - low
     - None in the RTL. A result is dropped when its entry is written in any
       cycle from the read to the decision or has an event registered or
       queued at the decision, and an event in the decision cycle cancels the
       resend before its read is queued. Stated. The ordering model leaves
       the event queue and this window out.
     - ``make retention-test`` (supersede during the read-back, back-pressure
       with random supersedes and deletes). No case aims at an event queued
       before the read.
   * - 48
     - The documents did not say what a core reset does to a message or a
       burst that it cuts. Read as written, half a WRITE stayed in the
       transmit crossing, which survives the reset, and every later frame of
       the port was misframed, and beats left in the SRAM write-data FIFO
       shifted every later burst.
     - low
     - None in the RTL. The transmit crossing publishes a frame only with its
       last word and drops an unfinished one when the core reset starts. The
       controller pushes a write's command with its tenth beat, when the
       write-data FIFO publishes the burst, and drops an unfinished burst at
       the core reset. Stated under Payload retention and SRAM controller.
     - ``make link-test`` (core reset of one side in mid-traffic, every
       received message checked), ``make sram-dev-test`` (core resets in
       mid-traffic that cut writes). No test places the reset at every word
       of a WRITE.
   * - 49
     - The documents gave SRAM answers no tag of their read. Read as written,
       a read cut by an SRAM reset after half its words were delivered, a
       dropped resend or a core reset left the words of one read to be taken
       as the answer to the next, so a line was resent with misplaced words
       or never resent.
     - low
     - None in the RTL. Read data is published a whole burst at a time, so an
       SRAM reset drops the words of a cut read and the read is performed
       again whole. A unit has one read in flight and takes every word of its
       answer, cancelled or not. After a core reset the response reader drops
       as many whole bursts as reads were accepted before it. Stated under
       SRAM controller.
     - ``make sram-dev-test`` (SRAM and core resets in mid-traffic, every
       answer checked against its data), ``make retention-test`` (core reset
       with a resend read in flight).
   * - 50
     - A resend's first word was taken one cycle before a read of another
       line reached the retention unit. The read waited 19 cycles (211 ns)
       for the resend, then for a long frame on the wire and a read of the
       other link, 1,098 ns in all.
     - high
     - Open in the RTL and listed. The read path under Latency of a read or
       flush takes new reads and flushes into a read crossing of their own,
       past port transmit and retention, which removes the wait.
     - Not covered. The cases of ``make tb-latency`` run with the default
       timeout and a fabric that answers, so no resend meets a read.
   * - 51
     - The release engine waited for room in the slice's 16-entry write
       forward queue with the commit stage stopped. While the fabric withheld
       write credit, no acknowledgment was processed and no read was probed,
       and a fabric that returns write credit only once its acknowledgments
       are taken deadlocks the port.
     - high
     - Open in the RTL and listed, with the fabric's credit rule that the
       bridge needs. The release engine of the read path takes the commit
       stage one step at a time, and its write forward queue of 512 entries
       never refuses (rows 36 and 37).
     - Not covered. The ordering model leaves fabric credits out, and no
       testbench ties the fabric's write credit to its acknowledgments.
   * - 52
     - The listed wrap of the 8-bit generation, 512 writes (about 170 us)
       with two free entries, was wrong, because an entry must itself be
       freed and reused 256 times. The hazard of a late acknowledgment that
       matches a new life of its entry remained.
     - medium
     - Fixed by row 20. A freed entry waits 512 us before it is handed out
       again, so its tag returns no sooner than 131 ms after the free, and
       the listed limit gives that figure.
     - ``make tracker-pool-test``, ``make tracker-limits-test`` and ``make
       tracker-full-quarantine-test`` (row 20).
   * - 53
     - A WRITE waited in the fabric transmit queue through four core resets,
       which brought the 2-bit epoch back. The generations restart at a core
       reset, so its acknowledgment matched the live write of the same entry
       and deleted it before it was performed.
     - medium
     - Open and listed. Keeping the generations across a core reset, or a
       wider epoch, needs an RTL change.
     - Not covered. The ordering model holds one core reset (planted fault
       ``epoch_unchecked``).
   * - 54
     - A resend waited 70 ms for room in a full crossing with the scan
       stopped. The 16-bit departure time wrapped, and an entry that had
       departed 66 ms earlier read an age of 464 us, so its resend came about
       65 ms late. The stated bound on a resend's start allowed for one long
       message of wait only.
     - medium
     - The bound now holds while no other resend is in progress, and a
       resend in progress adds its wait for crossing room. The wrap is open
       and listed (a stop longer than 65,536 - RESEND_TIMEOUT - 92 us).
     - Not covered. No test holds a resend for 64 ms.
   * - 55
     - The slice names only the youngest live write in the supersede field,
       while the ordering model supersedes every older live write. A write
       released behind another in the same examination that named nothing
       would leave the older one live, to be resent after the acknowledgment
       of the newer one.
     - low
     - None in the RTL. The release engine carries the node word from one
       released request to the next, so each write names the one before it,
       and a write that a newer acknowledgment detaches has then been
       superseded already. Overflow lines and their reinsertion keep the
       names. Stated under Payload retention.
     - ``make tracker-supersede-test`` (chains, two writes released in one
       examination, an overflow line and its reinsertion, random traffic),
       ``make retention-test`` (supersede case). The ordering model still
       supersedes by line, not by the slice's names.
   * - 56
     - The first copy of a write was lost and its SRAM slot held a double-bit
       error. Every pass dropped the resend as a bad payload, the write was
       never acknowledged, the reads and flushes of its line stalled with
       their read credits, and the fences of its requester stopped.
     - medium
     - Open and listed, with its recovery by a core reset. A status register
       that names the entry needs an RTL change.
     - ``make retention-test`` (bad payload case: the resend is withheld and
       counted, and the entry stays live). The consequences at the ports are
       not covered.
   * - 57
     - During an SRAM reset each unit's command queue filled within two
       WRITEs, and every read and flush behind a WRITE in the port's stream
       waited for the rest of the reset, although the specification said
       that reads never wait for the SRAM.
     - medium
     - The text is corrected, and the 1 us limit during an SRAM reset is
       listed as open. Outside a reset a WRITE waits for SRAM room only while
       both ports send WRITEs back to back.
     - Not covered. ``make tb-resets`` resets the receive, transmit and core
       domains, not the SRAM.
   * - 58
     - The interface said that a resend is cancelled if the acknowledgment
       reaches the slice before the resend's first word enters the crossing.
       The delete reaches the retention unit at least 16 cycles later, and a
       copy taken in that window left after its acknowledgment and after a
       read that the acknowledgment released.
     - low
     - The interface row gives the window and says that the order between
       such a copy and the acknowledgment, or a released read of its line, is
       free. Ordering rule 8 says that the copy is still sent.
     - ``make tb-resend`` (``resend_race``, acknowledgments that race a
       resend).
   * - 59
     - The SRAM controller section gave 8-word bursts, 64 bursts a data FIFO
       and 8 busy cycles in 9, against the 10-word retained WRITE.
     - medium
     - Corrected to 10 words, 51 bursts (511 words) and 10 busy cycles in
       11, as built (``BURST`` = 10).
     - ``make sram-dev-test`` (10-word bursts and turnarounds at three board
       corners).
   * - 60
     - The depths that bound how long a first copy waits after its departure
       time were not given, and RESEND_TIMEOUT = 1 resent writes before their
       acknowledgment could arrive.
     - low
     - The specification gives the wait (26 long messages in the crossing,
       12 in the write queue, 13 us at the link rate, no bound without
       credit), the duplicates after a credit stall, and the smallest useful
       timeout of about 150 us, below which writes that were not lost are
       resent.
     - Not covered. The figures are derived from the depths in the RTL.
   * - 61
     - The identity of the retention counters (+2 equals +1, +3 and the bad
       payloads) failed after a core reset with a resend in progress, for a
       resend dropped for a missing word, for a scan result dropped after its
       decision, and for counters captured in different domains.
     - low
     - None in the RTL. A core reset clears the retention counters and the
       port's bad-payload counter together, +2 counts only a timeout that
       starts a resend, a bad payload includes an answer of the wrong length,
       and all five count in ``core_clk`` in one snapshot. The interface rows
       state this.
     - ``make retention-test`` (the identity is checked at the end of every
       case, and the counters after the core reset).

Found by the model check of the read path
=========================================

These rows come from the ordering model with both crossings of a port and from
the slice pipeline model with the issue rules of the read path. The rules were
model-checked before the read path's RTL, and the specification now carries
each fix.

.. list-table::
   :header-rows: 1
   :widths: 4 38 8 28 22

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 62
     - A read of line B issued, and a write of B issued one cycle later in the
       non-read context. The read's walk evaluated corrected words, so the
       write reached its forward decision first and the read decided after
       it. The crossing writer held the write only for reads decided before
       it, the write was performed first, and the read returned its data. At
       full size this takes three corrected words in the read's walk.
     - high
     - A write waits at issue, in the side queue, while a read or flush of its
       line is in a walk context. Reads and flushes are not delayed.
     - ``make model-pipeline`` (planted fault ``write_passes_own_read``),
       ``tests/cases/murphi_write_passes_own_read.txt`` and ``make
       tracker-dev-test`` (a write right behind a read of its line whose walk
       corrects four words, and a check in every cycle that no write enters a
       walk context beside a read of its line).
   * - 63
     - R of line A was stalled behind W1, and W2 of A waited in the side queue
       for R's walk. W1's acknowledgment woke the line, W2 issued in the cycle
       before the release engine took it, and the engine started as soon as
       W2 had left its walk context. Its snapshot came before W2's stall
       record, it released R, found the list empty and unlinked the node. W2's
       record reached a freed node and W2 was never released.
     - high
     - The engine starts only once no older operation of its line is in a
       walk context or in the commit stage.
     - ``make model-pipeline`` (planted fault
       ``engine_ignores_commit_stage``),
       ``tests/cases/murphi_engine_ignores_commit_stage.txt`` and ``make
       tracker-dev-test`` (a read and a write of the line held before the
       stall queue when the acknowledgment starts the engine). In the slice a
       write of the line cannot issue while the acknowledgment is in flight,
       because writers of one bucket never overlap.
   * - 64
     - The specification did not say what a core reset does to the write
       forward queue and to a message held in the crossing writer, whose
       snapshot and flag the reset clears.
     - low
     - The core reset empties the write forward queue, port transmit and the
       crossing writer, so the writer never holds a message across it. The
       ordering model does the same.
     - ``make model`` (runs ``ordering_reset`` and ``decided_not_reloaded``)
       and ``make tracker-dev-test`` (a core reset with twenty writes in the
       slice's write forward queue). Port transmit and the crossing writer
       clear their state at the core reset, which no test covers yet.

Departures of the tracker slice from the read path
==================================================

These rows come from the tracker slice as built against the issue rules of the
read path. Where the rule could not be met, the specification now states what
the slice does and what it costs.

.. list-table::
   :header-rows: 1
   :widths: 4 38 8 28 22

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 65
     - A write in the side queue issued only in a cycle that no new request
       wanted. With a request offered in every cycle it waited until the side
       queue filled, and the mixed stream fell 3 % below 30 M lookups a
       second.
     - medium
     - The write goes ahead of a new request while no walk context holds a
       writer. A new read loses at most one issue cycle, 11 ns, which the
       latency sum lists.
     - ``make tracker-dev-test`` (mixed stream, and writers of one bucket in
       the side queue).
   * - 66
     - A read was taken one cycle after an acknowledgment of another line of
       its bucket. The acknowledgment's line was taken as unknown until its
       table writes, so the read waited for its walk and its commit stage,
       against the rule that a read waits only for its own line.
     - medium
     - An acknowledgment or the release engine's unlink counts for its own
       line once its walk has found a node at the head or the tail of its
       chain, and from its issue when the node is on the overflow list (row 69
       gives the rule for a node between two others). The read still waits
       for the walk, 4 cycles at one node, which the latency sum and the
       listed limits give.
     - ``make tracker-dev-test`` (a read right behind an acknowledgment of
       another line of its bucket).
   * - 67
     - Only one acknowledgment is between issue and C5 at a time and none
       issues while the release engine examines a line. Deletes take 12.6
       cycles each instead of the check's 10, and an examination of the
       longest list holds the port's acknowledgments for up to 2,059 cycles
       (22.9 us, specification, Time to take an acknowledgment).
     - low
     - Kept, so that an acknowledgment that finds its node stalled always
       finds the engine free. The specification gives the rate, which is
       above the 6 M deletes a second of the requirements. Reads and flushes
       do not wait.
     - ``make tracker-dev-test`` (delete and mixed rates), ``make
       tracker-release-test`` (step rate with the stall queue).
   * - 68
     - Lines are compared at issue by a 10-bit fold of their keys. A read
       whose line folds like that of a write of its bucket in flight waits
       for that write's table writes, up to about 311 ns behind a write that
       walks a full bucket, and can miss the 1 us limit.
     - medium
     - Open and listed. Full compares cost about 1,300 LUTs on the issue
       path. The probability is 1/1,024 for each other line of the read's
       bucket in flight.
     - Not covered.
   * - 69
     - A read or flush walked its bucket while an acknowledgment of another
       line freed a node between two others. It took the bucket count before
       the table writes and the links after them, went one node past the new
       end of the chain, matched its own line in the stale link word of the
       last node, and stalled for good on a freed node. A later WRITE of its
       line from the same host then left ahead of it.
     - high
     - An acknowledgment or unlink counts for every line of its bucket during
       its walk, and after it until its table writes when its node lies
       between two others. A read behind such a free waits 2w + 10 cycles
       (1,097 ns at three nodes in the latency sum, listed).
     - ``make tb-long`` (``bucket_churn``), ``make model`` (slice pipeline
       model with three nodes, planted old rule).
   * - 70
     - The receive side merged the far end's ACKs in a short queue and judged
       each only against the newest ACK. When the queue filled, in-range ACKs
       were counted as stale (transmit +4 stepped by 5 to 7 after one ACK for
       each of about 23 frames). After an ACK of a frame never sent, every
       in-range ACK behind it was counted and lost its acknowledgment. ACKs
       made stale by a NAK replaced each other uncounted, and NAKs crossed as
       the latest one only.
     - low
     - Every far-end ACK and NAK crosses to ``tx_clk`` in arrival order
       through a 16-entry queue, and the transmitter checks each against its
       unacknowledged range, one every two ``tx_clk`` cycles.
     - ``make tb-long`` (``acknowledge_run``, ``acknowledge_unsent`` and
       ``acknowledge_after_nak``), ``make partner-restart-test``
       (phase 3e), ``make control-crossing-test`` and
       ``make control-crossing-planted``.
