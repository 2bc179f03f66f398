# Tracker slice out-of-context timing

The tracker slice of commit da8573e was timed alone with `make ooc-tracker`:
yosys (`read_slang -D SYNTHESIS`, `synth_ecp5 -nowidelut`) and nextpnr-ecp5
0.11.1 (`--85k --package CABGA756 --speed 8 --out-of-context --placer static
--freq 120`) on seeds 1 to 3 side by side. The target is 120 MHz, a third
above the 90 MHz core clock.

| Seed | Fmax (MHz) | Target |
|---|---|---|
| 1 | 118.2 | 120 |
| 2 | 108.5 | 120 |
| 3 | 118.8 | 120 |

The target is missed by 1 to 10 % on every seed. In the full design the
slice's own paths closed at 90 MHz on seeds 3 and 4 (`runs/pnr/record.md`).

| Cell | Count |
|---|---|
| LUT4 | 8,121 |
| CCU2C | 291 |
| TRELLIS_COMB after packing | 9,479 |
| TRELLIS_FF | 5,663 |
| DP16KD | 50 |

The slice is larger than its estimate of 6,500 LUTs and 24 block RAMs. The
tables are 4,096 entries, 4,096 line nodes and 2,048 bucket heads, each word
with its SECDED check bits, in registered block RAM.

The worst path of seed 1 runs from the issue stage's pending flag into the
overflow-list compare:

```
Info:   clk-to-q  0.40  0.40 Source held_pending_TRELLIS_FF_Q.Q
...                            Sink u_overflow.line_found_TRELLIS_FF_Q_8.DI
Info: 1.65 ns logic, 6.80 ns routing
```

Routing is four fifths of the path, because the 16 overflow lines are
compared in registers against the issued line in the issue cycle. Registering
the issued line once more before the compare, which the overflow result can
take because it is needed only at the end of the walk, would cut it. This was
not done before the first place and route.

The development test of the same version (`make tracker-dev-test`, 23,829
checks) measured an 18-cycle probe at a chain of eight and 2 cycles a lookup
on short chains.
