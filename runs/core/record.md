# Core datapath units, out-of-context timing

Each core unit around the tracker slices is synthesized alone with yosys 0.69 (`read_slang`, `synth_ecp5 -nowidelut`)
and placed and routed alone with nextpnr-ecp5 0.11.1 (`--85k --package CABGA756 --speed 8 --out-of-context
--placer static --freq 120`). The target is 120 MHz, a third above the 90 MHz core clock. You can repeat the run
with `make ooc-core`, which fails when a unit misses the target.

## Result

| Unit | LUTs | FFs | Distributed RAM | EBR | Fmax (MHz) |
|---|---|---|---|---|---|
| classifier | 1013 | 995 | 0 | 2 | 188.1 |
| port_router | 554 | 458 | 0 | 0 | 231.3 |
| port_transmit | 400 | 321 | 8 | 0 | 291.6 |
| ack_decoder | 88 | 93 | 0 | 0 | 354.9 |
| frontier | 1142 | 536 | 30 | 2 | 145.8 |
| response_split | 510 | 144 | 36 | 0 | 179.2 |
| response_router | 210 | 138 | 0 | 0 | 156.8 |
| credit_totals | 98 | 72 | 0 | 0 | 492.1 |

LUTs are the TRELLIS_COMB cells that nextpnr reports, so carry-chain halves and the logic slots of distributed RAM
are counted with the LUT4s. Distributed RAM is the number of TRELLIS_RAMW cells. The 32-bit event counters take a
large share of every small unit. Each instance of the bridge core has two of every unit, which comes to about
8,000 LUTs and 8 EBR for these units.

## Runs that failed and their fixes

The first run missed the target in the frontier and passed the classifier by only 4%.

| Unit | Step | Fmax (MHz) |
|---|---|---|
| frontier | first run, worst path from the window check into a 32-bit counter | 98.9 |
| frontier | counters fed from registered event flags, worst path now the run search of the bitmap word | 100.4 |
| frontier | run search split into byte groups | 125.7 |
| frontier | done-pair window check moved from the idle cycle to the latch cycle | 144.9 |
| classifier | first run, worst path through the serial free-slot priority encoder | 125.1 |
| classifier | lowest free slot found in byte groups and registered a cycle ahead | 182.1 |

The first frontier report ended in a chain of single LUTs and a carry chain:

```
Info: Max frequency for clock 'clk': 98.88 MHz (FAIL at 120.00 MHz)
```

The result table comes from the last run, which also includes the changes made after the combined runs below.

## Paths between units

Out of context, nextpnr times no path to or from a port, so the combinational paths between units are not in the
table. To check them, all core units of both links and both ports were placed and routed together at 120 MHz,
with the ports of the tracker slices and the link endpoints left open. That run is not kept in the repository.

| Combined run | Worst path | Fmax (MHz) |
|---|---|---|
| first | classifier window query through the frontier values back into the classifier | 112.7 |
| query registered in the classifier | frontier fence check into the message register | 120.6 |
| fence answer registered in the frontier | frontier run search into the frontier registers | 136.3 |
| EPOCH word read from the epoch input as it leaves (last run) | frontier run search into the frontier registers | 132.8 |

The window query from the classifier is therefore registered at the classifier side, and the answer to a pending
fence takes one more cycle. The combined figures are indicative only, because the tracker slices and link
endpoints, which drive and take these streams in the full design, were not present.

Because the combined run left out the tracker slices, it missed the chain that failed in the first full place and
route, from the slice's `req_ready` through the port router's grant into the request decoder. The port router now
has an arbitration stage and an output stage, each a skid buffer with a registered ready, and the decoder and the
fence queue refill their registers only when they are empty. The router grew from 188 LUTs and 171 FFs to 554 and
458, and its output stage adds one cycle between a classifier and its slice. A wrapper of both classifiers, both
routers and both slices went from 106.0, 99.0 and 96.5 MHz (seeds 1 to 3) to 126.8, 111.1 and 118.7 MHz, and its
worst path moved from that chain into the request decoder and into the slice's use of the request line.

## Not checked

Hold time, the routed design of the whole bridge and any seed other than the default were not run for these units.
