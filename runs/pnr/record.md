# First place and route of bridge_top

The whole top level was placed and routed once on the real pins, with the RTL
of commit da8573e (the files under `rtl/`, `constraints/` and `flow/` are
identical to the ones the run used). The design then held the four link
endpoints, both tracker slices, the classifiers, port routers, port transmit
units, frontiers, response units, the management port and the top-level
clocks and I/O. The stall queue and the retention unit are not built, and the
SRAM controller is not wired in, so the SRAM pins carry only their I/O-cell
registers.

```
make pnr        # yosys synth_ecp5 -nowidelut, then nextpnr-ecp5 --85k --package CABGA756 --speed 8
                # --lpf constraints/bridge_top.lpf --placer static, seeds 1 to 4 side by side
```

Synthesis took about 5 minutes. The four seeds ran side by side, one core
each, and finished 24, 25, 31 and 41 minutes after synthesis (seeds 2, 4, 3
and 1). No allow-fail option was given, so nextpnr exits with an error on
every seed, after routing and after writing its report.

## Results

Achieved frequency after routing, in MHz:

| Clock | Target | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|---|
| `core_clk` | 90 | 79.4 (fail) | 79.1 (fail) | 90.5 | 91.3 |
| `tx_clk` | 150 | 119.5 (fail) | 121.7 (fail) | 117.4 (fail) | 124.7 (fail) |
| `tx_clk_left` | 150 | 219.3 | 218.2 | 194.9 | 209.2 |
| `rx_clk[0]` | 150 | 162.1 | 168.3 | 165.9 | 164.8 |
| `rx_clk[1]` | 150 | 169.2 | 169.5 | 167.9 | 155.5 |
| `rx_clk[2]` | 150 | 174.2 | 170.0 | 186.3 | 174.9 |
| `rx_clk[3]` | 150 | 184.4 | 172.6 | 173.4 | 175.1 |
| `sram_clk` | 120 | 127.7 | 147.9 | 148.1 | 133.7 |
| `sram_cap_clk` | 120 | 147.1 | 162.2 | 187.4 | 234.3 |
| `mgmt_clk` | 50 | 111.9 | 111.1 | 104.5 | 112.1 |

Utilization, the same on every seed:

| Cell | Used | Available |
|---|---|---|
| TRELLIS_COMB (LUT4 and carry) | 47,061 | 83,640 |
| TRELLIS_FF | 30,766 | 83,640 |
| TRELLIS_RAMW (distributed RAM) | 490 | 10,455 |
| DP16KD | 147 | 208 |
| EHXPLLL | 3 | 4 |
| CLKDIVF | 4 | 4 |
| ECLKSYNCB | 8 | 10 |
| TRELLIS_IO | 167 | 365 |

The placement of seed 1 is drawn in `placement-seed1.png`, shaded by the share
of used sites in each block of the die.

Hold was not checked: nextpnr-ecp5 reports no hold figures. The routed delays
of the clock crossings were not checked either.

## Critical paths

On seed 1 the placer estimated 63.2 MHz for `core_clk` and 84.0 MHz for
`tx_clk`, and routing reached 79.4 and 119.5 MHz.

```
Info: Critical path report for clock '$glbnet$core_clk' (posedge -> posedge):
Info:   clk-to-q  0.40  0.40 Source u_core.g_port[0].u_slice.held_pending_TRELLIS_FF_Q.Q
...                            Sink u_core.g_requester[1].u_classifier.g_port[0].decoder.message_dropped_TRELLIS_FF_Q.DI
Info: 2.56 ns logic, 10.04 ns routing

Info: Critical path report for clock '$glbnet$tx_clk' (posedge -> posedge):
Info:   clk-to-q  0.40  0.40 Source u_core.g_link[0].u_link.lanes_in_reset_TRELLIS_FF_Q.Q
...                            Sink u_core.g_link[0].u_link.sender.pick_next_..._TRELLIS_FF_Q.DI
Info: 1.67 ns logic, 6.69 ns routing
```

The `core_clk` path is a ready chain through three units: the slice's issue
logic decides `req_ready`, the port router passes it to its grant, and the
classifier's decoder uses the grant in the same cycle. Routing is four fifths
of it, because the slice and the classifier sit far apart. A registered buffer
between the port router and the slice (or between the classifier and the
router) cuts the chain.

The `tx_clk` path starts at the transmit-lane reset flag of requester link 0
and runs through the column push into the sender's scheduler. The flag fans
out across the endpoint, and 6.7 ns of the 8.4 ns are routing. A local copy of
the flag registered next to the lane FIFO, and a registered column push, would
shorten it. The same endpoint reached 192 MHz transmit out of context
(`runs/link/record.md`), so the loss is in placement far from the left I/O.

Neither fix was made in this run. `core_clk` is met on seeds 3 and 4 and missed
on seeds 1 and 2, and `tx_clk` is missed on all four.
