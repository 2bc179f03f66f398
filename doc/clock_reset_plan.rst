====================
Clock and reset plan
====================

The bridge has ten clock domains with logic. Three PLLs lock to the 25 MHz
reference. The core PLL makes ``core_clk``, ``sram_clk`` and
``sram_cap_clk``. A PLL output reaches only the edge clocks of its side, so
there is a transmit PLL on each side, and together they make the 300 MHz
transmit edge clocks, ``tx_clk``, ``tx_clk_left`` and ``mgmt_clk``. Each link
receives on the clock forwarded with its data, which an ECLKSYNCB buffers and a
CLKDIVF divides into ``rx_clk[i]``. The receive clocks come from the far ends
and have no fixed relation to any local clock. All crossings are therefore
built as if their two clocks were unrelated, also where both come from one
PLL.

Link indices are 0 and 1 for the requester links and 2 and 3 for the fabric
links. Instance paths are those of the synthesized ``bridge_top``, where
``u_core.g_link[i].u_link`` is the endpoint of link i.

Clocks
======

.. list-table::
   :header-rows: 1
   :widths: 14 22 9 15 22 18

   * - Clock
     - Source
     - Frequency
     - Phase
     - Logic
     - LPF line
   * - ``ref_clk``
     - board oscillator on pin B3, the dedicated input of the left transmit
       PLL
     - 25 MHz
     - reference
     - PLL inputs only
     - ``FREQUENCY PORT "ref_clk" 25 MHz;``
   * - ``core_clk``
     - ``u_clocks.u_core_pll`` CLKOP (EHXPLL_LL), VCO 720 MHz / 8
     - 90 MHz
     - feedback output, aligned to ``ref_clk``
     - classifiers, port routers and transmit, tracker slices, frontiers,
       response units, core side of the link crossings
     - ``FREQUENCY NET "core_clk" 90 MHz;``
   * - ``sram_clk``
     - core PLL CLKOS, VCO / 6
     - 120 MHz
     - CPHASE 4, no relation to ``core_clk`` is used
     - SRAM controller, address, byte-write and control I/O registers,
       forwarded SRAM clocks
     - ``FREQUENCY NET "sram_clk" 120 MHz;``
   * - ``sram_cap_clk``
     - core PLL CLKOS2, VCO / 6
     - 120 MHz
     - 285 degrees after ``sram_clk`` (CPHASE 8 and FPHASE 6, 4.75 VCO
       cycles, 6.597 ns), from the SRAM interface timing
     - input, output and tristate I/O registers of the SRAM data pins
     - ``FREQUENCY NET "sram_cap_clk" 120 MHz;``
   * - left transmit edge clock
     - ``u_clocks.u_tx_pll_left`` CLKOP (EHXPLL_UL), VCO 600 MHz / 2, through
       ECLKSYNCB into ``tx_eclk[0]`` and ``tx_eclk[1]``
     - 300 MHz
     - feedback output
     - ODDRX2F of the requester links
     - ``FREQUENCY NET "u_clocks.tx_pll_left_eclk" 300 MHz;``
   * - ``tx_clk_left``
     - left transmit PLL CLKOS, VCO / 4
     - 150 MHz
     - CPHASE 1 like CLKOP, which the DDR cells rely on
     - requester-link ODDRX2F, read side of the elastic buffers
     - ``FREQUENCY NET "tx_clk_left" 150 MHz;``
   * - ``mgmt_clk``
     - left transmit PLL CLKOS2, VCO / 12
     - 50 MHz
     - CPHASE 1, no relation to the other outputs is used
     - management port, start-up sequencer, DELAYF control, status LEDs
     - ``FREQUENCY NET "mgmt_clk" 50 MHz;``
   * - right transmit edge clock
     - ``u_clocks.u_tx_pll_right`` CLKOP (EHXPLL_UR), VCO 600 MHz / 2, through
       ECLKSYNCB into ``tx_eclk[2]`` and ``tx_eclk[3]``
     - 300 MHz
     - feedback output
     - ODDRX2F of the fabric links
     - ``FREQUENCY NET "u_clocks.tx_pll_right_eclk" 300 MHz;``
   * - ``tx_clk``
     - right transmit PLL CLKOS, VCO / 4
     - 150 MHz
     - CPHASE 1 like CLKOP, a fixed but unknown offset to ``tx_clk_left``
     - transmit logic of all four links, fabric-link ODDRX2F, write side of
       the elastic buffers
     - ``FREQUENCY NET "tx_clk" 150 MHz;``
   * - ``rx_eclk[i]``
     - forwarded clock of link i on its PCLKT pin, through ECLKSYNCB
     - 300 MHz
     - set by the far end, data centered by the DELAYF taps
     - IDDRX2F of link i
     - ``FREQUENCY PORT "req0_rx_clk_p" 300 MHz;`` and the same for
       ``req1``, ``fab0`` and ``fab1``
   * - ``rx_clk[i]``
     - CLKDIVF /2 of ``rx_eclk[i]``
     - 150 MHz
     - set by the divider, which restarts with the edge clock
     - receive gearing, decode, deskew, framing and commit of link i
     - ``FREQUENCY NET "rx_clk[0]" 150 MHz;`` and the same for 1 to 3

The receive clocks run at the far ends' oscillator frequency, so 150 MHz is
their nominal value. ``tx_clk`` and ``tx_clk_left`` have the same frequency,
because both PLLs divide the same reference, and their phase offset stays fixed
after lock.

Synchronizers
=============

Each crossing goes through one of these cells. You can rely on the listed
behaviour only if the routed-delay bound of the crossing holds.

