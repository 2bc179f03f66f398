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

The counts are those of the 709c75e netlist. The RAM models spoil the words
that a write with an unknown enable or address may reach, and read unknown at
an unknown address. A flip-flop with an unknown
enable or reset keeps its value only where every outcome agrees.

## Stimulus

`tb/tb_top.sv` writes every change of the bridge's input and output pins to a
file when it is given `+record_pins`. The recorded case is `no_collide` with a
whole-bridge reset, seed 13, on the RTL (1,146 checks pass, 0 fail). The run
replays the inputs up to 122 us: reset_n and ref_clk, the forwarded clock and
lanes of the four receive links, the management strobes and the host's drive
of `mgmt_ad`, and the SRAM parts' drive of `sram_dq`. The netlist's outputs
are compared with the recorded RTL outputs in the same samples.

| Time (us) | Event in the recorded case | Phase of the run |
|---|---|---|
| 1.0 | reset_n released | start-up |
| 3.4 | `led_ready` high | traffic |
| 4.6 | every link up, management identification, scratch and epoch | traffic |
| 48.8 | tables cleared, requests start | traffic |
| 59.0 | first SRAM writes | traffic |
| 59.3 | BRIDGE_RESET written | traffic |
| 60.5 | `led_ready` low | reset after traffic |
| 62.1 | `led_ready` high, links restart | traffic after the reset |
| 106.9 | tables cleared again, requests start | traffic after the reset |
| 118.9 | first SRAM write after the reset | traffic after the reset |
| 122.0 | end of the replay | |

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

The earlier check declared its control vector 57 bits wide for 62 outputs, so
the four transmit clocks and `req0_tx_data_p[3]` were never sampled, and it
reported 137 pins.

## Result

| Netlist | DP16KD model | Replayed to (us) | First unknown pin after reset (ns) | SRAM write samples before and after the reset | Result |
|---|---|---|---|---|---|
| f8408ff | former | 110 | 59,404 (`sram_ce_n`, `sram_we_n`, `sram_bw_n`, `sram_addr`, `sram_dq`, requester lanes) | 0 and 0 | fails |
| 709c75e | former | 60.5 | none | 0 | stopped at 60.5 us |
| 709c75e | former | 122 | 120,207 (`sram_ce_n`, `sram_we_n`, `sram_bw_n`, `sram_addr`, `sram_dq`, every transmit lane) | 0 and 583 | fails |
| 709c75e | corrected | 122 | 120,168 (the same 115 pins) | 0 and 583 | fails |

The f8408ff netlist is the one of the earlier record (48,847 LUT4, 45,689
flip-flops). The 709c75e netlist is that of the current RTL, synthesized for
the release, and it has the mend described below. Compilation takes under
5 minutes and the replay about 1.8 us of simulated time a minute.

On the 709c75e netlist no pin is unknown from the start through traffic, the
whole-bridge reset and the link restart up to 120,168 ns, and the netlist
writes the SRAM after the reset (583 samples with `sram_ce_n` and `sram_we_n`
low). From then the SRAM address and strobes, `sram_dq` and the lanes of
all four transmit links were unknown in 530 to 1,833 of the 1,833 samples
left in the replay. That unknown was not traced. The former and the
corrected DP16KD model give the same pins within 40 ns, so it does not come
from the model change. The run also fails because the netlist sends no SRAM
write before the reset (Not checked).

```
four-state: 1 57056 0 -1 192466 322 166 8540 (traffic)
four-state: 2 1663 0 -1 4 0 0 0 (reset after traffic)
four-state: 3 59879 583 120168 228780 1765 566 0 (traffic after the reset)
four-state: sram_we_n unknown in 1765 of 59879 samples of phase 3
four-state: fab1_tx_data_p[0] unknown in 1794 of 59879 samples of phase 3
four-state: req0_tx_data_p[0] unknown in 1054 of 59879 samples of phase 3
four-state: sram_dq[0] driven unknown in 1833 of 59879 samples of phase 3
four-state: FAILED, no SRAM write before or after the reset (0 and 583 ns)
four-state: FAILED, 115 pins unknown after reset
```

## Trace

The first run's unknown pins were traced back with two dumps of every net of
the f8408ff netlist. One window ran from 57,647 ns to 60,000 ns and the other
from the start to 3,268 ns. A scratch script read the netlist (99,969 cells),
found the driver of each unknown net, listed the inputs that were unknown when
its output changed (before the clock edge for a flip-flop), and followed them
back in time. The chain from the SRAM strobes back to the first request that
the slice of port 0 took is:

