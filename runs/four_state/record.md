# Four-state run of the synthesized netlist

`make four-state` runs the netlist of `make synth` in Icarus from an unknown
start, replays a recorded top-level case with traffic and a whole-bridge
reset into it, and samples every pin each nanosecond. A pin that is unknown
in any sample after the first reset has ended fails the run.

## What starts unknown

| Cells | Count in the netlist | Model |
|---|---|---|
| `TRELLIS_FF` | 46,132, of which 3 start known | `tb/unknown_start_cells.sv` |
| `TRELLIS_DPR16X4` | 1,211 | `tb/unknown_start_cells.sv` |
| `DP16KD`, array and output registers | 197 | `tb/dp16kd.sv` with `START_BIT` = x |
| `ODDRX2F`, `ODDRX1F`, `IDDRX2F`, `CLKDIVF`, `ECLKSYNCB` registers | 20, 2, 16, 4, 8 | `tb/primitives` with `START_BIT` = x |

The three flip-flops that start known are those of the reset controller's
power-up register (`power_up`, declared `4'hF` in the RTL) that keep its name.
The device loads the register at configuration and every domain reset starts
from it, so the run starts it at its configuration value. Its last bit, which
synthesis names after the `ref_reset` net that it drives, starts unknown and
takes the value of the bit before it at the first `ref_clk` edge, so
`ref_reset` is unknown for the first 20 ns and then high until the fourth
edge, as on the device.

The first run on this netlist started the power-up register unknown as well.
`ref_reset` never rose, the reset controller's hold counter and `reset_cause`
stayed unknown, and `mgmt_ad[4:0]` was driven unknown at 9,543 ns during a
management read. The model was changed for it, not the RTL.

The counts are those of the eb8617b netlist, the same as 709c75e's. The RAM models spoil the words
that a write with an unknown enable or address may reach, and read unknown at
an unknown address. A flip-flop with an unknown
enable or reset keeps its value only where every outcome agrees.

## Stimulus

`tb/tb_top.sv` writes every change of the bridge's input and output pins to a
file when it is given `+record_pins`. The recorded case is `no_collide` with a
whole-bridge reset, seed 13, with the reset after 150 messages from the bridge
(`+reset_after_messages=150`), on the RTL (1,246 checks pass, 0 fail). The
run replays the inputs up to 140 us: reset_n and ref_clk, the forwarded clock
and lanes of the four receive links, the management strobes and the host's
drive of `mgmt_ad`, and the SRAM parts' drive of `sram_dq`. The netlist's
outputs are compared with the recorded RTL outputs in the same samples, and
the first sample of each phase in which the lanes, the SRAM pins, the SRAM
data or the status pins differ is printed.

| Time (us) | Event in the recorded case | Phase of the run |
|---|---|---|
| 1.0 | reset_n released | start-up |
| 3.4 | `led_ready` high | traffic |
| 5.3 | every link up, management identification, scratch and epoch | traffic |
| 48.8 | tables cleared, requests start | traffic |
| 60.1 | first SRAM writes | traffic |
| 67.8 | BRIDGE_RESET written | traffic |
| 69.0 | `led_ready` low | reset after traffic |
| 70.7 | `led_ready` high, links restart | traffic after the reset |
| 115.5 | tables cleared again, requests start | traffic after the reset |
| 127.5 | first SRAM write after the reset | traffic after the reset |
| 140.0 | end of the replay | |

## Pins

The requirements ask for no unknown control output. From the interface
document, every output pin is a control output: the forwarded clocks and the
transmit lanes, which carry the links' control words and framing as well as
frames, so that one unknown bit breaks the far end's decoder; the SRAM clocks,
address and strobes; the interrupt and the LEDs. The 62 output pins must be 0
or 1 in every sample.

The 80 bidirectional pins (`sram_dq`, `mgmt_ad`) must never be unknown, which
catches an unknown driven value and an unknown output enable. They may float
(high impedance), because the interface document has the bridge drive
`mgmt_ad` only during a read and `sram_dq` only during a write burst. In this
case the SRAM parts never drive `sram_dq`, because no write is resent, so the
read-data capture path is not exercised.

## Replay in step with the record