.. list-table::
   :header-rows: 1
   :widths: 24 40 36

   * - Cell
     - Method
     - What the destination sees
   * - ``sync_bits`` (``rtl/common``)
     - two flip-flops per bit in the destination clock, no logic between
       them
     - each bit one to two cycles late, bits of a bus independently
   * - ``async_frame_fifo``
     - block RAM written in the source clock, a Gray count of committed
       frames crossing forwards and a Gray count of freed words crossing
       back, both through ``sync_bits``, and an in-reset flag each way
     - the frame count as k or k+1, never a value that was not counted, and
       a word only after the count that covers it
   * - ``link_read_crossing``
     - distributed RAM of 16 entries written in ``core_clk``, a Gray count
       of entries that steps one cycle after each entry is written and a
       Gray count of freed entries crossing back, both through
       ``sync_bits``
     - an entry only after the count that covers it, read through the LUT
       RAM and a register
   * - ``handshake_register``
     - the word is held and a request toggle crosses, the destination takes
       the word two edges after the toggle is first sampled and toggles its
       acknowledge back. The destination's in-reset flag crosses back, and
       no request starts while it or the source's own reset is set
     - one whole word per request, from one source cycle, never taken in a
       cycle of the destination's reset
   * - ``config_sender`` and ``config_receiver`` (``rtl/mgmt``)
     - as ``handshake_register``, with the latest value kept while one is in
       flight, a hold input on each side and the receiver's in-reset flag
       crossing back to the sender
     - one whole register value per write
   * - ``counter_bank``
     - a request toggle freezes the counters, a sweep writes them into a
       snapshot RAM, and the acknowledge toggles back after the last write,
       the RAM is read from ``mgmt_clk`` without a synchronizer
     - counters of one cycle of the domain's clock
   * - ``event_toggle``
     - each event pulse flips a level that is then held for 8 cycles
     - one toggle per event, later events merged into the next toggle
   * - ``reset_sync`` and ``domain_reset_control``
     - asynchronous assertion, release after two edges of the destination
       clock, and a synchronized request that asserts the domain reset one
       cycle later
     - a reset that ends on the destination clock
   * - ``elastic_buffer`` (``rtl/top``)
     - eight-word distributed RAM, a Gray write pointer through two
       flip-flops, reads that start once two words are seen and then run
       every cycle
     - each word once and in order, four to six write cycles after it was
       written
   * - ``link_clock_monitor``
     - a divider bit of ``rx_clk`` watched from ``tx_clk`` through
       ``sync_bits``
     - a level held for 13.3 ns
   * - ``ddr_start`` (``rtl/top``)
     - a ``mgmt_clk`` sequencer that stops the edge clocks, releases the
       dividers and DDR cells while they are stopped and restarts them, 16
       cycles per step
     - inputs that change only while their clock is stopped

Crossings
=========

The first column names the crossing's row in ``tests/cases/cdc_crossings.csv``,
which ``make cdc`` checks the netlist against. Receive queues (q = 0 to 1) are
found only on the fabric links (i = 2 to 3). A requester link (i = 0 to 1) has
three header lanes (q = 0 to 2) and two payload queues (p = 0 to 1) instead.

