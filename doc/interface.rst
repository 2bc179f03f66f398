=========================
Fabric bridge interface
=========================

This document gives what you can see at the bridge's pins, its registers and
its links: every port, register, message, frame and control word, and the
outcome wherever two requests can meet on one address or resource. The *Pin and
bank plan* holds the package pin, bank, I/O standard and I/O settings of every
port.

Ports
=====

The ports are those of ``bridge_top``. A link port names the true pin of an
LVDS pair, and the complement pin goes with it.

.. list-table:: Clock, reset and status
   :header-rows: 1
   :widths: 22 8 14 56

   * - Port
     - Dir
     - Standard
     - Function
   * - ``ref_clk``
     - in
     - LVCMOS33
     - 25 MHz reference of the three PLLs
   * - ``reset_n``
     - in
     - LVCMOS33
     - whole-bridge reset, low active, asynchronous, internal pull-up
   * - ``led_link[3:0]``
     - out
     - LVCMOS33
     - high lights, one a link (requester 0, requester 1, fabric 0, fabric 1):
       the link's receiver is aligned
   * - ``led_ready``
     - out
     - LVCMOS33
     - high lights: the start-up sequence after the whole-bridge reset has
       ended

.. list-table:: Links (2.5 V banks, requester links left, fabric links right)
   :header-rows: 1
   :widths: 30 8 12 50

   * - Port
     - Dir
     - Standard
     - Function
   * - ``req0_rx_clk_p``, ``req1_rx_clk_p``
     - in
     - LVDS
     - forwarded 300 MHz clock from the host of requester link 0 or 1
   * - ``req0_rx_data_p[3:0]``, ``req1_rx_data_p[3:0]``
     - in
     - LVDS
     - receive lanes, 600 Mb/s
   * - ``req0_tx_clk_p``, ``req1_tx_clk_p``
     - out
     - LVDS
     - forwarded 300 MHz clock to the host, edge-aligned with the data
   * - ``req0_tx_data_p[3:0]``, ``req1_tx_data_p[3:0]``
     - out
     - LVDS
     - transmit lanes
   * - ``fab0_rx_clk_p``, ``fab1_rx_clk_p``
     - in
     - LVDS
     - forwarded clock from fabric link 0 or 1
   * - ``fab0_rx_data_p[3:0]``, ``fab1_rx_data_p[3:0]``
     - in
     - LVDS
     - receive lanes
   * - ``fab0_tx_clk_p``, ``fab1_tx_clk_p``
     - out
     - LVDS
     - forwarded clock to the fabric link
   * - ``fab0_tx_data_p[3:0]``, ``fab1_tx_data_p[3:0]``
     - out
     - LVDS
     - transmit lanes

.. list-table:: SRAM (3.3 V banks, two 36-bit pipelined ZBT parts)
   :header-rows: 1
   :widths: 22 8 14 56

   * - Port
     - Dir
     - Standard
     - Function
   * - ``sram_clk_out[1:0]``
     - out
     - LVCMOS33
     - 120 MHz clock of part A and part B, forwarded inverted, so address and
       control change half a period before the parts sample them
   * - ``sram_addr[19:0]``
     - out
     - LVCMOS33
     - word address, shared by both parts
   * - ``sram_dq[71:0]``
     - inout
     - LVCMOS33
     - part A carries [35:0], part B [71:36]
   * - ``sram_bw_n[7:0]``
     - out
     - LVCMOS33
     - byte writes, [3:0] part A, [7:4] part B, all asserted on every write
   * - ``sram_ce_n``
     - out
     - LVCMOS33
     - chip enable
   * - ``sram_we_n``
     - out
     - LVCMOS33
     - write enable
   * - ``sram_adv_ld_n``
     - out
     - LVCMOS33
     - low loads a new address in every cycle (bursts are issued word by word)
   * - ``sram_oe_n``
     - out
     - LVCMOS33
     - output enable
   * - ``sram_cke_n``
     - out
     - LVCMOS33
     - clock enable, held low
   * - ``sram_zz``
     - out
     - LVCMOS33
     - sleep, held low