| Time (ns) | Net that became unknown | Cell |
|---|---|---|
| 59,404 | `sram_we_n`, `sram_ce_n`, `sram_addr` | sequencer pin registers |
| 59,334 | `u_sram.u_command_fifo.frames_gray` | command FIFO frame count |
| 59,323 | `u_sram.command_valid` | arbiter `held_valid` |
| 59,312 | `u_core.g_port[0].u_retention.command_whole` | retention command queue |
| 59,290 | `u_core.g_port[0].u_retention.in_word` | retention input stream |
| 59,212 | `u_core.g_port[0].u_transmit.busy`, `issue` | port transmit |
| 59,157 | `u_core.g_port[0].u_slice.u_forward_write.push` | slice forward queue |
| 59,090 | `commit_valid` of the slice's commit stage | slice |
| 59,035 | `u_core.g_port[0].u_slice.take_request` | slice, `req_valid && req_ready` |

At 59,034.563 ns the router's `req_valid` rose for the first request that
this slice took in the run, and `req_ready` was already unknown, so the take
was unknown. From there the unknown reached every register of the slice's
pipeline, and through port transmit, the retention unit and the arbiter the
SRAM pins. Port 1's slice took its first request at 59,112 ns in the same way.

`req_ready` was unknown because `request_held_back` and `take_pressure` were,
and these because of `stall_short`, which compares the stall queue's
`free_count` with the probes in flight. The second dump shows `free_count` of
both stall queues unknown from 2,413.559 ns, the first `core_clk` edge after
the core reset ended, at which it adds `stall_free_valid` from port transmit:

```
u_core.g_port[0].u_transmit.stage_free   unknown from 0, known from 2,413.559 ns
u_core.g_port[0].u_stall.free_count[0]   reset at 346.937 ns, unknown from 2,413.559 ns
u_core.g_port[1].u_stall.free_count[3]   reset at 346.937 ns, unknown from 2,424.670 ns
```

`stall_free_valid` is `stage_free && stage_released`. In f8408ff
`stage_free` of `rtl/core/port_transmit.sv` had no reset. It was loaded only
outside the reset, so synthesis gave its flip-flop an enable of not-reset and
no LSR, and it kept its power-up value through the core reset. The count
then added an unknown at the first edge after the reset and stayed unknown,
since it only counts from itself, until the whole-bridge reset at 60.5 us. On
the device the register powers up at 0, but it keeps a free raised before a
core reset in the same way, which hands a stall record back twice.

The register is reset since 709c75e (`stage_free` is cleared with
`stage_valid` in `rtl/core/port_transmit.sv`, added for the double free of a
payload slot), and in the 709c75e netlist its flip-flop has the core reset
on LSR. That netlist's dump from 57,500 ns shows both stall queue counts,
`stall_short` and `take_request` known, and `take_request` of the two slices
rose 40 times in the window. The RTL is not changed here.

## Before and after

| | f8408ff netlist | 709c75e netlist |
|---|---|---|
| `stage_free` of port transmit | no reset, held through the core reset | cleared with the core reset |
| Stall queue `free_count` | unknown from 2,413 ns | known |
| First unknown pin after reset | 59,404 ns | 120,168 ns |
| Pins unknown in traffic before the reset | 35 outputs and 72 `sram_dq` | none |
| Pins unknown in traffic after the reset | none to 110 us (run cut there) | 43 outputs and 72 `sram_dq` from 120,168 ns |
| SRAM write samples before and after the reset | 0 and 0 | 0 and 583 |

## Checks seen to fail

`make four-state-planted` takes the reset out of the three flip-flops of the
read pointer of requester link 0's elastic buffer in a copy of the netlist
(`scripts/unreset_register.py`) and replays the same record to 20 us. It
passes only if the run names that link's lanes. On the 709c75e netlist with
the corrected DP16KD model the run lists the lanes and every failed
condition:

```
four-state: 1 16598 0 3423 56467 0 0 8540 (traffic)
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

## Not checked

- The replay is open-loop. The netlist answers the recorded inputs, not the
  link partners. Before the whole-bridge reset it does not follow the
  recorded run (its lanes differ from the RTL's in 192,466 link samples on
  709c75e), and it sends no SRAM write before the reset, so this record does
  not exercise the SRAM pins through a write from an unknown start. After the
  reset both start from the same state and the outputs agree.
- The unknown pins from 120,168 ns were not traced. A dump from about
  118 us with `+dump_from_ns` and the same trace would find their register.
- Compilation takes under 5 minutes, and 122 us of replay take 60 to 70
  minutes.
- Only the whole-bridge reset is applied after traffic. The domain resets of
  `make tb-resets` (core, SRAM, management, transmit, receive) are not run
  from an unknown start.
- No SRAM read: the parts never drive `sram_dq` in this case.
- The trace used a scratch script on dumps of the f8408ff netlist, which is
  not part of the project. The f8408ff netlist was not run again with the
  corrected DP16KD model.