The PLL model raised LOCK on the rising reference edge on which the reset
controller's synchronizer samples it. Verilator took it in that cycle and
Icarus one cycle later, so the netlist's start-up ran 40 ns behind the
recorded run. The open-loop replay then drifted from the record (192,466
differing lane samples before the reset on 709c75e), the links did not follow
the partners' recorded answers, and the netlist sent no SRAM write before the
reset. The model now raises LOCK on a falling reference edge. With it, the
709c75e netlist gives the recorded lanes, SRAM pins and status pins in every
sample of the start-up and of the first traffic, up to its first unknown pin.

The earlier record had its reset 0.3 us after the first SRAM write, so the
SRAM was written only after the reset. The reset now waits for 150 messages
from the bridge, and the SRAM is written for 8.9 us before it.

## Trace

A dump of every net of the 709c75e netlist from 117.5 us to 120.27 us, with
the earlier record, was traced back from `sram_we_n` (unknown from
120,236 ns) and from `held_pending` of port 1's slice with a scratch script.
The script reads the netlist, finds the driver of each unknown net and follows
its unknown inputs back in time. The chain from the slice's pending flag back
to its source is:

| Time (ns) | Net that became unknown | Cell |
|---|---|---|
| 119,911 | `u_core.g_port[1].u_slice.held_pending` | slice, pending flag |
| 119,900 | `side_pick_writer` | slice, side queue pick |
| 119,878 | `side_conflict[0]` | slice, compare with the walks |
| 119,867 | `walk_operation[281]` | slice, walk register |
| 119,855 | `issue_operation[136]` from `held_bucket` | slice, operation at I1 |
| 119,844 | `u_overflow.search_line[29]` (`req_line`) | router output register |
| 119,833 | `u_core.g_port[1].u_router.picked[35]`, `head[35]` | router head |
| before 117,500 | `u_core.g_port[1].u_router.second[35]` | router second slot, never written |

When a link's queue in the router held one request and it left, the head took
the second slot's contents, which had never been written since power-up. The
router loaded its output fields whenever its output was free, whether it
picked a request or not, so a pick from the empty head put those bits into
`req_line` and its neighbours with `req_valid` low. The slice captures the
request port in every cycle and uses the held fields only while its pending
flag is set, but its compares of the side queue against the walks and the
refusal flags of every source are formed from them in any case. The unknown
reached the pending flag, the walk state, the read crossing and the
retention unit, and from there the SRAM pins and the transmit lanes. The same
route showed at port 0 from 117,844 ns, where an empty head carried unknown
line bits into a read request word of fabric link 0.

The first trace, on the f8408ff netlist, had found port transmit's
`stage_free` without a reset: it kept its power-up value through the core
reset, the stall queues' free counts added it and stayed unknown, and the
slices' first takes went unknown at 59,035 ns. It is cleared in core reset
since 709c75e.

On the device the second slot powers up at 0 and later holds a request that
has left, so the bits are defined. The run cannot show that their value never
changes a decision, and the compares that they reach feed the pending flags.

## Mend

`rtl/core/port_router.sv` now loads its output fields only when it passes a
request (a pick or the spare), and clears them in core reset. The slice's
fields therefore hold the last request, or zero, and the empty head is never
read into them. The recorded pins of the case are the same byte for byte
before and after the change, and the top-level and unit tests pass on it
(README).

## Result

| Netlist | Record | Replayed to (us) | First unknown pin after reset (ns) | SRAM write samples before and after the reset | Lanes differing from the record before the reset | Result |
|---|---|---|---|---|---|---|
| f8408ff | reset at 59.3 us, former PLL model | 110 | 59,404 | 0 and 0 | not counted | fails |
| 709c75e | reset at 59.3 us, former PLL model | 122 | 120,168 | 0 and 583 | 192,466 | fails |
| 709c75e | reset at 67.8 us | 131 | 63,855 (every transmit lane, SRAM strobes and address) | 1,667 and 1,167 | 19,358, all of them after the first unknown pin | fails |
| eb8617b | reset at 67.8 us | 65.5 (dump run) | none | 2,238 | 4, at the last sample | stopped at 65.5 us |
| eb8617b | reset at 67.8 us | 140 | none | 3,666 and 3,997 | 0 | passes |