The 72-bit word is ``{check[7:0], data[63:0]}`` and goes on the pins as
``sram_dq[31:0]`` = ``data[31:0]``, ``sram_dq[35:32]`` = ``check[3:0]``,
``sram_dq[67:36]`` = ``data[63:32]`` and ``sram_dq[71:68]`` = ``check[7:4]``.
A retained WRITE of entry e of port p occupies word addresses
``sram_addr`` = {3'b000, p, e, w} for w = 0 to 9. Word 0 holds H[63:0], word 1
{32'h0, H[95:64]}, and word 2 + k holds payload bytes 8k to 8k + 7, byte 8k in
``data[7:0]``. The check bits are an extended Hamming (72,64) code. Every
burst is the ten words w = 0 to 9 of one entry, a write or a read, and a read
of an entry follows the last write burst of that entry on the pins. A burst
that an SRAM reset cuts is performed again whole, and so is a write whose last
address was on the pins at most four ``sram_clk`` cycles before the outputs
went idle. A write performed again carries the same words to the same slot
ahead of every later command, and SRAM +0 counts it once. While the SRAM
domain is in reset the outputs rest at ``sram_ce_n`` = 1, ``sram_we_n`` = 1,
``sram_oe_n`` = 1, ``sram_bw_n`` = all 1, ``sram_adv_ld_n`` = 0,
``sram_cke_n`` = 0, ``sram_zz`` = 0 and address 0, and the data bus is an
input.

.. list-table:: Management bus (3.3 V bank)
   :header-rows: 1
   :widths: 22 8 14 56

   * - Port
     - Dir
     - Standard
     - Function
   * - ``mgmt_ad[7:0]``
     - inout
     - LVCMOS33
     - multiplexed address and data, driven by the bridge only during a read
   * - ``mgmt_ale``
     - in
     - LVCMOS33
     - address latch, high active
   * - ``mgmt_rd_n``
     - in
     - LVCMOS33
     - read strobe, low active
   * - ``mgmt_wr_n``
     - in
     - LVCMOS33
     - write strobe, low active
   * - ``mgmt_int_n``
     - out
     - LVCMOS33
     - interrupt, low while any enabled status bit is set

Management bus
==============

Each access is an address phase followed by one data phase. The strobes are
asynchronous to every bridge clock. The bridge samples every bus pin in each
``mgmt_clk`` cycle (50 MHz, 20 ns). It takes the address from the last sample
in which ``mgmt_ale`` was high, and the write data from the last sample in
which ``mgmt_wr_n`` was low. It fetches read data once it has seen the end of
the latch pulse, and drives ``mgmt_ad`` while it sees ``mgmt_rd_n`` low.
Reads have no side effects and can be repeated. Multi-byte values are accessed
one byte at a time.

.. list-table:: Bus timing at the pins
   :header-rows: 1
   :widths: 52 14 34

   * - Parameter
     - Value
     - Note
   * - ``mgmt_ale`` high
     - min 40 ns
     - two samples
   * - Address valid before ``mgmt_ale`` rises and after it falls
     - min 5 ns each
     - assumed I/O figure
   * - ``mgmt_ale`` falling to ``mgmt_rd_n`` or ``mgmt_wr_n`` falling
     - min 100 ns
     - sync, detect and fetch
   * - ``mgmt_rd_n`` low
     - min 100 ns
     -
   * - ``mgmt_rd_n`` falling to data valid
     - max 75 ns
     - three cycles plus an assumed 15 ns output delay
   * - ``mgmt_rd_n`` rising to bus released
     - max 75 ns
     - same
   * - ``mgmt_wr_n`` low
     - min 40 ns
     - two samples
   * - Data valid before ``mgmt_wr_n`` falls and after it rises
     - min 5 ns each
     - assumed I/O figure
   * - ``mgmt_rd_n`` or ``mgmt_wr_n`` rising to the next ``mgmt_ale``
       rising
     - min 100 ns
     - the bus is released and the write done

A register write takes effect in ``mgmt_clk`` within four cycles of the
``mgmt_wr_n`` rising edge, and in another domain after a further handshake of
about four cycles of each clock. A write to a register of a domain that is in
reset is kept and applied when the reset ends. While the management domain is
in reset the bridge ignores the strobes and does not drive ``mgmt_ad``.
Unused addresses read 0x00 and ignore writes.

Registers
=========

.. list-table:: Register map
   :header-rows: 1
   :widths: 12 22 9 9 48

   * - Address
     - Name
     - Access
     - Reset
     - Function
   * - 0x00
     - ID0
     - R
     - 0x46
     - identification, "F"
   * - 0x01
     - ID1
     - R
     - 0x42
     - identification, "B"
   * - 0x02
     - VERSION
     - R
     - 0x10
     - major version [7:4], minor [3:0]
   * - 0x03
     - FEATURES
     - R
     - image
     - units present: [0] stall queue, [1] retention and resend, [2] SRAM
       controller
   * - 0x04
     - SCRATCH
     - RW
     - 0x00
     - bus test, no effect
   * - 0x05
     - EPOCH
     - R
     - 0x00
     - [1:0] reset epoch in the fabric tags
   * - 0x06
     - RESET_CAUSE
     - RW1C
     - cause
     - cause of the last whole-bridge reset
   * - 0x07
     - BRIDGE_RESET
     - W
     - 0x00
     - writing 0xA5 resets the whole bridge, other values are ignored
   * - 0x08
     - RESET_CTRL
     - RW
     - 0x00
     - per-domain reset controls
   * - 0x09
     - RESET_STATUS
     - R
     - 0x00
     - domains in reset, core ready
   * - 0x0A
     - CLOCK_STATUS
     - R
     - 0x00
     - lock, start-up and clock-present flags
   * - 0x0B
     - CORE_STATUS
     - R
     - 0x00
     - stops and full resources of the core
   * - 0x0C
     - INT_STATUS0
     - RW1C
     - 0x00
     - interrupt status, group 0
   * - 0x0D
     - INT_STATUS1
     - RW1C
     - 0x00
     - interrupt status, group 1
   * - 0x0E
     - INT_MASK0
     - RW
     - 0x00
     - 1 enables the matching INT_STATUS0 bit
   * - 0x0F
     - INT_MASK1
     - RW
     - 0x00
     - 1 enables the matching INT_STATUS1 bit
   * - 0x10
     - RESEND_TIMEOUT_LO
     - RW
     - 0xE8
     - resend timeout [7:0], staged until the high byte is written
   * - 0x11
     - RESEND_TIMEOUT_HI
     - RW
     - 0x03
     - resend timeout [15:8], writing it applies both bytes
   * - 0x18
     - SNAPSHOT
     - RW
     - 0x00
     - write 1 to bit 0 to capture every counter, bit 0 reads 1 while busy
   * - 0x19
     - COUNTER_INDEX
     - RW
     - 0x00
     - counter shown in COUNTER_VALUE
   * - 0x1A to 0x1D
     - COUNTER_VALUE0 to 3
     - R
     - 0x00
     - snapshot of the selected counter, 0x1A least significant
   * - 0x1E
     - SNAPSHOT_MISSING
     - R
     - 0x00
     - domains that did not answer the last snapshot
   * - 0x20 to 0x2F
     - RX_TAP0 to 15
     - RW
     - 0x20
     - DELAYF tap of each receive data lane
   * - 0x30 to 0x33
     - LINK_STATUS0 to 3
     - R
     - 0x00
     - state of each link
   * - 0x34
     - LANE_ALIGNED_LO
     - R
     - 0x00
     - receive lanes 0 to 7 aligned
   * - 0x35
     - LANE_ALIGNED_HI
     - R
     - 0x00
     - receive lanes 8 to 15 aligned
   * - 0x40 to 0x4F
     - TX_TAP0 to 15
     - RW
     - 0x00
     - DELAYF tap of each transmit data lane
   * - 0x50 to 0x53
     - TX_CLK_TAP0 to 3
     - RW
     - 0x00
     - DELAYF tap of each link's forwarded transmit clock

Links are numbered 0 requester link 0, 1 requester link 1, 2 fabric link 0
and 3 fabric link 1, and lane n of link k is lane 4k + n. RW1C bits are cleared
by writing 1 and unchanged by writing 0. If an event and a clearing write meet
in one cycle, the bit stays set.

.. list-table:: Register bits
   :header-rows: 1
   :widths: 22 78

   * - Register
     - Bits
   * - RESET_CAUSE
     - [0] ``reset_n`` (also set at power-up), [1] core PLL lost lock, [2] left
       transmit PLL lost lock, [3] right transmit PLL lost lock, [4]
       BRIDGE_RESET written. The cause is held by the reset controller on
       ``ref_clk`` and set as the reset ends, so it survives the reset it
       records. Causes that meet in one reset are all set. A PLL that has not
       yet locked since power-up sets no bit. The whole-bridge reset lasts
       until 16 ``ref_clk`` cycles (640 ns) after its last cause has gone.
   * - RESET_CTRL
     - 1 holds a domain in reset until written 0: [0] core, [1] SRAM,
       [2] transmit, [3] receive of link 0, [4] of link 1, [5] of link 2,
       [6] of link 3. A receive bit holds its link in retrain, as a lost
       forwarded clock does: the commit gate closes a cycle before the
       retrain starts, and the link keeps its sequence numbers, replay buffer,
       credit totals and queues. The retrain ends about 34 ``rx_clk`` cycles
       after the bit reaches the link as 0, the two synchronizer cycles and
       the retrain's own hold. Writing 1 to [7] resets the management domain
       once (control registers are kept), and [7] reads 0.
   * - RESET_STATUS
     - [6:0] the domain of the same RESET_CTRL bit is in reset, for any cause
       (a retrain included). [7] core ready: the core's tables are
       initialized and EPOCH has been queued on both requester links.
   * - CLOCK_STATUS
     - [0] core PLL locked, [1] left transmit PLL locked, [2] right transmit
       PLL locked, [3] start-up sequence ended, [7:4] forwarded clock present
       on links 0 to 3 (it toggled within the last 64 ``mgmt_clk`` cycles).
   * - CORE_STATUS
     - [0] core ready, [1] slice 0 overflow list full, [2] slice 1 overflow
       list full, [3] stall queue 0 full, [4] stall queue 1 full, [5] slice 0
       has no free entry, [6] slice 1 has no free entry. A stall queue counts
       as full with fewer than three free records, and an overflow list while
       its lines and the places that writes in flight reserve reach 8,
       because the slice then takes no request. A slice has no free entry
       when all 4,096 are in use.
   * - INT_STATUS0
     - [0] protocol error on a requester link, [1] a link lost alignment or
       its clock, [2] a link became aligned, [3] core ready (after a core or
       whole-bridge reset), [4] uncorrectable ECC error in a slice table,
       [5] uncorrectable ECC error in SRAM, [6] a slice stopped taking
       requests (overflow list or stall queue full), [7] snapshot done.
   * - INT_STATUS1
     - [0] a write was resent, [1] a stale acknowledgment was dropped, [2] a
       CRC error, bad control word or code error on any link, [3] a message
       was dropped (malformed, of the other link's requester, wrong port, old
       epoch mark or type not carried), [4] a single-bit ECC error was
       corrected (tables or SRAM). Each source is
       the counter of the same event (INT_STATUS1 [2] from the receive
       counters +1, +7 and +8 of every link, [3] from the receive counter +6,
       the core-side counter +0 and the classifier counter +5). A bit is set
       by every change of its counters, also when one takes several events
       in one cycle, and events of one source in neighbouring cycles can set
       it once.
   * - RESEND_TIMEOUT
     - 16 bits in microseconds (90 ``core_clk`` cycles). 0 turns resending
       off, and values above 32,767 act as 32,767. The reset value is
       1,000 us.
   * - SNAPSHOT_MISSING
     - Same bit order as RESET_CTRL [6:0]. A set bit means that domain did not
       answer within 1,024 ``mgmt_clk`` cycles (its clock was stopped), and
       its counters keep their previous snapshot values.
   * - RX_TAP, TX_TAP, TX_CLK_TAP
     - [6:0] requested DELAYF tap, 0 to 127. [7] reads 1 while the DELAYF is
       still being stepped to it, one tap every four ``mgmt_clk`` cycles. The
       receive taps start at 32 (about a quarter of the 3.33 ns clock period
       at an assumed 25 ps a tap). The delays are stepped from the management
       domain, so a tap can be changed while its link domain is in reset or
       has no clock.
   * - LINK_STATUS
     - [0] forwarded clock present, [1] all four lanes aligned and deskewed,
       [2] receive domain in reset, [3] transmitter replaying (resending
       frames after a NAK, a replay timeout or a transmit reset), [4] a new
       frame is waiting for the partner's credit, [5] receiver waiting for a
       replay (it has sent a NAK, and no frame has arrived in sequence
       since). A receiver sends a NAK after every retrain, so [5] stays set
       after a retrain until the partner's next frame arrives. Bits [3] to [5]
       are levels of the link's clocks sampled in ``mgmt_clk``, so a state
       shorter than two ``mgmt_clk`` cycles can be missed. While the forwarded
       clock is stopped, [1] and ``led_link`` keep their last value until the
       clock returns and the link retrains, and [0] shows the loss.

Counters
--------

Each domain keeps its counts in RAM. When a snapshot asks, the domain takes
the state of all its counters in one cycle (the copy) and then writes their
counts into its snapshot RAM one counter a cycle before it answers, so the
counts of one domain agree with each other, but different domains are
captured at slightly different times. A domain of n counters answers n + 2
cycles after the copy (78 ``core_clk`` cycles in the core domain), well
within the 1,024 ``mgmt_clk`` cycles that the port waits. Counters wrap. Link counters are 16 bits (COUNTER_VALUE2 and 3
read 0), the others 32 bits. A count includes the events of its domain up to
two cycles before the copy. Counters are cleared only by the whole-bridge
reset, so a retrain keeps the counts that led to it. Indices that are not
listed read 0, and every index reads 0 from a whole-bridge reset until the
first snapshot.

.. list-table:: Counter indices
   :header-rows: 1
   :widths: 16 84

   * - Index
     - Counter
   * - 0x00 + 32k
     - receive side of link k (0 to 3): +0 frames committed, +1 CRC errors,
       +2 NAKs requested, +3 duplicates dropped, +4 sequence gaps, +5 frames
       refused for a full queue, +6 messages of a type this direction does not
       carry, +7 bad control words, +8 code errors, +9 disparity errors,
       +10 retrains, +11 receive overruns, +12 stray columns, +13 frames
       refused while the core is in reset, +14 deskew faults. +8 and +9 count
       from the lane's reset or retrain, also before the lane is aligned, so a
       start or a retrain can add errors (about one of each a lane while the
       far end sends alignment columns) and set INT_STATUS1[2].
   * - 0x10 + 32k
     - transmit side of link k: +0 frames sent, +1 frames replayed, +2 NAKs
       received, +3 replay timeouts, +4 stale ACKs, +5 ACKs sent, +6 NAKs
       sent, +7 credit words sent, +8 transmit underflows, +9 lost forwarded
       clocks
   * - 0x1C + 32k
     - core side of link k: +0 malformed messages and requests of the other
       link's requesters, +1 frames cut by a core reset (their words after the
       reset are dropped)
   * - 0x80 + 16n
     - classifier of requester link n: +0 reads, +1 flushes, +2 writes,
       +3 fences, +4 frontier settings, +5 messages dropped (malformed, wrong
       port or an old epoch mark), +6 window errors, +7 waits for a payload
       slot
   * - 0xA0 + 16n
     - frontier of requester link n: +0 writes reported done, +1 done reports
       outside the window (dropped), +2 fences completed, +3 frontier settings
   * - 0xC0 + 16p
     - tracker slice of port p: +0 lookups (READ and FLUSH probes), +1
       inserts (WRITEs), +2 deletes (acknowledgments that match a live entry,
       however many older writes they detach with it), +3 stale
       acknowledgments, +4 writes put on the overflow list, +5 ECC corrected,
       +6 ECC uncorrectable, +7 entries in use (a level, not a count),
       +8 requests stalled, +9 requests released, +11 cycles stopped with
       the stall queue or overflow list full. Port transmit of port p adds
       +10 cycles in which its next word waited for the retention unit,
       +12 reads forwarded, +13 flushes forwarded, +14 writes forwarded
       and +15 released requests forwarded (each also counted in +12 to
       +14). A core reset clears these five as well. +8 counts the records that the
       slice puts into its stall queue, +9 the records that leave it, and +11
       the cycles in which the slice refuses an offered request while its
       stall queue or overflow list is full.
   * - 0xE0
     - SRAM: +0 bursts written, +1 bursts read, +2 ECC corrected, +3 ECC
       uncorrectable, +4 and +5 resends of port 0 and port 1 dropped for a
       bad payload (an uncorrectable word, a header that does not match, or
       an answer that does not end at its tenth word). +0 to +3 count in
       ``sram_clk`` and are cleared only by the whole-bridge reset. +4 and +5
       count in ``core_clk`` with the retention counters, and a core reset
       clears them as well.
   * - 0xE6 + p
     - tracker slice of port p: reads and flushes whose probe took longer than
       15 ``core_clk`` cycles (seven or more line nodes in the bucket).
       Cleared only by the whole-bridge reset.
   * - 0xE8 + 4p
     - retention of port p: +0 WRITEs retained (first copies whose 10 words
       were queued for the SRAM), +1 resends sent (first word in the
       crossing), +2 timeouts that started a resend, +3 resends cancelled
       (deleted, superseded or reallocated before their first word entered
       the crossing). An entry that the scan finds while a resend is in
       progress is counted in +2 only when a later read of it starts a resend.
       A core reset clears these counters as well. In every snapshot +2
       equals the sum of +1, +3 and the port's bad payloads (0xE4 + p), or
       exceeds it by one while a resend is in progress.
   * - 0xF0
     - management: +0 snapshots taken

Messages
========

A message is a 12-byte header ``H`` (96 bits) and, for a long message, 64 data
bytes. Message byte m holds ``H[8m+7:8m]`` for m < 12, and data byte k is
message byte 12 + k. Reserved bits are sent as 0 and ignored on receive, and
fields that a type does not use are sent as 0.

.. list-table:: Header
   :header-rows: 1
   :widths: 20 80

   * - Bits
     - Field
   * - [3:0]
     - type
   * - [5:4]
     - host epoch mark: in a request from a host, the epoch of the last EPOCH
       message the host has received (0 after a whole-bridge reset).
       Reserved in every other message.
   * - [7:6]
     - reserved
   * - [13:8]
     - requester, 0 to 63. Requester r belongs to requester link r[5].
   * - [15:14]
     - reserved
   * - [31:16]
     - seq: the write sequence, fence sequence, host tag of a read or flush,
       or the frontier value of FRONTIER_SET
   * - [71:32]
     - line address (byte address [45:6])
   * - [93:72]
     - fabric tag: epoch [93:92], generation [91:84], entry index [83:72]
   * - [95:94]
     - reserved

.. list-table:: Types
   :header-rows: 1
   :widths: 8 16 8 30 38

   * - Type
     - Name
     - Long
     - Direction
     - Fields
   * - 1
     - READ
     - no
     - host to bridge, bridge to fabric
     - requester, seq (host tag), line
   * - 2
     - FLUSH
     - no
     - host to bridge, bridge to fabric
     - requester, seq (host tag), line
   * - 3
     - WRITE
     - yes
     - host to bridge, bridge to fabric
     - requester, seq, line, data. The host sends the tag as 0 and the bridge
       fills it in.
   * - 4
     - FENCE
     - no
     - host to bridge
     - requester, seq s
   * - 5
     - FRONTIER_SET
     - no
     - host to bridge
     - requester, seq (the new frontier)
   * - 8
     - READ_RESP
     - yes
     - fabric to bridge, bridge to host
     - requester, seq and line echoed from the READ, data
   * - 9
     - FLUSH_DONE
     - no
     - fabric to bridge, bridge to host
     - requester, seq and line echoed from the FLUSH
   * - 10
     - WRITE_ACK
     - no
     - fabric to bridge
     - the whole WRITE header echoed, type changed to 10
   * - 11
     - FENCE_DONE
     - no
     - bridge to host
     - requester, seq s, the requester's frontier at completion in
       ``H[47:32]``
   * - 12
     - EPOCH
     - no
     - bridge to host, after each core reset
     - the new epoch in ``H[33:32]``

The bridge forwards READ and FLUSH to the fabric with the host's header,
with ``H[7:4]`` set to 0. It uses only the fabric tag of a WRITE_ACK, and only the
requester of a READ_RESP or FLUSH_DONE, which it passes to the host unchanged.
A type that a link direction does not carry is committed at link level, then
dropped and counted. A message on a requester link whose requester belongs to
the other link, or whose frame length does not match its type, is dropped and
counted.

Frames
======

Every frame carries one message and starts on lane 0.

.. list-table:: Frame bytes
   :header-rows: 1
   :widths: 24 76

   * - Byte
     - Contents
   * - 0
     - start symbol K27.7
   * - 1
     - link sequence, 8 bits
   * - 2 to 13
     - header, message bytes 0 to 11
   * - 14 to 77
     - data of a long frame, message bytes 12 to 75
   * - N-2, N-1
     - CRC-16, high byte first (N = 16 short, 80 long)

Byte n goes on lane n mod 4 in column n div 4, so a short frame fills 4 columns
and a long frame 20. The CRC-16 has polynomial 0x1021, initial value 0xFFFF,
no reflection and no final XOR (CRC-16/IBM-3740, check value 0x29B1 for ASCII
"123456789"). It is computed most significant bit first over bytes 1 to N-3.

As an example, a READ from requester 5 with host tag 0x1234 for line
0x12_3456_789A, sent with link sequence 0x07, is:

.. list-table::
   :header-rows: 1

   * - Column
     - Lane 0
     - Lane 1
     - Lane 2
     - Lane 3
   * - 0
     - K27.7
     - 0x07
     - 0x01
     - 0x05
   * - 1
     - 0x34
     - 0x12
     - 0x9A
     - 0x78
   * - 2
     - 0x56
     - 0x34
     - 0x12
     - 0x00
   * - 3
     - 0x00
     - 0x00
     - 0x35
     - 0x9F

A WRITE from requester 33 with sequence 0x0042 to line 0xC1, fabric tag epoch 1,
generation 0x3C, entry 0x2A5 (tag 0x13C2A5), data bytes 0x00 to 0x3F and link
sequence 0x80 has header bytes ``03 21 42 00 C1 00 00 00 00 A5 C2 13`` and
CRC-16 0xCBF4.

Control words
=============

A control word is one column placed between frames, never inside one.

.. list-table::
   :header-rows: 1
   :widths: 10 24 12 10 44

   * - Lane 0
     - Lane 1
     - Lane 2
     - Lane 3
     - Word
   * - K28.5
     - K28.5
     - K28.5
     - K28.5
     - alignment, also the idle column
   * - K28.1
     - acknowledged sequence
     - 0x00
     - CRC-8
     - ACK: every frame up to and including this sequence is committed
   * - K28.2
     - expected sequence
     - 0x00
     - CRC-8
     - NAK: resend from this sequence
   * - K28.3
     - {pool[3:0], total[11:8]}
     - total[7:0]
     - CRC-8
     - running credit total of one pool
   * - K28.4
     - expected sequence
     - flags
     - CRC-8
     - SYNC: link restart and its answer (see Restart of one end)

The CRC-8 has polynomial 0x07, initial value 0x00, most significant bit first
and no final XOR. It covers three bytes: a code byte (0x01 ACK, 0x02 NAK, 0x03
credit, 0x04 SYNC), then lanes 1 and 2. Examples: ACK 0x25 carries 0x84 and
ACK 0x28 carries 0x6D, NAK 0x10 carries 0x81, the credit word of pool 7 with
total 8 (lane 1 0x70, lane 2 0x08) carries 0x27, pool 5 with total 2,048
(0x58, 0x00) carries 0x19, and SYNC with RESTART, CLEARED and expected
sequence 0 (0x00, 0x05) carries 0xB0.

A control word with a bad CRC-8, a code error, or a K symbol in lane 0 other
than those above is dropped and counted. An alignment column is sent at least
once every 256 columns and whenever there is nothing else to send. A
transmitter whose waiting frame can be sent (it has its credit and the replay
buffer has room) sends at most two control columns between two frames. A frame
that waits for credit or room limits nothing, so two ends that both wait for
credit keep exchanging control words.

The bridge's own transmitters are stricter while the waiting frame can be sent.
A requester link sends at most one control column for every 8 frame columns
since its last control column, and at most two in a row, alignment included. A
fabric link does the same, except that while a new read or flush can be sent it
sends a control column only after 16 frame columns since the last one, and one
at a time. A changed total of pool 3 or 4 is sent ahead of every other control
word except a NAK, SYNC or a due alignment column. On a requester link a
changed total of pool 0 or 1 that reports 4 or more new credits comes next. The
ACK and the other pools then take turns, pool 7 in every other place, and on a
requester link an ACK that has waited 3.4 us goes ahead of the turn, though not
ahead of pool 7 in its place.

Outside retrains, transmit resets and restarts, the ACK that covers a frame
ends at the bridge's transmit pins within 2.17 us of the frame's last symbol at
its receive pins on a fabric link, and within 4.75 us on a requester link. Each
NAK that the bridge sends meanwhile adds up to 0.44 us. The requester link's
figure holds while a control column after a credit word can be followed by a
second one, as after a long frame. Behind short frames sent back to back the
ACK can wait longer. A frame that the bridge refuses is acknowledged only after
it is sent again.

Lanes
=====

Each lane is coded 8b/10b (the standard IBM code) with its own running
disparity, bit "a" first. A lane runs at 600 Mb/s on a 300 MHz forwarded clock
sampled on both edges. The receiver's IDDRX2F gives 4 bits a lane each 150 MHz
``rx_clk`` cycle (Q0 earliest), so a symbol arrives every 2.5 cycles. The
receiver finds symbol alignment on K28.5 in each lane and removes up to 2
symbols of skew between lanes with the alignment columns. A link is aligned
when all four lanes are, and only then are frames accepted.

A comma out of step in one lane, or an alignment column in which one lane's
symbol does not decode as K28.5, is a deskew fault (receive +14). The link
retrains (+10), loses any frame that it was receiving, and sends one NAK once
it is aligned again.

Link sequence and replay
========================

Each direction numbers its frames with an 8-bit link sequence and keeps at most
32 frames unacknowledged in its replay buffer.

* The receiver accepts only the expected sequence. A frame with the expected
  sequence and a good CRC is committed if its crossing queue has room, and then
  acknowledged. ACK is cumulative.
* A good frame with an older sequence is a replayed duplicate. It is dropped,
  and the last committed sequence is acknowledged again.
* A bad CRC, a sequence gap, a full queue or a receive overrun drops the frame
  and sends one NAK with the expected sequence. Each further such frame repeats
  the NAK, at most once every 1,024 ``rx_clk`` cycles. A NAK that is lost is
  covered by the far end's replay timeout. After a receive reset, one NAK is
  sent when the lanes are aligned again.
* On NAK(s) the transmitter takes every frame before s as acknowledged and
  resends every unacknowledged frame from s (go-back-N). With frames
  outstanding and no ACK progress for 8,192 ``tx_clk`` cycles it resends from
  the oldest.
* An ACK or NAK for a sequence outside the unacknowledged range is ignored and
  counted. The repeated ACK of a duplicate falls in this class and is harmless.

Sequence state, replay buffers, credit totals and crossing FIFOs survive a
retrain and a reset of the transmit domain. They restart at 0 only with the
whole-bridge reset.

Restart of one end
------------------

Either end of a link can be reset alone while its partner keeps running. The
reset of a link end clears its framer, its control-word state, the credit
totals it has received and its consumed counts. It keeps the sequence that the
end expects next, the sequence of its next new frame, its replay buffer, the
frames it has committed that its core has not yet taken, and the messages that
wait to be sent. Only the whole-bridge reset, or the power-up of a far end,
clears them. The bridge resets its link ends only with the whole-bridge reset.
The far ends must keep this state through a reset of their link end, and
then no frame is lost or performed twice.

The SYNC control word brings the two ends back into step. Lane 1 of SYNC
carries the sequence that its sender expects next, which is where the
receiver of the word continues to send. A restart never moves the sequence
that an end expects, so a frame that an end has committed is dropped as a
duplicate if it arrives again. Lane 2 carries three flags, and its other bits
are sent as 0.

.. list-table:: SYNC flags (lane 2)
   :header-rows: 1
   :widths: 12 18 70

   * - Bit
     - Name
     - Meaning
   * - 0
     - RESTART
     - The sender has reset its link end and asks for an answer.
   * - 1
     - ANSWER
     - The sender has taken a RESTART.
   * - 2
     - CLEARED
     - Sent with RESTART. The sender's sequences and replay buffer were
       cleared (whole-bridge reset or power-up).

The restarting end grants totals that its receive queues can still take, has
consumed counts of 0 and no credit from its partner. It sends SYNC with
RESTART at once and again every 64 columns until an ANSWER arrives. It sends
no frame, ACK or NAK before that, and drops every frame it receives.

An end that receives RESTART with sequence s:

#. takes every frame before s as acknowledged and resends its replay buffer
   from s. With CLEARED it drops its replay buffer instead and numbers its
   next new frame s,
#. charges each frame it resends to the far end's pools again, because their
   consumed counts restart at 0,
#. lowers every total it grants by the credit that the far end had taken up
   to then against the totals now granted, because the far end's consumed
   counts restart at 0, and sends each pool's total. That credit is the
   frames it has committed, counted by pool as in the table of credits a host
   message takes, since the whole-bridge reset or, on a requester link, the
   frames with the current epoch mark committed since the last core reset,
#. answers with SYNC, ANSWER and the sequence it expects next, and sends
   each pool's total again after the answer.

The bridge takes the count of committed frames 64 ``rx_clk`` cycles after the
RESTART, once the far end's earlier frames have all been committed, and sends
the ANSWER only after it has lowered its totals, so every credit word after
the ANSWER carries them. It starts no frame between the RESTART and its
ANSWER, because the far end would drop it.

On ANSWER with sequence a, the restarting end takes every frame before a as
acknowledged, clears the credit totals received before the answer, and
resends its replay buffer from a, charging each frame to the new totals. An
end whose sequences were cleared numbers its next new frame a instead. If
both ends restart together, as after power-up, each sends RESTART and answers
the other's.

The far end repeats RESTART until it has the answer, so a RESTART can arrive
after the partner has answered and sent frames. A RESTART with the same
sequence as the last one taken, arriving before any frame, ACK or NAK of the
far end's new start, is a repeat. A repeat is answered again, and each pool's
total follows the answer. The replay buffer is rewound to s again, but the
totals are not lowered a second time and the consumed counts are kept,
because the frames sent since the first RESTART are already charged. An end that is reset again after it has
committed frames sends a later sequence, so its RESTART is taken as new even
if no ACK left before the reset. One that is reset again before it has
committed or sent anything is taken as repeating, which charges nothing
twice.

The outcome for each frame on a fabric link is given below. A requester link
behaves in the same way, with the host in place of the memory node.

.. list-table:: Frames across a restart of a fabric link
   :header-rows: 1
   :widths: 22 39 39

   * - Event
     - READ, FLUSH, WRITE toward the memory node
     - WRITE_ACK, READ_RESP, FLUSH_DONE toward the bridge
   * - Reset of the node's link end
     - Frames that the node had committed are performed once, the others are
       resent from the node's sequence. Nothing is lost.
     - The node resends from the bridge's expected sequence, and frames that
       the bridge had committed are not sent again. Nothing is lost.
   * - Power-up of the node (CLEARED)
     - The node has lost what it had committed, and the bridge drops its
       replay buffer. A WRITE lost either way is resent by the retention unit
       after the resend timeout. A lost READ or FLUSH is not recovered.
     - Frames that the bridge had not committed are lost. A lost WRITE_ACK is
       recovered by the resend of its write after the resend timeout, which
       the node acknowledges again. A lost READ_RESP or FLUSH_DONE is not
       recovered.
   * - Whole-bridge reset (CLEARED)
     - Frames that the node had committed are performed. The others are lost
       with the bridge's replay buffer, as are its tables and outstanding
       writes.
     - The node drops its replay buffer, and the bridge's receive queues are
       cleared, so nothing sent before the reset reaches the core after it.
       The node also drops every message it has queued and not yet sent.

The partner touches no queue, table or retention state of its core. A
retrain and a receive-domain reset keep the link state and use a NAK instead
(see above).

Credits
=======

Credits are 12-bit running totals (mod 4,096) of what the receiver has granted
since the link's last whole-bridge reset or, for pools that the bridge grants a
host, the last core reset. Right after that reset a pool's total is its size.
A restart of one end of the link lowers the totals that its partner grants it,
as described under Restart of one end. A
sender may send while (total - consumed) mod 4,096 is not 0. The receiver sends
a pool's total whenever it changes and each pool's total at least once every
1,024 columns, taking the pools in turn. A lost credit word therefore costs
nothing but time.

.. list-table:: Pools that the bridge grants the host, on each requester link
   :header-rows: 1
   :widths: 8 44 10 38

   * - Pool
     - Meaning
     - Size
     - Returned when
   * - 0
     - port 0 request queue, frames
     - 8
     - the classifier pops the frame
   * - 1
     - port 1 request queue, frames
     - 8
     - the classifier pops the frame
   * - 2
     - fence queue, frames
     - 8
     - the classifier pops the frame
   * - 3
     - port 0 read and flush rate
     - 2
     - granted one every 50 transmit cycles (333 ns) while fewer than 2
       granted credits are not yet received
   * - 4
     - port 1 read and flush rate
     - 2
     - as pool 3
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
     - 12
     - its READ_RESP or FLUSH_DONE leaves on the requester link, except
       between a core reset and the EPOCH that follows it
   * - 8
     - pending fences
     - 16
     - its FENCE_DONE is queued

Pools 3 and 4 limit the rate of reads and flushes to each port, so that in any
time t a link sends a port at most 2 + t / 333 ns of them. A READ or FLUSH is
received when the bridge publishes its frame with the current epoch mark, or
drops it with that mark because its requester belongs to the other link, and
only then stops counting against the two granted credits. The grants follow a core
reset from 0, one every 333 ns. You get 2.7 M reads a second on one port only
if your host answers a credit word of pool 3 or 4 within 89 ns, from the credit
word at its pins to the first symbol of its next READ. With reads spread over
both ports, each pool needs half that rate.

The write-entry pools of both requester links together hold 4,094 of the
4,096 entries of a port's table, so two entries are always free. The slice
takes a write only while two entries are ready, and a write that waited for
the last entry would hold the pipeline ahead of the acknowledgments that free
entries.

.. list-table:: Credits a host message takes (p = port of its line)
   :header-rows: 1

   * - Message
     - Pools
   * - READ, FLUSH
     - p, 3+p, 7
   * - WRITE
     - p, 5+p
   * - FENCE
     - 2, 8
   * - FRONTIER_SET
     - 2

A request that the bridge drops returns every credit it took, except a
request whose epoch mark is not the current epoch. Such a request was sent
before the host saw EPOCH, and its credits belong to the counts that the host
discarded at EPOCH, so the classifier drops it and returns no credit of any
pool. It is not counted as received for pools 3 and 4 either.

A request that the requester link drops at its commit, because its requester
belongs to the other link, returns every pool it took as well: pools 3 and 4
through the rate grant, pool 7 from the transmit side and the others through
the core's totals. The epoch rule above applies to it too. On either kind of
link, a message of a type that the direction does not carry takes no credit of
any pool, so none is returned for it.

The host grants the bridge pool 0 on each requester link (every frame to the host). The fabric
grants the bridge pool 0 (READ and FLUSH frames) and pool 1 (WRITE frames) on
each fabric link. The bridge grants the fabric pool 0 (WRITE_ACK queue, 32
frames) and pool 1 (response queue, 24 frames), returned when the core pops the
frame. A sender that exceeds a pool is not detected. The bridge then waits for
the resource it lacks, and the latency bound no longer holds.

The fabric must grant each fabric link at least 24 frames of read credit (its
pool 0), the 12 of pool 7 of each requester link, and return each no later than
it sends the response. The bridge then never holds a read for credit.

Port, bucket and fabric tag
===========================

The port of a line, and so the pools a request takes, is::

    port(line) = line[0] ^ line[8] ^ line[16] ^ line[24] ^ line[32]

Each slice hashes a line into one of 2,048 buckets, of at most 8 line nodes::

    bucket(line) = line[11:1] ^ line[22:12] ^ line[33:23] ^ {5'b0, line[39:34]}

.. list-table:: Examples
   :header-rows: 1

   * - Line
     - Port
     - Bucket
   * - 0x00_0000_0001
     - 1
     - 0x000
   * - 0x00_0000_0101
     - 0
     - 0x080
   * - 0x00_0000_00C1
     - 1
     - 0x060
   * - 0x12_3456_789A
     - 0
     - 0x546
   * - 0xFF_FFFF_FFFF
     - 1
     - 0x7C0

The fabric tag is ``{epoch[1:0], generation[7:0], entry index[11:0]}``. The
generation of an entry advances when the entry is allocated and at no other
time, so every copy of a write carries the same tag. The epoch advances (mod 4)
at every core reset and is 0 after a whole-bridge reset. A WRITE_ACK deletes
its entry only if its epoch is the current one and its generation matches the
live entry.

Host procedures
===============

Each requester numbers its writes with consecutive 16-bit sequences and keeps
them inside the window of 1,024 that starts at its frontier. A write with
(seq - frontier) mod 65,536 of 1,024 or more is dropped, counted as a window
error and raises the protocol-error interrupt. The host learns the frontier
from FENCE_DONE. The bridge does not check that a sequence is used only once.

A fence with sequence s completes when (frontier - s) mod 65,536 < 32,768,
that is, when every write of the requester below s is acknowledged. The
frontier unit scans its 16 pending fences one a cycle, so a fence completes
within 16 core cycles of its condition holding, and a fence that is already
satisfied completes at once. The order of FENCE_DONE messages is free among
fences whose conditions hold at the same time, for one requester too. A fence
from a requester whose frontier is not set waits until FRONTIER_SET sets it.

Every request a host sends (READ, FLUSH, WRITE, FENCE and FRONTIER_SET)
carries in ``H[5:4]`` the epoch of the last EPOCH message the host has
received, 0 after a whole-bridge reset. A core reset restarts the totals
that the bridge grants at the pool sizes as the reset starts, and the changed
totals are sent at once. EPOCH follows on each requester link once the tables
are initialized, so the last total you received for a pool before EPOCH is
its restarted total. Reads and flushes that left before the reset can still
raise pools 3 and 4 above their sizes for a while, and pool 7 if their
responses leave after EPOCH. On EPOCH the host:

#. marks every later request with the new epoch,
#. drops every request that it has not yet sent and that carries the old
   epoch mark, and returns its credits to itself,
#. resets its consumed counts of pools 0 to 8 to 0,
#. sends FRONTIER_SET for each of its requesters, followed by a FENCE with the
   same sequence,
#. waits for that FENCE_DONE before it sends writes of the requester.

FRONTIER_SET and FENCE share the fence queue, while writes use the port queues,
so a write sent right after FRONTIER_SET could be checked before the frontier
is set. The FENCE_DONE shows that it is set. Reads and flushes need no
frontier.

After a whole-bridge reset the epoch stays 0, so a request sent before the
first EPOCH would carry the current mark, and its credit would come back after
the host has reset its counts. The host therefore sends no request until that
EPOCH.

Where requests meet
===================

Order on a fabric link is the order in which a memory node performs requests.
The rules below say what you can check at the pins. Where a row says the order
is free, a testbench must accept every order the row allows.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Case
     - Outcome
   * - Same line, WRITE then READ or FLUSH (one requester link)
     - The read is stalled until an acknowledgment deletes the write, and
       leaves on the fabric link after it. It returns that write's data or a
       later write's. A read that the slice takes after it has issued the
       WRITE_ACK does not stall. The slice takes acknowledgments one at a
       time, issues each at least 10 cycles after it takes it, and issues
       none while it examines a stall list, so a WRITE_ACK issues up to
       28.2 us after its frame ends at the fabric pins while one examination
       of the longest list runs ahead of it, and up to 22.9 us later for each
       further examination ahead (specification, Time to take an
       acknowledgment).
   * - Same line, READ or FLUSH then WRITE
     - The read leaves the fabric link before the write.
   * - Same line, two WRITEs
     - Both leave in arrival order. An acknowledgment of the younger completes
       both (both freed, both reported to the frontier, both write credits
       returned). A later acknowledgment of the older is stale, dropped and
       counted.
   * - Same line, READ stalled, then WRITE
     - The write is stalled behind the read. When the read is released, the
       write follows it in the same examination and leaves after it.
   * - Same line, several writes stalled behind a read, then the delete
     - The examination releases the read, then every write behind it up to the
       next read or flush, in arrival order. That read waits for the new
       outstanding writes.
   * - Same line from both requester links, or two requesters
     - The port router takes whole requests from the two classifiers in turn.
       The order between links is free. Requests of one link keep their order.
       The slice then treats them as arriving in the order it took them.
   * - Same bucket, different lines
     - Every probe sees every insert and delete of requests that entered the
       slice before it. No outcome depends on the bucket.
   * - New line in a full bucket
     - The write is forwarded and kept on the overflow list. Reads and
       flushes of the line stall until its writes are acknowledged. When a
       node of the bucket frees, the oldest overflow line of the bucket moves
       into it.
   * - Overflow list full (8 lines)
     - The slice takes no request, of any line, until a place frees. It keeps
       taking acknowledgments. Counted.
   * - Stall queue full (128 requests)
     - The slice takes no request, of any line, once the free records are no
       more than the records on their way plus three. It keeps taking
       acknowledgments, and the release of stalled requests frees records.
   * - No free entry
     - The slice takes no request until an entry is freed.
   * - Both requester links reading one port
     - New reads and flushes leave in slice order. With pools 3 and 4, at most
       two of another link are ahead.
   * - Read responses from both fabric links to one requester link
     - Whole messages. The order between fabric links is free, the order of
       one fabric link is kept. FENCE_DONE and EPOCH are merged at message
       boundaries in free order.
   * - Released request against a new arrival of its line
     - The delete, the examination and the release of the line's list hold
       the line's bucket until the examination ends. A request of the bucket
       that arrives meanwhile waits at issue and then sees the result of the
       whole examination (a released write is outstanding, and a request
       behind a stalled one is stalled after it).
   * - Released read against a later WRITE of its line
     - The released read is ahead in the crossing and in a higher queue, and
       strict priority holds even while it waits for fabric credit, so the
       read leaves first.
   * - Resend against a new or released WRITE of its line
     - All writes share one queue in crossing order, and a resend does not
       make its line busy. A newer WRITE of the line is forwarded as usual.
       When it enters the crossing it supersedes the older write, and a
       resend of that write that has not yet entered is cancelled and never
       follows it. A resend that entered first stays ahead of it. The two
       share the port's stream, so they never enter in the same cycle.
   * - Acknowledgment against a resend
     - Every copy has the same tag and any copy's acknowledgment counts. An
       acknowledgment that arrives after the entry is detached or freed is
       stale, dropped and counted. An acknowledgment that matches the entry
       ends its resends once the slice's delete reaches the retention unit, at
       least 16 core cycles (178 ns) after the slice takes the acknowledgment
       from its queue (the 10-cycle check, a walk of at least 4 cycles and the
       2-cycle report), and later while acknowledgments queue. A resend whose
       first word enters the crossing before then is still sent. The order at
       the fabric pins between such a copy and the acknowledgment is free, and
       the copy can also leave after a read or flush of its line that the
       acknowledgment released. It carries the data that the line already
       holds, and its own acknowledgment is stale. A resend can also enter the
       crossing while the first copy still waits for fabric write credit, and
       the youngest write of the line then reaches the fabric twice.
   * - Acknowledgment with an old epoch, or of a reused entry
     - Stale, dropped and counted.
   * - FENCE against an acknowledgment that advances the frontier in the
       same cycle
     - The order is free. The fence completes within 16 core cycles of the
       condition holding. FENCE_DONE carries a frontier f with
       (f - s) mod 65,536 < 32,768, not ahead of the frontier when FENCE_DONE
       is sent.
   * - Several fences satisfied by one frontier advance
     - Each completes, in free order.
   * - WRITE against FRONTIER_SET of its requester
     - The order is free (separate queues). Use the host procedure above.
   * - FENCE against a WRITE of the same requester sent before it
     - The fence completes only after that write is acknowledged.
   * - ACK against a replay in progress
     - ACK frees the acknowledged frames at once. Frames that are resent
       anyway are dropped by the receiver as duplicates and ACKed again.
   * - NAK during a replay
     - The replay restarts from the NAK's sequence.
   * - Register write against a domain in reset
     - The value is kept and applied when the reset ends.
   * - Snapshot against counting
     - Each domain's counters are captured in one of its cycles. Domains are
       captured at different times.
