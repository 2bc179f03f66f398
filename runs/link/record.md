# Link endpoint out-of-context timing

The link endpoint is timed alone with `make ooc-link`. Each kind (KIND 0 requester link, KIND 1
fabric link) is synthesized with yosys (`read_slang -D SYNTHESIS`, `synth_ecp5 -nowidelut`) and
placed and routed with nextpnr-ecp5 0.11.1 (`--85k --package CABGA756 --speed 8 --out-of-context
--placer static`). The clocks in `rtl/link/link_ooc.sdc` are 200 MHz for `rx_clk` and `tx_clk`
and 120 MHz for `core_clk`, about a third above the 150 MHz link clocks and the 90 MHz core clock.
Tools were yosys 0.69, nextpnr-ecp5 0.11.1 and Verilator 5.046.

## Result

The target is met by the fabric link and missed by the requester link, so `make ooc-link` stops
with nextpnr's timing error on the requester link. With the default seed the fabric link reaches
214 MHz on `rx_clk`, 208 MHz on `tx_clk` and 196 MHz on `core_clk`, and the requester link 176,
192 and 178 MHz. Across four seeds the two link clocks land between 176 and 214 MHz, above the
150 MHz they run at in every case, and `core_clk` passes its 120 MHz with a wide margin.

| Kind | Seed | rx_clk (MHz) | tx_clk (MHz) | core_clk (MHz) |
|---|---|---|---|---|
| requester | 1 (default) | 176.3 | 191.9 | 177.7 |
| requester | 2 | 190.5 | 197.6 | 188.8 |
| requester | 3 | 195.9 | 207.1 | 192.3 |
| requester | 4 | 185.7 | 191.7 | 187.4 |
| fabric | 1 (default) | 213.8 | 207.9 | 195.7 |
| fabric | 2 | 205.9 | 178.5 | 189.1 |
| fabric | 3 | 206.0 | 188.5 | 196.9 |
| fabric | 4 | 195.1 | 184.7 | 192.0 |

| Kind | Logic LUT4 | Carry LUT4 | RAM LUT4 | Total LUT4 | DFF | DP16KD |
|---|---|---|---|---|---|---|
| requester | 4,005 | 1,116 | 294 | 5,415 | 3,999 | 9 |
| fabric | 3,774 | 1,040 | 240 | 5,054 | 3,739 | 10 |

Both kinds are larger than the 3,000 LUTs and 8 block RAMs per endpoint of the resource estimate.
The block RAM count rose from 7 to 9 and 10 when the link-clock RAMs moved to 18-bit tiles with
their output registers (see below). About 430 of the LUTs are the carry chains of the 27 status
counters of 16 bits.

## What limited the clock, and what was changed

The first run reached 123 MHz (rx) and 88 MHz (tx) on the requester link and 99 MHz and 77 MHz on
the fabric link. Each later run timed the critical path of every clock, traced its cells back to
the source lines through the `src` attributes of the netlist, and moved one register boundary.

| Step | Requester rx / tx / core | Fabric rx / tx / core |
|---|---|---|
| first RTL | 123 / 88 / 132 | 99 / 77 / 131 |
| table 8b/10b decoder, registered inputs of the transmit pick | 129 / 118 / 126 | 121 / 127 / 138 |
| comma search, deskew head and 8b/10b encoding pipelined | 150 / 106 / 126 | 138 / 119 / 133 |
| registered FIFO ready, queue room flags, column classification stage | 145 / 119 / 176 | 146 / 137 / 176 |
| Gray conversion as a tree, CRC-8 check in stages, trailer before the encoder | 152 / 137 / 178 | 171 / 151 / 170 |
| descriptors at the last column, buffer claim at column 2, CRC as XOR masks | 156 / 134 / 175 | 182 / 159 / 191 |
| registered NAK request and last-column flag | 174 / 176 / 156 | 183 / 169 / 172 |
| encoder complements by x and y, comma flag stored in the deskew FIFO | 184 / 183 / 184 | 186 / 183 / 187 |
| block RAM output registers | 179 / 187 / 176 | 180 / 190 / 195 |
| registered gear flags and occupancy counts | 188 / 194 / 174 | 192 / 193 / 195 |
| encoder in three steps | 188 / 202 / 191 | 193 / 178 / 197 |
| final, ACK and NAK requests crossed as counts (a functional fix) | 176 / 192 / 178 | 214 / 208 / 196 |

