# Line coverage of the RTL

`make coverage` builds the top-level testbench with Verilator 5.046
`--coverage-line`, runs the cases of `tests/cases/tb_short.txt` and
`tests/cases/tb_coverage.txt`, and merges their points with
`scripts/coverage_summary.py`. Each line and branch point is expanded to the
source lines it stands for, and a line of a file in `rtl/` counts as covered
when any point for it was hit in any instance. Lines without a point
(declarations and continuous assignments) are not counted. The target fails
below 90 %, on a run that fails, on a run that writes no coverage file and on
a coverage line that does not parse.

On commit e353edc the runs covered 3,255 of 3,439 lines, 94.6 %. They are
the four cases of `make tb` and the short, stall and overflow cases of
`tests/cases/tb_coverage.txt`, which collide on lines and exercise the stall
queue. The files below 85 % are:

| File | Lines | Covered | % |
|---|---|---|---|
| `rtl/core/bridge_core.sv` | 23 | 14 | 60.9 |
| `rtl/core/request_decoder.sv` | 109 | 85 | 78.0 |
| `rtl/core/secded_correct.sv` | 8 | 0 | 0.0 |
| `rtl/core/secded_encode.sv` | 12 | 0 | 0.0 |
| `rtl/core/secded_syndrome.sv` | 12 | 0 | 0.0 |
| `rtl/core/tracker_walk.sv` | 101 | 80 | 79.2 |
| `rtl/link/link_base_pkg.sv` | 1 | 0 | 0.0 |
| `rtl/link/link_tx_writer.sv` | 45 | 27 | 60.0 |
| `rtl/mgmt/counter_snapshot.sv` | 23 | 18 | 78.3 |
| `rtl/mgmt/delay_stepper.sv` | 38 | 21 | 55.3 |
| `rtl/mgmt/event_toggle.sv` | 14 | 8 | 57.1 |
| all | 3439 | 3255 | 94.6 |

On commit a022286, with the four `make tb` cases alone, the runs covered
2,997 of 3,220 lines, 93.1 %.

The points of the SECDED modules and of the link package lie in constant
functions, which run only at elaboration, so they count as not covered. The
walk's correction paths need table errors, which only the slice's own
testbenches make. The core-reset cases of
`make tb-long` are not in the runs, because they fail, and a run that fails
writes no coverage file.

The check was seen to fail with a limit of 95 % on one run (89.5 %) and on a
coverage file whose first line does not parse.

## Run with retention, the SRAM controller and the link restart

`make coverage` on the tree of the retention and link-restart commits, with
two resend cases added to `tests/cases/tb_coverage.txt` (`resend none 41`
and `resend_race none 43`), covered 3,939 of 4,174 lines, 94.4 % (limit
90 %), in 6 minutes. The new units:

| File | Lines | Covered | % |
|---|---|---|---|
| `rtl/core/payload_retention.sv` | 223 | 216 | 96.9 |
| `rtl/core/sram_port_arbiter.sv` | 34 | 26 | 76.5 |
| `rtl/sram/sram_controller.sv` | 25 | 25 | 100.0 |
| `rtl/sram/sram_sequencer.sv` | 120 | 120 | 100.0 |
| `rtl/sram/sram_read_path.sv` | 36 | 36 | 100.0 |
| `rtl/sram/sram_response_reader.sv` | 63 | 60 | 95.2 |

The arbiter's skid register is reached only when the controller stalls a
command, which no top-level case makes happen.


## Run with the read path built

`make coverage` on commit b5701e3 covered 96.0 % of the RTL's lines (limit
90 %). Every new unit of the read path is covered in full or nearly so:

| File | Lines | Covered | % |
|---|---|---|---|
| `rtl/link/link_rx_header_lane.sv` | 36 | 36 | 100.0 |
| `rtl/link/link_rx_payload_queue.sv` | 46 | 46 | 100.0 |
| `rtl/link/link_read_crossing.sv` | 53 | 53 | 100.0 |
| `rtl/link/link_read_rate_grant.sv` | 30 | 30 | 100.0 |
| `rtl/link/link_tx_source_select.sv` | 9 | 9 | 100.0 |
| `rtl/core/payload_copier.sv` | 52 | 52 | 100.0 |
| `rtl/core/classifier.sv` | 56 | 56 | 100.0 |
| `rtl/core/request_decoder.sv` | 86 | 85 | 98.8 |
| `rtl/core/port_router.sv` | 47 | 47 | 100.0 |
| `rtl/core/tracker_slice.sv` | 966 | 941 | 97.4 |

The least covered files are the three SECDED units (none of their 32 lines
counted, the cause not looked into), the transmit monitor (2 of 6 lines), the
delay stepper (21 of 38), the core monitor (29 of 48) and the crossing writer
(42 of 60).

## Run after the mends of the defects found at the pins

`make coverage` on commit 0b23d4a (RTL of 709c75e) covered 96.2 % of the
RTL's lines (limit 90 %). The files that the mends changed:

| File | Lines | Covered | % |
|---|---|---|---|
| `rtl/core/tracker_slice.sv` | 1057 | 1031 | 97.5 |
| `rtl/core/port_transmit.sv` | 84 | 84 | 100.0 |
| `rtl/link/link_endpoint.sv` | 194 | 188 | 96.9 |
| `rtl/link/link_tx_sender.sv` | 458 | 458 | 100.0 |
| `rtl/link/link_tx_lanes.sv` | 50 | 50 | 100.0 |

The three SECDED units still count none of their lines, as on b5701e3, and
the cause was not looked into.

## Commit a754bcc

`make coverage` covers 96.2 % of the RTL's lines on a754bcc (limit 90 %). The
files that this round changed:

| File | Lines | Covered | % |
|---|---|---|---|
| `rtl/core/tracker_slice.sv` | 1060 | 1034 | 97.5 |
| `rtl/core/stall_queue.sv` | 140 | 136 | 97.1 |
| `rtl/core/payload_retention.sv` | 228 | 221 | 96.9 |
| `rtl/link/link_endpoint.sv` | 200 | 191 | 95.5 |
| `rtl/link/link_tx_sender.sv` | 464 | 464 | 100.0 |
| `rtl/link/link_tx_control_limit.sv` | 16 | 16 | 100.0 |
| `rtl/link/link_rx_lane.sv` | 134 | 131 | 97.8 |
| `rtl/sram/sram_sequencer.sv` | 144 | 144 | 100.0 |
| `rtl/top/bridge_top.sv` | 14 | 14 | 100.0 |

The three SECDED units still count none of their lines.

## Commit 0c9bfd5

`make coverage` covers 96.4 % of the RTL's lines on 0c9bfd5 (5,158 of 5,350,
limit 90 %). The files that the ACK and NAK check and the transmit cuts changed:

| File | Lines | Covered | % |
|---|---|---|---|
| `rtl/link/link_control_crossing.sv` | 20 | 20 | 100.0 |
| `rtl/link/link_endpoint.sv` | 150 | 150 | 100.0 |
| `rtl/link/link_tx_sender.sv` | 453 | 453 | 100.0 |
| `rtl/link/link_tx_control_limit.sv` | 37 | 37 | 100.0 |
| `rtl/link/link_tx_sorter.sv` | 120 | 120 | 100.0 |
