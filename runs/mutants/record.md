# Planted faults

The first table (rows 1 to 4 of `tests/cases/mutants.csv`) was drawn and
committed before any run, then run with `python3 scripts/mutants.py run`.

| Row | Fault | First run | After |
|---|---|---|---|
| 1 | forwarded-clock data pin of fabric link 1 moved to the next site | caught by `make pins` | caught |
| 2 | end-of-discard condition of the classifier's fence queue inverted | missed, `make core-dev-test` passed | caught |
| 3 | port transmit stall counter counts `valid || !ready` | missed, `make core-dev-test` passed | caught |
| 4 | reset branch of the credit totals inverted | caught by `make core-dev-test` | caught |

Row 2 survived because no test sent an overlong frame on the fence queue. The
classifier test now sends one and checks that only the well-formed fence
behind it is forwarded and that one frame is dropped. Row 3 survived because
the port transmit test only checked that the stall counter was above zero. It
now counts the held-off cycles itself and compares them exactly.

Each RTL row takes about two minutes, most of it the Verilator builds of the
seven core testbenches.