Some steps also fixed function: the descriptor and claim change removed buffer overruns that a
long frame followed by three short ones caused at full line rate. Figures move by up to 10% with
placement alone, so single rows are not strict improvements.

The 8b/10b decoder written as a search over the encoder tables mapped to 12 LUT levels. It now
uses explicit 5b/6b and 3b/4b tables and three pipeline steps, and the exhaustive codec testbench
checks it against the encoder. The CRC-16 written as a bit loop mapped to 7 or 8 levels. It now
uses XOR masks computed at elaboration, which yosys maps as balanced trees, and the data term of a
column is registered before the state step.

A block RAM read without the output register has a clock-to-output time of 4.26 ns at speed 8,
which held every link-clock RAM path near 185 MHz:

```
Info:   clk-to-q  4.26  4.26 Source receive_queues[1].crossing.inferred_storage.storage.memory.0.0.DOB15
Info:      setup  0.00  5.23 Source receive_queues[1].crossing.inferred_storage.storage.read_data_TRELLIS_FF_Q_32.M
```

yosys does not use the DP16KD output register, so the RAMs read in the link domains (frame
buffers, replay buffer, transmit crossing, fabric queues) instantiate DP16KD in its 18-bit mode
with `REGMODE_B="OUTREG"`, which gives 0.72 ns. The 36-bit mode was not used, because nextpnr's
lowering of PDPW16KD and yosys's own 36-bit mapping assign the data halves differently and no
board was available to settle which one matches the silicon. The receive queues are read at the
core clock and keep the inferred RAM, which is the fabric link's core clock path below.

The remaining paths are 7 to 9 LUTs of control logic with 1.3 to 1.7 ns of logic and 3.3 to
4.2 ns of routing. With the default seed they are:

```
requester rx_clk    deskew head -> deskew state             5.67 ns  1.65 ns logic, 4.02 ns routing
requester tx_clk    transmit reset flag -> lane FIFO count  5.21 ns  1.67 ns logic, 3.54 ns routing
requester core_clk  queue reader issue -> issue enable      5.63 ns  1.48 ns logic, 4.15 ns routing
fabric rx_clk       lane lock -> decoder stage              4.68 ns  1.29 ns logic, 3.38 ns routing
fabric tx_clk       encoder output -> lane FIFO LUT RAM     4.81 ns  1.48 ns logic, 3.33 ns routing
fabric core_clk     receive queue RAM -> read register      5.11 ns  4.26 ns RAM output, 0.85 ns routing
```

In earlier runs the commit stage's start of a copy and the transmit scheduler's act on its
registered choice were at the top instead. Each of these is a single-cycle loop whose decision feeds
its own state, so another register would halve the rate of that loop. The spread between seeds is
as large as the remaining gap.

## Reset flag copies and transmit changes

In the first full place and route the transmit-lane reset flag failed `tx_clk`, because the
four endpoints' identical synchronizers of `tx_reset` were merged into one register that gated
the column push on both sides of the die. Each endpoint now synchronizes `tx_reset` and
`core_reset` with chains of its own, marked `keep`, and the sender and the lanes keep registered
copies of the flag next to their uses. The column push is gated in the sender's own output
register. Two further paths were shortened in the same change: the disparity flips are registered
with the codes and taken from the parts of the code, and the scheduler's frame picks are also
registered one-hot. No cycle was added on the transmit path.

The runs below used the same flow as the result above, on seeds 1 to 4. Figures are post-route
`tx_clk` in MHz.

| Kind | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|
| requester, before | 191.9 | 197.6 | 207.1 | 191.7 |
| requester, after | 188.5 | 209.0 | 180.2 | 191.5 |
| fabric, before | 207.9 | 178.5 | 188.5 | 184.7 |
| fabric, after | 215.1 | 175.7 | 204.5 | 199.4 |