.. list-table::
   :header-rows: 1
   :widths: 14 13 19 24 16 14

   * - Crossing
     - Domains
     - Signals
     - Synchronizer and instance
     - Destination sees
     - Bound
   * - ``receive_frames``
     - ``rx_clk[i]`` to ``core_clk``
     - committed frame count, 10 bits
     - ``frames_synchronizer`` of ``u_core.g_link[i].u_link.fabric_queues.receive_queues[q].crossing``
     - Gray count, k or k+1
     - bit skew 6.67 ns
   * - ``receive_freed``
     - ``core_clk`` to ``rx_clk[i]``
     - freed word count, 10 bits
     - ``freed_synchronizer`` of the same FIFO
     - Gray count, k or k+1
     - bit skew 6.67 ns
   * - ``receive_storage``
     - ``rx_clk[i]`` to ``core_clk``
     - 512 x 36 words of committed frames
     - DP16KD in ``inferred_storage`` of the same FIFO
     - words behind the crossed frame count
     - through ``receive_frames``
   * - ``header_lane_count``
     - ``rx_clk[i]`` to ``core_clk``
     - published entry count, 5 bits
     - ``count_synchronizer`` of ``u_core.g_link[i].u_link.requester_lanes.lanes[q].lane``
     - Gray count, k or k+1
     - bit skew 6.67 ns
   * - ``header_lane_freed``
     - ``core_clk`` to ``rx_clk[i]``
     - count of entries taken into the output register, 5 bits
     - ``freed_synchronizer`` of the same lane
     - Gray count, k or k+1
     - bit skew 6.67 ns
   * - ``header_lane_storage``
     - ``rx_clk[i]`` to ``core_clk``
     - 16 x 97 bits, header and long flag
     - 25 TRELLIS_DPR16X4 in ``entries`` of the same lane
     - entries behind the crossed count
     - data path 11.1 ns
   * - ``payload_freed``
     - ``core_clk`` to ``rx_clk[i]``
     - freed word count, 10 bits
     - ``freed_synchronizer`` of ``u_core.g_link[i].u_link.requester_lanes.payloads[p].payload``
     - Gray count, k or k+1
     - bit skew 6.67 ns
   * - ``payload_storage``
     - ``rx_clk[i]`` to ``core_clk``
     - 512 x 65 bits of WRITE payload
     - two DP16KD in ``storage`` of the same payload queue
     - words of headers already read
     - through ``header_lane_count``
   * - ``malformed_count``
     - ``rx_clk[i]`` to ``core_clk``
     - count of malformed frames, 4 bits
     - ``count_synchronizer`` of ``malformed_follower`` in ``u_core.g_link[i].u_link.requester_lanes``
     - Gray count, k or k+1
     - bit skew 6.67 ns
   * - ``lane_core_reset``
     - ``core_clk`` to ``rx_clk[i]``
     - in-reset level of the core
     - ``core_in_reset_synchronizer`` of ``u_core.g_link[i].u_link.requester_lanes``
     - level
     - none
   * - ``rate_grant_received``
     - ``rx_clk[i]`` to ``tx_clk``
     - received counts of pools 3 and 4, 4 bits each
     - ``received_synchronizer`` of ``u_core.g_link[i].u_link.requester_grants.rate_grant``
     - Gray count, k or k+1
     - bit skew 6.67 ns
   * - ``rate_grant_epoch``
     - ``core_clk`` to ``rx_clk[i]``
     - current epoch, 2 bits
     - ``epoch_synchronizer`` of the same rate grant
     - value static while the core's reset flag is released
     - 6.67 ns
   * - ``rate_grant_core_reset``
     - ``core_clk`` to ``rx_clk[i]`` and ``tx_clk``
     - in-reset level of the core
     - ``core_reset_rx_synchronizer`` (three stages) and ``core_reset_tx_synchronizer`` of the
       same rate grant
     - level
     - none
   * - ``drop_credit_core``
     - ``rx_clk[i]`` to ``core_clk``
     - counts of the credits of dropped requests for pools 0, 1, 2, 5, 6
       and 8, 4 bits each
     - ``count_synchronizer`` of ``follower`` in ``u_core.g_link[i].u_link.requester_grants.drop_credit.core_pools[n].pool``
     - Gray count, k or k+1
     - bit skew 6.67 ns
   * - ``drop_credit_response``
     - ``rx_clk[i]`` to ``tx_clk``
     - count of the pool 7 credits of dropped reads and flushes, 4 bits
     - ``count_synchronizer`` of ``response_follower`` in the same drop credit unit
     - Gray count, k or k+1
     - bit skew 6.67 ns
   * - ``transmit_frames``
     - ``core_clk`` to ``tx_clk``
     - committed frame count, 10 bits
     - ``frames_synchronizer`` of ``u_core.g_link[i].u_link.transmit_crossing``
     - Gray count, k or k+1
     - bit skew 6.67 ns
   * - ``transmit_freed``
     - ``tx_clk`` to ``core_clk``
     - freed word count, 10 bits
     - ``freed_synchronizer`` of the same FIFO
     - Gray count, k or k+1
     - bit skew 6.67 ns
   * - ``transmit_storage``
     - ``core_clk`` to ``tx_clk``
     - 512 x 36 words of messages
     - two DP16KD with output register in ``registered_storage``
     - words behind the crossed frame count
     - through ``transmit_frames``
   * - ``read_entries``
     - ``core_clk`` to ``tx_clk``
     - entry count of a fabric link's read crossing, 5 bits
     - ``entries_synchronizer`` of ``u_core.g_link[i].u_link.fabric_reads.read_crossing``,
       i = 2 to 3
     - Gray count, k or k+1
     - bit skew 6.67 ns
   * - ``read_freed``
     - ``tx_clk`` to ``core_clk``
     - freed entry count, 7 bits
     - ``freed_synchronizer`` of the same read crossing
     - Gray count, k or k+1
     - bit skew 6.67 ns
   * - ``read_storage``
     - ``core_clk`` to ``tx_clk``
     - 16 x 96 bits of read and flush headers
     - TRELLIS_DPR16X4 of the same read crossing
     - entries behind the crossed entry count
     - RAM path 6.67 ns, not checked
   * - ``control_count``
     - ``rx_clk[i]`` to ``tx_clk``
     - count of far-end ACKs and NAKs, 5 bits
     - ``entries_synchronizer`` of ``u_core.g_link[i].u_link.far_control_crossing``
     - Gray count, k or k+1
     - bit skew 6.67 ns
   * - ``control_storage``
     - ``rx_clk[i]`` to ``tx_clk``
     - 16 x 9 bits of far-end ACKs and NAKs
     - TRELLIS_DPR16X4 of the same crossing
     - entries behind the crossed count
     - RAM path 6.67 ns, not checked
   * - ``fifo_reset_flags``
     - ``core_clk`` and ``tx_clk``, both ways, ``core_clk`` to ``rx_clk[i]``
     - in-reset flag of each side of a transmit crossing, and of the core
       side of a fabric link's receive queues
     - ``write_flag_synchronizer`` and ``read_flag_synchronizer``
     - level
     - none
   * - ``elastic_pointer``
     - ``tx_clk`` to ``tx_clk_left``
     - write pointer, 4 bits
     - ``write_gray_meta`` and ``write_gray_sync`` of
       ``link_io[i].left_side.u_buffer``, i = 0 to 1
     - Gray count, k or k+1
     - bit skew 6.67 ns
   * - ``elastic_storage``
     - ``tx_clk`` to ``tx_clk_left``
     - 8 x 16 transmit words
     - four TRELLIS_DPR16X4 of the same buffer
     - each word four to six write cycles after it is written
     - data path 26.7 ns, pointer path 12.9 ns
   * - ``receive_state_data``
     - ``rx_clk[i]`` to ``tx_clk``
     - ACK and NAK sequence and counts, far-end credit totals, restart and
       SYNC fields and the grant offsets, 167 bits on a requester link and 83
       bits on a fabric link
     - ``handshake_register`` ``u_core.g_link[i].u_link.receive_state_crossing``
     - one whole word
     - 12.3 ns
   * - ``grant_data``
     - ``core_clk`` to ``tx_clk``
     - credit totals the link grants, 9 or 2 pools of 12 bits
     - ``handshake_register`` ``u_core.g_link[i].u_link.grant_crossing``
     - one whole word
     - 12.3 ns
   * - ``handshake_toggles``
     - both ways for the two rows above
     - request and acknowledge toggles
     - ``request_synchronizer`` and ``acknowledge_synchronizer`` of each
       handshake register
     - level
     - none
   * - ``handshake_reset_flags``
     - ``tx_clk`` to ``rx_clk[i]`` and ``core_clk``
     - in-reset flag of the transmit domain for the two rows above
     - ``in_reset_synchronizer`` of each handshake register
     - level
     - none
   * - ``link_up``
     - ``rx_clk[i]`` to ``core_clk``
     - link-up level
     - ``u_core.g_link[i].u_link.link_up_synchronizer``
     - level
     - none
   * - ``clock_heartbeat``
     - ``rx_clk[i]`` to ``tx_clk``
     - divider bit of the clock monitor
     - ``u_core.g_link[i].u_link.clock_monitor.heartbeat_synchronizer``
     - level held 13.3 ns
     - none
   * - ``clock_lost``
     - ``tx_clk`` to ``rx_clk[i]``
     - lost-clock level
     - ``u_core.g_link[i].u_link.clock_lost_synchronizer``
     - level
     - none
   * - ``epoch_data``
     - ``core_clk`` to ``mgmt_clk``
     - epoch, 2 bits
     - ``config_sender`` ``u_core.u_epoch_sender`` to ``config_receiver``
       ``u_mgmt.epoch_receiver``
     - one whole value
     - 39 ns
   * - ``epoch_toggles``
     - both ways for the row above
     - request and acknowledge toggles
     - ``u_mgmt.epoch_receiver.request_synchronizer``,
       ``u_core.u_epoch_sender.acknowledge_synchronizer``
     - level
     - none
   * - ``timeout_data``
     - ``mgmt_clk`` to ``core_clk``
     - resend timeout, 16 bits
     - ``config_sender`` ``u_mgmt.timeout_sender`` to ``config_receiver``
       ``u_core.u_timeout_receiver``
     - one whole value
     - 21.2 ns
   * - ``timeout_toggles``
     - both ways for the row above
     - request and acknowledge toggles
     - ``u_core.u_timeout_receiver.request_synchronizer``,
       ``u_mgmt.timeout_sender.acknowledge_synchronizer``
     - level
     - none
   * - ``config_reset_flags``
     - ``core_clk`` to ``mgmt_clk`` and back, ``ref_clk`` to ``mgmt_clk``
     - in-reset flag of the receiving side of the epoch, timeout and
       RESET_CAUSE clearing crossings
     - ``in_reset_synchronizer`` of ``u_core.u_epoch_sender``,
       ``u_mgmt.timeout_sender`` and ``u_reset_controller.clear_sender``
     - level
     - none
   * - ``snapshot_storage``
     - ``core_clk``, ``tx_clk`` and ``rx_clk[i]`` to ``mgmt_clk``
     - 76 core counters, 40 transmit counters and 15 receive counters of
       each link
     - snapshot RAM of ``u_core.u_monitor.u_snapshot`` and
       ``u_transmit_monitor.u_snapshot`` (one DP16KD each) and of
       ``link_io[i].u_receive_monitor.u_snapshot`` (distributed), read into
       their ``snapshot_out``
     - counters of one cycle of their clock
     - 59 ns
   * - ``snapshot_toggles``
     - both ways for the row above
     - request and acknowledge toggles
     - ``request_synchronizer`` of the three snapshots, bits 0 and 2 to 6
       of ``u_mgmt.acknowledge_synchronizer``
     - level
     - none
   * - ``core_event``
     - ``core_clk`` and ``rx_clk[i]`` to ``mgmt_clk``
     - interrupt toggles of ``u_core.u_monitor.u_events`` and
       ``link_io[i].u_receive_monitor.u_events``
     - bits 0, 1, 3 to 15 of ``u_mgmt.event_synchronizer``
     - level held 88.9 ns in ``core_clk``, 53.3 ns in ``rx_clk[i]``
     - none
   * - ``status``
     - all domains, the PLL lock outputs and ``ref_clk`` to ``mgmt_clk``
     - in-reset levels of seven domain resets, ``pll_locked``, receive
       heartbeats, link-up levels, the replay and credit-wait levels of
       each link's transmitter, the NAK-wait level of each receiver,
       RESET_CAUSE
     - ``u_mgmt.status_synchronizer``, and ``u_link_up_sync`` for the LEDs
     - levels, heartbeats held 53.3 ns
     - none
   * - ``domain_reset_requests``
     - ``mgmt_clk`` to ``core_clk``, ``sram_clk``, ``sram_cap_clk``,
       ``tx_clk``, ``rx_clk[i]``
     - RESET_CTRL bits 0 to 6
     - ``request_synchronizer`` of ``u_core_reset``, ``u_sram_reset``,
       ``u_sram_cap_reset``, ``u_tx_reset``, and
       ``link_io[i].u_retrain_sync``
     - level
     - none
   * - ``reset_controller_inputs``
     - ``reset_n``, the PLL lock outputs and ``mgmt_clk`` to ``ref_clk``
     - pin and lock levels, the BRIDGE_RESET request level
     - ``u_reset_controller.input_synchronizer`` and
       ``u_reset_controller.request_synchronizer``
     - levels, the request held until the reset it starts
     - none
   * - ``cause_clear_data``
     - ``mgmt_clk`` to ``ref_clk``
     - RW1C write of RESET_CAUSE, 5 bits
     - ``config_sender`` ``u_reset_controller.clear_sender`` to
       ``config_receiver`` ``u_reset_controller.clear_receiver``
     - one whole value
     - 2 x 40 - 1 = 79 ns
   * - ``cause_clear_toggles``
     - both ways for the row above
     - request and acknowledge toggles
     - ``request_synchronizer`` of ``clear_receiver``,
       ``acknowledge_synchronizer`` of ``clear_sender``
     - level
     - none
   * - ``bridge_reset``
     - ``reset_n``, the PLL lock outputs and the reset controller in
       ``ref_clk`` to all domains
     - whole-bridge reset
     - ``u_mgmt_reset``, ``link_io[i].u_rx_reset`` and the
       ``bridge_reset_synchronizer`` of each ``domain_reset_control``
     - reset released on its own clock
     - none
   * - ``link_start_reset``
     - ``mgmt_clk`` to ``rx_clk[i]``, ``tx_clk``, ``tx_clk_left``
     - start-up hold (``ddr_ready`` low)
     - ``link_io[i].u_rx_reset``, ``u_tx_reset`` and ``u_tx_left_reset``
     - reset released on its own clock
     - none
   * - ``receive_reset``
     - ``rx_clk[i]`` to ``tx_clk`` and ``core_clk``
     - whole-bridge reset of link i
     - ``tx_link_reset_sync`` and ``core_link_reset_sync`` of
       ``u_core.g_link[i].u_link``
     - reset released on its own clock
     - none
   * - ``mgmt_bus``
     - pins to ``mgmt_clk``
     - ``mgmt_ad``, ``mgmt_ale``, ``mgmt_rd_n``, ``mgmt_wr_n``
     - I/O-cell registers ``mgmt_data[k].u_capture``, ``u_mgmt_ale``,
       ``u_mgmt_rd_n``, ``u_mgmt_wr_n``, second stage in ``u_mgmt``
     - levels, address and data taken with the strobe sample of the same
       edge
     - 5 ns between pins
   * - ``sram_frames``
     - ``core_clk`` to ``sram_clk`` and back
     - committed frame count, 5 or 10 bits
     - ``frames_synchronizer`` of ``u_sram.u_command_fifo``,
       ``u_sram.u_write_fifo`` and ``u_sram.u_read_fifo``
     - Gray count, k or k+1
     - bit skew 8.33 ns
   * - ``sram_freed``
     - ``sram_clk`` to ``core_clk`` and back
     - freed word count, 5 or 10 bits
     - ``freed_synchronizer`` of the same FIFOs
     - Gray count, k or k+1
     - bit skew 8.33 ns
   * - ``sram_storage``
     - ``core_clk`` to ``sram_clk`` and back
     - 16 x 14 commands, 512 x 72 write words, 512 x 65 read words
     - distributed RAM and DP16KD in ``inferred_storage`` of the same FIFOs
     - words behind the crossed frame count
     - through ``sram_frames``
   * - ``sram_fifo_reset_flags``
     - ``sram_clk`` to ``core_clk``
     - in-reset flag of the SRAM domain (``sram_in_reset``)
     - ``read_flag_synchronizer`` of ``u_sram.u_command_fifo``, the other
       flags of the three FIFOs have no load and are removed
     - level
     - none
   * - ``sram_capture``
     - ``sram_dq`` pins to ``sram_cap_clk``
     - SRAM read data
     - I/O-cell registers ``sram_data[k].u_capture``
     - source-synchronous data
     - the *SRAM interface timing*
   * - ``sram_read_retime``
     - ``sram_cap_clk`` to ``sram_clk``
     - captured read word, 72 bits
     - ``u_sram.u_read_path.dq_fall``, on the falling edge of ``sram_clk``
     - the word of the capture edge 285 degrees earlier
     - 5.5 ns
   * - ``sram_write_retime``
     - ``sram_clk`` to ``sram_cap_clk``
     - write word and output enable
     - I/O-cell registers ``sram_data[k].u_drive`` and
       ``sram_data[k].u_tristate``
     - the word of the ``sram_clk`` edge 6.6 ns earlier
     - 6.2 ns
   * - ``sram_snapshot_storage``
     - ``sram_clk`` to ``mgmt_clk``
     - 4 SRAM counters of 32 bits
     - distributed snapshot RAM of ``u_sram_snapshot``, read into its
       ``snapshot_out``
     - counters of one ``sram_clk`` cycle
     - 59 ns
   * - ``sram_snapshot_toggles``
     - both ways for the row above
     - request and acknowledge toggles
     - ``u_sram_snapshot.request_synchronizer``, bit 1 of
       ``u_mgmt.acknowledge_synchronizer``
     - level
     - none
   * - ``sram_event``
     - ``sram_clk`` to ``mgmt_clk``
     - ECC corrected and uncorrectable toggles of ``u_sram_events``
     - bits 16 and 2 of ``u_mgmt.event_synchronizer``
     - level held 66.7 ns
     - none
   * - ``receive_lanes_0`` to ``_3``
     - data pins of link i to ``rx_eclk[i]``
     - four lanes
     - DELAYF and IDDRX2F in ``link_io[i]``
     - source-synchronous data
     - the trained DELAYF tap
   * - ``ddr_reset``
     - ``mgmt_clk`` to the DDR cells and dividers
     - ``ddr_reset`` of ``u_ddr_start``
     - RST of IDDRX2F, ODDRX2F and CLKDIVF
     - release while the edge clock is stopped
     - 319 ns
   * - ``edge_clock_stop``
     - ``mgmt_clk`` to the edge clocks
     - ``eclk_stop`` of ``u_ddr_start``
     - STOP of the eight ECLKSYNCB, which synchronize it
     - clock stopped or running
     - 320 ns between steps
   * - ``delay_load``
     - ``mgmt_clk`` to the DELAYF cells
     - LOADN, the inverted ``ddr_reset``
     - none, released once during start-up
     - taps loaded
     - none
   * - ``delay_step``
     - ``mgmt_clk`` to the DELAYF cells
     - MOVE and DIRECTION of the tap stepper
     - none, DIRECTION settles before MOVE
     - one tap per MOVE pulse
     - 19 ns

