# Four-state run of the synthesized netlist

`make four-state` runs the netlist of `make synth` in Icarus from an unknown
start, replays a recorded top-level case with traffic and a whole-bridge
reset into it, and samples every pin each nanosecond. A pin that is unknown
in any sample after the first reset has ended fails the run.

## What starts unknown

| Cells | Count in the netlist | Model |
|---|---|---|
| `TRELLIS_FF` | 45,689, of which 3 start known | `tb/unknown_start_cells.sv` |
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

The RAM models spoil the words that a write with an unknown enable or address
may reach, and read unknown at an unknown address. A flip-flop with an unknown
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

The run on the netlist of f8408ff (`make synth`, 48,847 LUT4, 45,689
flip-flops, 197 DP16KD) fails. It was stopped at 110 us (Not checked below).
Compilation took 14 minutes and the replay 1.2 to 2 us of simulated time a
minute.

| Phase | From (ns) | Samples | First unknown pin (ns) | Pins unknown, samples | Samples unlike the RTL run (links, SRAM, status) |
|---|---|---|---|---|---|
| start-up (not checked) | 0 | 3,402 | none | | 104, 42, 40 |
| traffic | 3,403 | 57,056 | 59,404 | `sram_ce_n`, `sram_we_n`, `sram_bw_n[7:0]` and `sram_addr[16:0]` 1,022 to 1,055, `sram_dq[71:0]` 1,040, `req0_tx_data_p[3:0]` 714, `req1_tx_data_p[3:0]` 580 | 165,534, 1,055, 8,540 |
| reset after traffic | 60,458 | 1,663 | 60,459 | `req0_tx_data_p[3:0]` and `req1_tx_data_p[3:0]` 1 | 4, 0, 0 |
| traffic after the reset | 62,122 | 47,879 | none | none | 0, 0, 0 |

```
four-state: 1006822 records replayed, 110000 ns
four-state: 1 57056 0 59404 165534 1055 166 8540 (traffic)
four-state: sram_we_n unknown in 1055 of 57056 samples of phase 1
four-state: req0_tx_data_p[0] unknown in 714 of 57056 samples of phase 1
four-state: FAILED, no SRAM write before or after the reset (0 and 0 ns)
```

No pin was unknown from the start through link training, the management
accesses, the clearing of the tables and the first 10 us of requests. The SRAM
address and strobes became unknown at 59,404 ns. Until then they matched the
RTL run, which had not written the SRAM yet, so the netlist never wrote it, and
they stayed unknown until the whole-bridge reset took hold at 60,458 ns. The requester links'
lanes carried unknown bits for 0.6 to 0.7 us in the same window. After the
reset every pin was known and equal to the RTL run's in every sample up to
110 us, through the link restart and the first 3 us of requests after the
tables were cleared again. The run lists every unknown pin and then stops on
the first failed condition that it tests, which is that it saw no known SRAM
write.

Before the reset the netlist's transmit lanes differed from the RTL run's in
165,534 link samples while known, and its status pins in 8,540 samples. That
was not traced. After the reset they agree in every sample.

### Trace

Every net of the netlist was dumped at 59,404 ns (`+dump`) and followed back
from the unknown pins through the cells whose output was unknown. The SRAM
address and strobe registers take unknown values from the sequencer
(`command_fetched`, `next_write`, `emit_write`), which takes them from the
command FIFO and from the core's SRAM port arbiter. Every state register of
the arbiter (`held_valid`, `skid_valid`, `in_burst`, `beat`, `owner`,
`last_served`) was unknown, and so were the command queues of both retention
units (`command_count`, `command_head`, `command_tail`, `command_whole`) and
their input streams (`in_accept`, `in_word`, `in_open`). Before them the port
transmit units (`busy`, `stage_valid`, `output_valid`, `word_index`), the
slices' forward outputs and request inputs (`req_valid`) and port 0's router
(`queued`, `tokens`, `token_timer`, `last_grant`, `output_spare_valid`) were
unknown, while every reset was low and every clock ran. The request fields
that the routers take from the classifier were known.

The unknown travels against the flow through the ready signals as well as with
it: port 1's router had a known queue and known tokens but an unknown
`req_valid`, which it loads only when its slice's ready allows. Its origin
therefore lies somewhere in the loop from the slices through the port transmit
units, the retention units and the arbiter to the SRAM controller and its
FIFOs, and the snapshot of one moment cannot tell which register went unknown
first. The first SRAM write bursts of the case came at 59.0 us, 0.4 us before
the unknown reached the pins, which points at the SRAM side. The register was
not found, so no RTL was changed and no register is shown to be harmless.

### Before and after

| | Before (f8408ff) | Now |
|---|---|---|
| Flip-flops and distributed RAMs at the start | set or reset value | unknown, except the power-up register |
| Block RAMs at the start | 0 | unknown |
| Traffic | none, lanes held at 0101 | the recorded case, to 110 us in this run |
| Reset after traffic | none | whole-bridge reset at 59.3 us |
| Pins sampled | 57 of 62 outputs and 80 bidirectional pins | all 62 and 80 |
| Samples after reset | 18,000 (12 us to 30 us) | 106,598 (3.4 us to 110 us) |
| Result | passes | fails, SRAM address and strobes unknown from 59,404 ns |

## Checks seen to fail

`make four-state-planted` takes the reset out of the three flip-flops of the
read pointer of requester link 0's elastic buffer in a copy of the netlist
(`scripts/unreset_register.py`) and replays the same record to 20 us. It
passes only if the run names that link's lanes:

```
four-state: 1 16598 0 3430 47789 0 0 8540 (traffic)
four-state: req0_tx_data_p[0] unknown in 16571 of 16598 samples of phase 1
four-state: req0_tx_data_p[1] unknown in 16571 of 16598 samples of phase 1
four-state: req0_tx_data_p[2] unknown in 16571 of 16598 samples of phase 1
four-state: req0_tx_data_p[3] unknown in 16571 of 16598 samples of phase 1
four-state-planted: the missing reset was caught
```

## Not checked

- The replay is open-loop. The netlist answers the recorded inputs, not the
  link partners, so a netlist that left the recorded run would see frames that
  no longer fit. The comparison with the recorded outputs shows how closely it
  followed.
- Only the whole-bridge reset is applied after traffic. The domain resets of
  `make tb-resets` (core, SRAM, management, transmit, receive) are not run
  from an unknown start.
- No SRAM read: the parts never drive `sram_dq` in this case.
- The run recorded here was stopped at 110 us by cutting its pin record, to
  report in time. `make four-state` replays to 122 us, and that run was not
  taken to its end, so the SRAM writes after the reset (from 118.9 us) were not
  reached. The recorded case runs to 194 us.
- Compilation takes 14 minutes, and 122 us of replay take about 80 minutes.