A single endpoint never had the merged flag, so the change stays within the spread between
seeds. Over the eight runs `rx_clk` lies between 182 and 216 MHz after the change (176 to 214
before) and `core_clk` between 185 and 205 MHz (178 to 197 before).

The reset flag is no longer on any worst path. On the requester link the worst transmit paths
are now a frame's commit into the read pointer of the transmit source and the lane FIFO's head
into the next pick. On the fabric link they are the pick into the fabric queues' offer and the
offer's own choice of queue. These are the single-cycle loops described above. The endpoint
uses 28 and 17 fewer LUT4s and 9 more registers (requester, fabric).

## Scheduler loops and the lane reset copy

In the full design `tx_clk` still failed at 150 MHz on every seed after the flag copies. The
worst paths ran inside the sender of a requester link, from the registered pick through the
issued column into the credit state, from the pick through the issued column back into the next
pick, and on one seed from the single `tx_reset` register at the top into the LSR of the lane
registers of link 0. Out of context the same cones were the worst ones: the sequence registers
through the commit decision into the registers it enables, and the pick into the fabric queues'
offer.

Each path was cut with a register where the link rules leave room for one:

| Cut | Register added | Change at the lanes |
|---|---|---|
| one-hot pick | the pick is held as nine one-hot flags, and the issued column is built from them with AND-OR terms | none |
| credit booking | the sent pool and total are registered, and the pool's changed flag, sent total and round-robin mask are updated a cycle after the pick | none, the cooldown of three cycles covers the lag |
| repeated credit | the credit request is not set again in the cycle a credit goes out | a pool is no longer reported twice in a row from a stale choice |
| round-robin choice | the pools above the last one reported are kept as a mask, and the choice is two lowest-set-bit searches | none |
| commit toward the source | `source_done` and `source_done_long` are registered in the sender, and the credit of the frame's pool is charged from them | none, the source's ready flag is up to date when the hold of three cycles ends |
| fabric offer | the fabric queues follow the offer while the sender is idle instead of taking it on `source_start`, which is removed | none |
| far-end check | the ACK and NAK range checks are registered together with their event, so a good event is a register | none |
| lane reset | each endpoint keeps a registered copy of `tx_reset`, which asserts with it and releases a cycle later | the lanes leave a transmit reset one cycle later, still a cycle before `lanes_in_reset` falls |

The fabric queues emptied a sent frame a cycle after `source_done`. That register is now in the
sender, so the queues use `source_done` directly and their counts change in the same cycle as
before. No cycle was added to the issue path, so a column can still be issued every cycle and
the lanes still take one every 2.5 cycles.

Post-route `tx_clk` in MHz with the flow of the result above on seeds 1 to 4 (before is the RTL
with the flag copies):

| Kind | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|
| requester, before | 188.5 | 209.0 | 180.2 | 191.5 |
| requester, after | 201.9 | 219.7 | 200.9 | 198.1 |
| fabric, before | 215.1 | 175.7 | 211.9 | 196.4 |
| fabric, after | 207.8 | 214.4 | 218.5 | 210.2 |

With nextpnr's default seed, as `make ooc-link` runs it, `tx_clk` rose from 191.0 to 225.2 MHz
on the requester link and from 202.6 to 211.9 MHz on the fabric link. The target still stops
with an error, because the requester link's `rx_clk` reaches 199.6 MHz on that seed.

After the change `rx_clk` lies between 190 and 203 MHz and `core_clk` between 174 and 197 MHz
over the eight runs, both within the spread of earlier runs, and neither domain was changed.
The endpoint uses 6 and 2 more LUT4s and 25 and 13 more registers (requester, fabric).

The worst transmit paths left are 1.3 to 1.5 ns of logic and 3.5 to 3.7 ns of routing, at
4.95 to 5.05 ns. They are the pick into the first pipeline stage (requester, seed 4), the far-end check into the
replay timer and `unacked` (seed 1), and a path inside the read side of the transmit crossing
(seed 3).

```
requester seed 4  sender.pick_credit_q -> sender stage 1   1.48 ns logic, 3.57 ns routing
requester seed 1  sender.far_nak_good  -> sender sequence  1.29 ns logic, 3.66 ns routing
```