Synthesis merges flag synchronizers that sample the same register on the
same clock. The ``core_clk`` stages of the credit totals' handshake flag are
therefore found under the transmit crossing's ``read_flag_synchronizer``
(``fifo_reset_flags``), and the flag of a fabric link's receive queue 1 under
that of queue 0.

The rows of the header lanes and payload queues match the netlist only once
``bridge_core`` connects the lane and payload ports of the requester links, and
``malformed_count`` only once the link's core counters are read. Until then
``make cdc`` reports each of them as matching nothing.

Synthesis merges ``u_link_up_sync`` with the link-up bits of
``u_mgmt.status_synchronizer``, because both sample the same nets, so the
check finds the LED synchronizer under ``status``.

Bounds
======

A bound is a limit on a routed path that the synchronizer needs to behave as
listed. Where a bound is a path delay, 1 ns of it is kept for the
clock-to-output time of the source register (0.40 ns in nextpnr's report) and
the setup time of the destination register.

Gray counts
-----------

A Gray count can step once per source cycle. If all bits reach the first
stage within a skew S of the others, a destination edge can see a mix of the
old and the new value of one step, which is one of the two values. It cannot
mix two steps while S is shorter than the source period. The check takes the
shorter of the two periods, so that the count also lags by at most one
destination cycle. Each link Gray crossing has a 150 MHz clock on one side,
which gives S < 6.67 ns for all of them, including 90 MHz to 150 MHz (11.1 ns
and 6.67 ns). The SRAM controller's FIFOs cross between 90 and 120 MHz, which
gives S < 8.33 ns.

A header lane is written from a register at an ``rx_clk`` edge W, and its count
steps one ``rx_clk`` cycle later. The first synchronizer stage samples the new
count at an edge E at or after W + 6.67 ns, the second stage passes it on at
E + 11.1 ns, the lane decodes it at E + 22.2 ns and registers the entry read
from the LUT RAM at E + 33.3 ns. The data path from the write to that register
therefore has at least 6.67 + 33.3 - 1 = 39 ns. The listed bound of one ``core_clk`` period leaves the rest as margin. The
address of the read comes from a ``core_clk`` register and is not a crossing.

A payload queue's block RAM needs no bound of its own. The last payload word of
a WRITE is written at least one ``rx_clk`` cycle before the count of its header
lane steps, and the core reads the words only after the lane has registered the
header. Words are freed, and can be written again, only after the freed count
has crossed back.

The block RAM of a crossing FIFO needs no bound of its own. A word is written
no later than the source edge at which the frame count that covers it steps.
The reader sees the new count two destination edges later at the earliest,
registers it and only then addresses the word. A word is freed, and can be
written again, only after the freed count has crossed back.

The read crossing of a fabric link keeps its entries in distributed RAM, whose
read output follows the write without a clock. An entry is written one
``core_clk`` cycle before its count steps. The register behind the LUT RAM
read takes the entry no earlier than six ``tx_clk`` cycles after the count's
first stage has sampled the step (second stage, decoded count, waiting flag,
sender's ready register, pick and word index). The specification asks only
that the path from the RAM write to that register settles within one
``tx_clk`` period, 6.67 ns, so the margin covers it many times over. An
entry is freed only once its frame is committed for replay, and its slot is
written again only after the freed count has crossed back.

Handshake words
---------------

The source loads the word and toggles the request at the same edge. The first
destination stage samples the toggle at some edge E, the second stage passes it
on at E + T and the word is taken at E + 2T, where T is the destination period.
The word must therefore settle within 2T of the toggle's arrival. Taking the
request path as 0 ns gives a bound of 2T - 1 ns.

.. list-table::
   :header-rows: 1
   :widths: 30 20 20 30

   * - Crossing
     - Destination
     - T
     - Bound
   * - ``receive_state_data``, ``grant_data``
     - ``tx_clk``
     - 6.67 ns
     - 2 x 6.67 - 1 = 12.3 ns
   * - ``epoch_data``
     - ``mgmt_clk``
     - 20 ns
     - 2 x 20 - 1 = 39 ns
   * - ``timeout_data``
     - ``core_clk``
     - 11.1 ns
     - 2 x 11.1 - 1 = 21.2 ns

A counter bank writes the last counter into its snapshot RAM at the same
edge at which its acknowledge toggles. In ``mgmt_clk`` the acknowledge passes
two synchronizer stages, the snapshot state machine moves to its copy state
with the first index, and ``snapshot_out`` reads that index at the next edge.
That is at least three ``mgmt_clk`` edges after the first stage samples the
acknowledge, so the path from a RAM write into ``snapshot_out`` must be
shorter than 3 x 20 - 1 = 59 ns. The RAM is written again only after the next
request, which the port sends after it has read every index. The SRAM
counters (``u_sram_snapshot`` in ``sram_clk``) follow the same steps and have
the same bound.

SRAM clocks
-----------

``sram_cap_clk`` runs at the frequency of ``sram_clk`` and 285 degrees behind
it. The *SRAM interface timing* (section Paths between sram_clk and
sram_cap_clk) derives the allowance of each path between them from the phase.
nextpnr-ecp5 times them as if both clocks rose together, so each path also
needs a bound on its routed delay, the allowance less 0.4 ns of clock skew and
uncertainty.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Path
     - Allowance
     - Bound
     - Timed by nextpnr-ecp5 as
   * - capture register to ``dq_fall`` (``sram_read_retime``)
     - 5.903 ns
     - 5.5 ns
     - 4.167 ns, safe
   * - controller data and output enable to the data I/O registers
       (``sram_write_retime``)
     - 6.597 ns
     - 6.2 ns
     - 8.333 ns, so the bound must be checked

Elastic buffer
--------------

The writer stores one word per ``tx_clk`` cycle and steps its Gray pointer at
the same edge. Reading starts once the synchronized pointer shows two words.
If the first stage samples the pointer a time d after the write edge, with
d between 0 and T (T = 6.67 ns), reading starts two edges later and word k is
read at 4T + d after it was written. A first stage that resolves late adds one
more T. A word is therefore read between four and six write cycles after it
was written, and its slot is written again eight cycles after it was written.

* The path from the write port through the RAM into ``read_data`` must be
  shorter than 4T = 26.7 ns, so that the word is complete when it is read.
* The pointer path adds to d. The slot is rewritten 8T after the write and read
  at most 5T + d' later, where d' is the pointer path, so d' must be shorter
  than 2T - 0.4 ns = 12.9 ns. The 6.67 ns skew bound of ``elastic_pointer`` is
  the tighter one.

After the start both clocks keep their phase, so the distance between reads
and writes only moves by jitter.

Start-up sequence
-----------------

``ddr_start`` releases ``ddr_reset`` 16 ``mgmt_clk`` cycles before it releases
``eclk_stop``, and sets ``ddr_ready`` 16 cycles after that. The release of
``ddr_reset`` must reach each IDDRX2F, ODDRX2F and CLKDIVF while its edge
clock is still stopped, so the path must be shorter than
16 x 20 - 1 = 319 ns. The STOP input is synchronized inside each ECLKSYNCB, so
only the 320 ns between steps matters there.

DELAYF steps
------------

The tap stepper sets DIRECTION one ``mgmt_clk`` cycle before MOVE rises, and
MOVE falls one cycle later. Both paths must be shorter than 20 - 1 = 19 ns, so
that DIRECTION is stable at the DELAYF before MOVE rises, and MOVE stays high
for about 20 ns.

Levels and resets
-----------------

A single-bit level needs no delay bound, because each bit is used alone.
It must be held for longer than one destination period to be seen.

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - Level
     - Held for
     - Destination period
   * - ``core_event`` toggle
     - 8 x 11.1 = 88.9 ns
     - 20 ns
   * - ``sram_event`` toggles
     - 8 x 8.33 = 66.7 ns
     - 20 ns
   * - receive heartbeat in ``status``
     - 8 x 6.67 = 53.3 ns
     - 20 ns
   * - ``clock_heartbeat``
     - 2 x 6.67 = 13.3 ns
     - 6.67 ns
   * - handshake, epoch and snapshot toggles
     - until answered
     - any
   * - in-reset flags, link-up, lost clock, RESET_CTRL bits, ``pll_locked``
     - many cycles
     - any
   * - replay, credit-wait and NAK-wait levels in ``status``
     - as long as the state lasts, which can be a few cycles
     - 20 ns, a shorter state may not be seen

A reset synchronizer needs no bound either. Its assertion acts at once and its
release passes two flip-flops of the destination clock.

The management bus has no bound in the netlist, but its samples are one. The
address and write data are taken in the same cycle as the strobe sample that
enables them, and the *Fabric bridge interface* (section Management bus)
gives 5 ns of address and data setup and hold around the strobe edges. The paths from the
``mgmt_ad``, ``mgmt_ale`` and ``mgmt_wr_n`` pins to their I/O-cell registers
must therefore differ by less than 5 ns. I/O-cell registers keep this
difference near zero.

Resets
======

Each domain has a reset of its own. Only the whole-bridge reset is asserted
asynchronously, and all resets are released on the clock of their domain. The
management port holds a domain in reset through RESET_CTRL.

.. list-table::
   :header-rows: 1
   :widths: 13 19 22 24 22

   * - Reset
     - Source
     - Synchronizer and domains
     - What it does alone
     - What stays
   * - Whole bridge
     - ``reset_n`` low, any PLL out of lock, or BRIDGE_RESET. The reset
       controller ``u_reset_controller`` in ``ref_clk`` holds the reset 16
       cycles past its last cause and sets RESET_CAUSE as it ends
       (``bridge_reset = held || !reset_n || !(&pll_locked)``)
     - ``u_mgmt_reset`` in ``mgmt_clk``, ``bridge_reset_synchronizer`` of
       ``u_core_reset``, ``u_sram_reset``, ``u_sram_cap_reset``,
       ``u_tx_reset``, ``u_tx_left_reset``, ``link_io[i].u_rx_reset``.
       Each receive lane releases one cycle after ``link_io[i].u_rx_reset``
       from a copy of its own (``lane_reset``)
     - clears all domains and restarts the epoch at 0, then ``ddr_start``
       restarts the edge clocks and DDR cells
     - nothing
   * - Link start
     - ``ddr_ready`` low, 48 ``mgmt_clk`` cycles (960 ns) after the
       management domain leaves reset
     - the same synchronizers of ``rx_clk[i]``, ``tx_clk`` and
       ``tx_clk_left``
     - keeps the link domains in whole-bridge reset until the DDR cells run
     - the core and the management port, which are already running
   * - Core
     - RESET_CTRL bit 0
     - ``u_core_reset`` synchronizes the request, and twelve registers
       (``g_core_reset_copy``) assert the reset one cycle after it, one for
       the core's own logic (``core_reset``), one for the SRAM controller's
       core side and one for each link endpoint, requester link, port and
       tracker slice. Each endpoint delays its copy by a chain of two
       registers of its own (``core_hold_chain``)
     - clears the core units, drops the rest of each frame that the core
       had partly read from a receive crossing (on a requester link, of a
       WRITE payload whose header it had taken) and counts it in core-side
       +1, holds the transmit writers and the read crossings, advances the
       epoch when it ends. In its first cycle each fabric link's decided
       count is loaded from the write count of its read crossing, and the
       writer's snapshot and flag stay clear until it ends
     - link state, whole frames in the receive crossings (offered to the
       core in its first cycle after the reset), transmit crossings, read
       crossings with their entries and freed counts, the epoch register,
       counter snapshot, resend timeout
   * - SRAM
     - RESET_CTRL bit 1
     - ``u_sram_reset`` and ``u_sram_cap_reset``. The controller's
       sequencer and read path each take a copy of ``sram_reset`` that
       asserts with it and releases one cycle after it
     - resets the controller's sequencer and read path and the SRAM pin
       registers. The forwarded clocks stop, chip enable is deasserted and
       the data pins are not driven. The command FIFO refuses commands
       (``sram_in_reset``)
     - the command and write-data FIFOs with their contents, so a burst
       cut by the reset is performed again, the SRAM contents, the counters
   * - Transmit
     - RESET_CTRL bit 2
     - ``u_tx_reset``. Each endpoint keeps a registered copy
       (``lanes_reset_copy``), which holds its lanes in reset only until the
       domain first leaves reset after a whole-bridge reset
       (``lanes_started``), and a two-stage chain for its sender and lanes
       (``lanes_reset_chain``)
     - empties the column queue of every link's lanes, whose gear runs on
       and sends alignment columns for the whole reset, and each sender sees
       ``lanes_in_reset`` and rewinds to its oldest unacknowledged frame.
       The elastic buffers and the ``tx_clk_left`` domain take only the
       whole-bridge reset
     - link sequences, replay buffers, transmit crossings, credit totals
   * - Receive, one link
     - retrain or lost forwarded clock, from ``link_rx_control``, or
       RESET_CTRL bit 3 + i, which holds the retrain as a lost clock does
     - ``link_io[i].u_retrain_sync`` for the request. The retrain asserts
       in ``rx_clk[i]`` one cycle after the commit gate
     - resets lanes, deskew and framer of the link. A payload copy that it
       cuts is abandoned, and the payload queue falls back to its published
       pointer
     - expected sequence, crossing FIFOs, header lanes, payload queues,
       credit totals, counters
   * - Management
     - RESET_CTRL bit 7
     - a counter in ``u_mgmt``, 9 ``mgmt_clk`` cycles
     - resets the bus interface, interrupts and snapshot store of the port
     - control registers, request toggles, the I/O-cell registers and
       ``ddr_start``

Where the RTL differs from the *Fabric bridge specification* (section Resets):

* Nothing sends the SRAM controller commands yet, so its reset has nothing to
  cut.
* A core reset clears the retention counters and the resends dropped for a
  bad payload (0xE4 to 0xEF), as the *Fabric bridge interface* says, and no
  other counter.
* A link's transmit logic and the core side of its crossings take their
  whole-bridge reset from ``rx_clk[i]`` through ``tx_link_reset_sync`` and
  ``core_link_reset_sync``. They therefore leave reset only once the link's
  forwarded clock runs. The specification does not say this.
* The credit totals of a link cross from ``core_clk`` to ``tx_clk`` also
  while the core is in reset, because they restart at the pool sizes as the
  reset starts. Every other handshake source waits while its own domain is in
  reset.
* A value that the management port writes for a domain in reset leaves only
  once that domain's in-reset flag has crossed back, so the core takes a new
  resend timeout up to 12 ``core_clk`` cycles after its reset ends, not in the
  first cycle. A request that was already on its way when the reset began is
  answered in the first cycle.
* The counter snapshots and interrupt toggles have no in-reset flag. A
  snapshot taken while a domain is in reset copies the counters that the
  reset keeps.

Reset tests
-----------

``make tb-resets`` resets each domain alone while traffic runs, through the
RESET_CTRL or BRIDGE_RESET register where the testbench can reach it, and
offers an access on the port behind the domain as the reset ends. In every
top-level run, assertions on each domain's own clock check that no header
lane, payload queue, read crossing or SRAM command port takes a transfer in a
cycle of the core reset, that no handshake or register crossing starts or
answers a request in a cycle of the reset of its own side, that no lane entry
is published during a receive reset, that the management port drives no AD
pin during its reset and that the SRAM completes no command and enables no
part during its reset.

.. list-table::
   :header-rows: 1
   :widths: 14 26 28 32

   * - Reset
     - How the testbench applies it
     - Access as the reset ends
     - Outcome checked
   * - Whole bridge
     - BRIDGE_RESET in mid-traffic. The far ends restart their links with it
       and the model starts again with new traffic
     - a read of ID0 whose latch pulse is sampled in the first ``mgmt_clk``
       cycle after the reset
     - ID0, RESET_CAUSE 0x10, SCRATCH and EPOCH cleared, every link up again
       through SYNC, and the new traffic passes the model, to which any
       message from before the reset is unknown
   * - Core
     - the core reset request held for 50 cycles and then until a frame
       waits at a receive queue
     - the waiting frame, taken in the first ``core_clk`` cycle
     - requests of the old epoch dropped without credit, every pool back at
       its size, the counters kept
   * - SRAM
     - RESET_CTRL bit 1 for 2 us, and in a second case for 100 us, longer
       than the resend timeout, and then until the core offers a command, in
       a scenario with lost acknowledgments
     - the command, taken in the first ``core_clk`` cycle in which
       ``sram_in_reset`` is clear
     - every write kept, and every resend reads its payload back through the
       pins
   * - Management
     - RESET_CTRL bit 7
     - a read of SCRATCH whose latch pulse spans the end of the reset,
       sampled in the port's first cycle
     - SCRATCH, RESET_CTRL and EPOCH kept, the traffic undisturbed
   * - Transmit
     - the transmit reset nets held for 30 and then 5 cycles
     - frames waiting at a transmit crossing in the first ``tx_clk`` cycle
     - every link resends from its oldest unacknowledged frame, and the
       model sees each message once
   * - Receive of link i
     - RESET_CTRL bit 3 + i for 3 us, each link in turn. The far end starts
       no new frame during the reset
     - a frame that the far end starts in its first column after the
       reset, ahead of any waiting control word
     - the link retrains, its far end gets a NAK and resends, and the model
       sees each message once
   * - Receive, lost clock
     - the forwarded clocks of links 1 and 2 stopped for 1.5 us
     - frames that arrive as the clock returns
     - only those two links retrain, and the model sees each message once

A symbol that arrives in the first cycles after a receive reset is never
decoded, because the lanes must first lock to alignment columns. The frame it
belongs to is therefore lost, and the NAK that follows the alignment brings it
back.

Checking
========

``make cdc`` reads the netlist that ``make synth`` writes
(``build/flow/bridge_top.json``). It names each flip-flop's clock after the
PLL output, CLKDIVF, ECLKSYNCB or pin that drives it, traces the D, CE and LSR
inputs of each flip-flop and the inputs of each block RAM, distributed RAM,
DDR cell, divider, edge-clock buffer and DELAYF back through LUTs, carry cells
and multiplexers to the registers, RAMs, pins and PLL lock outputs behind
them, and records each path whose two ends are in different domains. A RAM
written in one domain and read in another is a crossing too. Each crossing
must match a row of ``tests/cases/cdc_crossings.csv`` by its domains and by
the name of its destination register, or of its source registers where
synthesis has renamed the destination. A Gray or level crossing must reach its
first stage with no logic in front, and the first stage may drive only the
second stage. The check fails on an unlisted crossing, on a row that matches
nothing, on an unknown cell type, on a clock it cannot trace and on a netlist
it cannot read.

``make cdc-routed`` compares the routed delays with the bounds in the table. It
reads a nextpnr-ecp5 report of the same netlist (``CDC_REPORT``, by default
``build/pnr/report-1.json``) in one of two ways.

* With ``--detailed-timing-report``, the report holds the routed delay of each
  net to each of its sinks. Each crossing without logic in front is then
  checked alone, by the largest net delay for a delay bound and by the spread
  over the bits of one instance for a skew bound.
* Without it, nextpnr-ecp5 reports only the slowest path of each pair of
  clocks. All bounded crossings of the pair are then held to that path, which
  passes only if the slowest path of the pair is within the tightest bound of
  its crossings. Crossings with logic in front, and those into DDR cells and
  DELAYF, which the packer renames after their pins, are always checked this
  way.

``make pnr`` does not yet pass ``--detailed-timing-report``, so its reports give
only the second way, which can fail on a pair whose slowest path is a crossing
without a bound, such as a reset synchronizer. Routed delays are therefore not
checked in the release flow yet. The check by clock pairs has been run once, on
a seed-1 report of the whole design, and all bounds held. The closest was
``receive_frames`` of link 0, whose pair had a slowest path of 3.81 ns against
6.67 ns. The check by net delays has been run only on the test design of
``make cdc-selftest``.

``make cdc-selftest`` synthesizes and routes ``tests/cases/cdc_bad_crossing.sv``,
which has a binary count taken straight into another clock, a synchronizer
with logic in front and a bound set below any routed delay, and passes only if
the check fails on each of them, by both routed-check methods. It then cuts the
netlist short, renames a cell type and ties a clock to a constant, and expects
the check to stop with an error on each.

Not checked
-----------

* The RAM paths of the elastic buffer and of the read crossings, and the
  management bus pins, have bounds in this document but not in the check, because nextpnr-ecp5 does not time a
  distributed RAM from its write clock to its read output, and it times pin
  inputs only as ``<async>``.
* The source-synchronous inputs (receive lanes and SRAM read data) and the
  clock transfer inside the DDR cells are outside this check.
* A handshake destination is accepted when all source registers behind it are
  the held word of the right handshake. The check does not prove that the
  destination register is enabled by the synchronized request.
* The check works on the synthesized netlist. nextpnr-ecp5 can still
  duplicate or move logic, which the routed check sees only through the report.