The unknown of the 709c75e netlist at 63,855 ns with the new record was not
traced. It comes in the first traffic with SRAM writes from an unknown start,
where the router's empty heads are read as above, and it is gone on the
eb8617b netlist.

On the eb8617b netlist every one of the 142 pins is known in all 136,597
samples from the end of the first reset, and the lanes, SRAM pins, SRAM data
and status pins equal the recorded RTL's in every sample of every phase.

```
four-state: phase samples sram_write_ns first_unknown_ns link_mismatch sram_mismatch data_mismatch status_mismatch
four-state: 0 3402 0 -1 0 0 0 0 (start-up)
four-state: 1 65616 3666 -1 0 0 0 0 (traffic)
four-state: 2 1663 0 -1 0 0 0 0 (reset after traffic)
four-state: 3 69318 3997 -1 0 0 0 0 (traffic after the reset)
four-state: passed, 142 pins known in all 136597 samples after reset, 69318 of them in traffic after a reset
```

## Checks seen to fail

`make four-state-planted` takes the reset out of the three flip-flops of the
read pointer of requester link 0's elastic buffer in a copy of the netlist
(`scripts/unreset_register.py`) and replays the same record to 20 us. It
passes only if the run names that link's lanes. On the eb8617b netlist with
the new record the run lists the lanes and every failed condition, and
`make four-state-planted` passes:

```
four-state: 1 16598 0 3423 16578 0 0 0 (traffic)
four-state: req0_tx_data_p[0] unknown in 16578 of 16598 samples of phase 1
four-state: req0_tx_data_p[1] unknown in 16578 of 16598 samples of phase 1
four-state: req0_tx_data_p[2] unknown in 16578 of 16598 samples of phase 1
four-state: req0_tx_data_p[3] unknown in 16578 of 16598 samples of phase 1
four-state: FAILED, the run did not reach traffic after a reset that follows traffic (phase 1)
four-state: FAILED, no SRAM write before or after the reset (0 and 0 ns)
four-state: FAILED, 4 pins unknown after reset
```

`make four-state-models` (in CI) checks the DP16KD model alone. Before its
correction a write with an unknown enable or an unknown address left the word
unchanged, and the check failed:

```
dp16kd-model: FAILED, write with an unknown enable: word 16 reads 15555, expected 1555X
dp16kd-model: FAILED, write with an unknown address: word 17 reads 0f0f0, expected xxxxx
```

It passes on the corrected model. The f8408ff runs above used the former
model.

## Commit a754bcc

The run was repeated on the netlist of a754bcc, which has the slice's
middle-node rule, the registered decide pulse, the ACK queue mend, the
transmit cuts of the first round and the reset copies. It passes, and the
planted missing reset is still found.

```
four-state: 0 3402 0 -1 0 0 0 0 (start-up)
four-state: 1 65616 3582 -1 0 0 0 0 (traffic)
four-state: 2 1663 0 -1 0 0 0 0 (reset after traffic)
four-state: 3 69318 3998 -1 0 0 0 0 (traffic after the reset)
four-state: passed, 142 pins known in all 136597 samples after reset, 69318 of them in traffic after a reset
four-state-planted: the missing reset was caught
```

3,582 samples before the whole-bridge reset and 3,998 after it have SRAM
writes. Each phase matches the recorded RTL run in every sample.

## Not checked

- The replay is open-loop. The netlist answers the recorded inputs, not the
  link partners, so it is a check only while the netlist follows the record.
  The lane, SRAM and status comparisons above show where it does.
- The unknown of the 709c75e netlist with the new record (63,855 ns) was not
  traced. The trace above is of the earlier record's unknown at 120 us.
- Compilation takes 5 to 15 minutes, and 140 us of replay take 70 to 80
  minutes.
- Only the whole-bridge reset is applied after traffic. The domain resets of
  `make tb-resets` (core, SRAM, management, transmit, receive) are not run
  from an unknown start.
- No SRAM read: the parts never drive `sram_dq` in this case.
- The traces used a scratch script on dumps of the netlist, which is not part
  of the project.