`make link-test` passes. Its burst at full line rate committed 119 frames in 20 us against 121
before, a difference that moves with traffic timing alone (a trial variant with the commit left
unregistered committed 107), so the count does not measure the column rate. The rate follows
from the issue path, which is unchanged: a column every cycle while a frame is sent, and five
cycles from one frame's last column to the next frame's first.

The testbench's transmit reset runs pass. Its two core reset runs (`no_collide core 5` and
`core 7`) fail before and after the change with the same mismatches, a host credit one above
its limit after the core reset, so that fault lies outside the transmit path.

## Receive deskew and lane decode

In the third full place and route the requester links' receive clocks missed
150 MHz on three seeds. The names in the reports start at framer registers,
but those are only yosys's naming anchors. Read against the RTL, five of the
six paths run inside `link_rx_deskew.sv`, from the head registers through the
marker, pop and refill logic into the stored count (9 LUT levels), and one
from a lane's gear registers into its decode step (8 levels).

| Cut | Cycle cost |
|---|---|
| The deskew's stored count is the difference of its pointers, not a register of its own | none |
| The deskew's head registers load on refill alone, so flush is not in their enable | none |
| The deskew's column outputs are copied every cycle, which removes a 44-flip-flop enable | none |
| Each lane decodes in two register steps: disparity flags and a normalized code first, then the table fields | one `rx_clk` cycle (6.7 ns) on every lane |

All 1,024 ten-bit codes were checked against the earlier split and decode
with a throwaway script, with no mismatch. The deepest receive cone of the
full synthesis falls from 9 to 7 LUT levels. Out of context, on seeds 1 to 4
with the flow of `make ooc-link`:

| Kind | rx before (MHz) | rx after (MHz) |
|---|---|---|
| requester | 181.9, 182.4, 185.0, 191.8 | 185.2, 201.3, 184.1, 190.8 |
| fabric | 201.9, 216.1, 205.2, 192.1 | 216.8, 210.8, 203.1, 208.8 |

The fabric kind now meets 200 MHz on every seed, and the requester kind still
misses on three. Its remaining limits are the deskew's refill enable into the
read pointer, the commit's enable into its copy index and the lane's legality
step. The extra decode cycle adds 6.7 ns to the latency of every frame, which
the latency run of `runs/latency/record.md` predates.

## Not checked

No netlist simulation was run, so the DP16KD instances are checked only by the place and route
tool, not by a simulator. Hold times and the routed delays of the clock crossings were not checked
out of context.

## Receive cuts to 200 MHz

The receive side of the endpoint was cut further without adding a receive
cycle to a frame's path. The commit takes a frame from a registered ready
flag, handles a RESTART a cycle after its word, and captures the head's fields
whenever it is idle. The lane tables take the K28 flag and the disparity flags
of the 6b and 4b parts from tables built at elaboration, the framer's write
port is registered and its entry needs no adder, the CRC-16 check and the
control word's CRC-8 use registered terms, and the deskew keeps its nonempty
and all-heads flags in registers. `make ooc-link` on 7928780, default seed:

| Kind | `rx_clk` (MHz) | `tx_clk` (MHz) | `core_clk` (MHz) |
|---|---|---|---|
| requester | 207.0 | 178.6 (fail) | 147.4 |
| fabric | 229.3 | 172.3 (fail) | 162.3 |

Both receive clocks now meet 200 MHz alone. The transmit cuts that were made
beside them (a one-hot pick written from registered flags, the credit choice
from registered pool vectors, a registered room table in the rate grant, at
the cost of one `tx_clk` cycle in the read credit loop) reached 200 MHz on
the transmit clock of both kinds as well, but they were written against the
sender before its credit order changed for `reads_own_port`, conflicted with
it, and were not taken. The transmit clock therefore still misses by 11 to
14 %, on the sender's pick and credit choice.

`make link-test`, `make read-crossing-test`, `make fabric-commit-test` and
`make tb` pass with the receive cuts. Seeds other than the default were not
run on 7928780.

## Cost of the link mends out of context

The mends of 5132f85 add a queue of far-end ACKs in the receive domain, an
epoch check on the credit counts, a pool 7 window and a flush of the lanes'
column queue. `make ooc-link` was run on f8408ff and on 5132f85, and both
netlists were placed and routed again on seeds 2 and 3 with the same
options:

| Kind | Clock | f8408ff, seeds 1 / 2 / 3 (MHz) | 5132f85, seeds 1 / 2 / 3 (MHz) |
|---|---|---|---|
| requester | `rx_clk` | 207.0 / 201.3 / 210.4 | 202.4 / 207.8 / 214.6 |
| requester | `tx_clk` | 178.6 / 176.5 / 180.9 | 185.7 / 168.8 / 170.9 |
| requester | `core_clk` | 147.4 / 157.4 / 157.1 | 136.7 / 157.7 / 154.0 |
| fabric | `rx_clk` | 229.3 / 217.3 / 217.5 | 205.6 / 210.7 / 212.4 |
| fabric | `tx_clk` | 172.3 / 160.9 / 175.6 | 166.4 / 173.9 / 157.3 |
| fabric | `core_clk` | 162.3 / 156.7 / 153.6 | 160.3 / 175.2 / 168.5 |

Over the three seeds the transmit clocks lose about 2 % on average (178.7 to
175.1 MHz and 169.6 to 165.9 MHz), and the fabric kind's receive clock about
5 % (221.4 to 209.6 MHz), though it still meets 200 MHz on every seed. The
worst paths of 5132f85 are the ones that limited f8408ff: the sender's pick
behind the receive-state crossing on `tx_clk`, and the lane's legality step
and the commit on `rx_clk`. A first version of the ACK queue, with its
entries indexed by a computed count, put nine LUT levels on `rx_clk` and
reached only 143 MHz on both kinds, and counting the epoch mark in the same
cycle as the frame's pools put the requester kind at 177 MHz. The queue was
rebuilt with a stage, pointers and a registered sequence compare, and the
mark is compared a cycle earlier.

`make link-test`, `make partner-restart-test`, `make read-crossing-test`,
`make crossing-reset-test`, `make tb`, `make tb-resets` and
`make tb-partner-reset` pass on 5132f85. The whole design was not placed and
routed with the mends.

## Stale-ACK count and the second transmit cuts

The ACK queue merged a new ACK into its stage when it was full, and the transmitter then
counted the stage's earlier ACKs as stale, so a far end that held its ACKs and then sent one
for each frame stepped transmit +4 by 5 to 7. The weight now counts only ACKs known to be
stale whatever the transmit state: a repeat, or one that is not newer than the newest ACK.
A newer ACK in a full queue replaces the stage's ACK without adding weight. Phase 3e of
`make partner-restart-test` and the `acknowledge_run` cases of `make tb-long` (one a link)
send 22 to 24 in-range ACKs in consecutive control columns.

```
[171831261] FAIL: requester link 0 counts no stale ACK in transmit +4 for 23 ACKs in its range (+6)
(46cced6, the same on all four links)
```

The stale-ACK count's increment is now registered and the backlog is the difference of a
received and an emitted count, the control column limit is registered from the next count,
and the far-end restart flag is registered for the pick. `make ooc-link`, `tx_clk` in MHz:

| Kind | 46cced6, default / seeds 1 / 2 / 3 | e8401e0, default / seeds 1 / 2 / 3 |
|---|---|---|
| requester | 167.6 / 161.9 / 164.7 / 153.7 | 186.3 / 182.4 / 188.9 / 182.7 |
| fabric | 167.8 / 164.6 / 156.2 / 168.5 | 171.6 / 179.2 / 176.2 / 169.6 |

`rx_clk` on e8401e0 is 215.4 and 200.6 MHz on the default seed, and 195.5 to 216.2 MHz on
seeds 1 to 3. The sender's pick and issue logic is still the worst transmit path, six or
seven LUT levels with no single cause. `make link-test` (407,050 checks), `make
read-crossing-test`, `make fabric-commit-test` and `make tb` pass on e8401e0.

The second round registered the control column limit's outcomes, the turn and issue flags,
the frame hold and the pick's hold flag from their next values, loads the frame registers in
every idle cycle, and compares the sorter's queue counts with the slot limits before their
step. Each new register equals the logic it replaces in every cycle, and `make tb` prints the
same lines on 1fd9164 as on a754bcc. `tx_clk` in MHz, seeds 1 / 2 / 3:

| Kind | a754bcc | 1fd9164 |
|---|---|---|
| requester | 183.2 / 183.6 / 183.2 | 186.6 / 187.2 / 184.8 |
| fabric | 185.4 / 185.1 / 168.4 | 188.8 / 199.9 / 193.8 |

Registering the read crossing's waiting flag for the pick was tried and dropped, because the
loopback's READ_RESP burst fell from 56 to 29 frames in 6 us. `make link-test`, `make
read-crossing-test`, `make fabric-commit-test`, `make partner-restart-test` and `make tb` pass
on 1fd9164.

The second round was laid out on 42b894d with the stall queue and core hold
changes, and `core_clk` missed on every seed that routed (`runs/pnr/record.md`).
It was taken back and is kept in `flow/patches/transmit_stall_hold_cuts.patch`.

## Every far-end ACK and NAK checked against the unacknowledged range

The receive side's ACK queue judged an ACK only against the newest ACK. An ACK of a frame
never sent became the newest, so every in-range ACK behind it joined the queue's stage, was
counted as stale and lost its acknowledgment. ACKs made stale by a NAK looked newer and
replaced each other uncounted once the queue was full, and NAKs crossed as the latest one
only. The queue is gone. `link_control_crossing` carries every ACK and NAK to `tx_clk` in
arrival order through 16 entries of distributed RAM behind a Gray count, and the sender
takes one every two cycles and checks it against `next_seq` and `unacked`, which the check
itself moves. A NAK's offset is taken one lower, so one signed compare serves both kinds.

Phase 3e of `make partner-restart-test` now also sends an ACK of a frame not sent ahead of
a burst of in-range ACKs, and counts the words that the transmitter takes:

```
235110281 ps: 24 of 26 held frames acknowledged in a burst with 1 stale ACKs (an ACK of a frame not sent ahead of them), 1 counted, 25 taken
```

`make control-crossing-test` runs the crossing alone with `rx_clk` up to 1.2 % off
`tx_clk`, bursts of nine writes and a reader that is late now and then (375,695 checks, at
most 15 entries waiting, 634133f). A scratch run with the sender's own pattern, not committed,
saw at most 8. The crossing's own room check first compared the crossed count, which lags the
writes by three or four cycles, and a scratch run that paused the reader for 22 to 26 cycles
overran it by one or two entries unseen. It now compares the true count at every `rx_clk`
edge, and `make control-crossing-planted` stops the reader and must see it report 17 words.

`tx_clk` out of context, seeds 1 / 2 / 3, with the flow of `make ooc-link`:

| Kind | a754bcc | 6a9a0e5, the check alone | 0c9bfd5, with the transmit cuts |
|---|---|---|---|
| requester | 183.2 / 183.6 / 183.2 | 179.0 / 184.0 / 176.8 | 187.4 / 182.2 / 188.9 |
| fabric | 185.4 / 185.1 / 168.4 | 182.1 / 181.2 / 159.9 | 191.1 / 194.3 / 191.2 |

A first version of the check took a word only when no restart or answer was due, and that
term reached the crossing's read count in eight LUT levels (the worst path of requester
seed 2, 185.6 MHz). The take now waits only for the check before it, and a word taken in the
cycle of a restart leaves `unacked` as the restart set it. On 6a9a0e5 the worst paths are
the sender's pick, issue and credit choice, which the check does not touch, so the transmit
half of the second round (sorter limits, control column limit, turn, issue, frame hold and
pick hold flags from next values) was applied again in 0c9bfd5. The requester kind's seed 2
stays 1.4 MHz under a754bcc, on the credit choice (six LUT levels, 4.0 ns of routing).
`rx_clk` on 0c9bfd5 reaches 201.1 to 211.2 MHz on the six runs. `make link-test` passes on
0c9bfd5 (427,994 checks).
