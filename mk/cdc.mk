# Clock-crossing check

CDC_BUILD   := $(BUILD)/cdc
CDC_NETLIST := $(BUILD)/flow/bridge_top.json
CDC_TABLE   := tests/cases/cdc_crossings.csv
CDC_REPORT  ?= $(BUILD)/pnr/report-$(BITSTREAM_SEED).json
CDC_DEVICE  := --85k --package CABGA756 --speed 8

.PHONY: cdc cdc-routed cdc-selftest

# Check every crossing of the synthesized netlist against the table
cdc: $(CDC_NETLIST)
	mkdir -p $(CDC_BUILD)
	python3 scripts/cdc_check.py $(CDC_NETLIST) --table $(CDC_TABLE) --crossings $(CDC_BUILD)/crossings.json

# Compare the routed delays with the bounds. The report must come from nextpnr-ecp5 run with
# --detailed-timing-report on the same netlist.
cdc-routed: $(CDC_NETLIST)
	mkdir -p $(CDC_BUILD)
	python3 scripts/cdc_check.py $(CDC_NETLIST) --table $(CDC_TABLE) --crossings $(CDC_BUILD)/crossings.json \
	  --routed $(CDC_REPORT)

# Expect the check to fail on the test design and on broken netlists
CDC_TEST       := $(CDC_BUILD)/selftest
CDC_TEST_TABLE := tests/cases/cdc_bad_crossing.csv

cdc-selftest:
	mkdir -p $(CDC_TEST)
	@echo "cdc-selftest: synthesize and route the test design"
	yosys -q -l $(CDC_TEST)/yosys.log -p "read_verilog -lib +/lattice/cells_sim_ecp5.v; \
	  read_slang rtl/common/sync_bits.sv rtl/common/reset_sync.sv tests/cases/cdc_bad_crossing.sv \
	  --top cdc_bad_crossing; synth_ecp5 -top cdc_bad_crossing -json $(CDC_TEST)/design.json"
	nextpnr-ecp5 $(CDC_DEVICE) --json $(CDC_TEST)/design.json --lpf tests/cases/cdc_bad_crossing.lpf \
	  --placer static --seed 1 --report $(CDC_TEST)/report.json --detailed-timing-report \
	  --log $(CDC_TEST)/nextpnr.log > /dev/null 2>&1

	@echo "cdc-selftest: the planted crossing, the logic in front and the routed bound must fail"
	python3 scripts/cdc_check.py $(CDC_TEST)/design.json --table $(CDC_TEST_TABLE) \
	  --crossings $(CDC_TEST)/crossings.json --routed $(CDC_TEST)/report.json > $(CDC_TEST)/check.log; \
	  test $$? -eq 1
	grep -q "clock_a -> clock_b: count_out DI, 4 inputs" $(CDC_TEST)/check.log
	grep -q "FAULT parity_synchronizer: 1 logic levels in front" $(CDC_TEST)/check.log
	grep -q "FAULT level_high: level_synchronizer.chain delay" $(CDC_TEST)/check.log
	grep -q "9 crossings found, 8 listed, 1 unlisted, 1 other faults" $(CDC_TEST)/check.log
	grep -E "level_low .* ok$$" $(CDC_TEST)/check.log

	@echo "cdc-selftest: the routed bound must also fail on a report without net timings"
	nextpnr-ecp5 $(CDC_DEVICE) --json $(CDC_TEST)/design.json --lpf tests/cases/cdc_bad_crossing.lpf \
	  --placer static --seed 1 --report $(CDC_TEST)/report_pairs.json \
	  --log $(CDC_TEST)/nextpnr_pairs.log > /dev/null 2>&1
	python3 scripts/cdc_check.py $(CDC_TEST)/design.json --table $(CDC_TEST_TABLE) \
	  --crossings $(CDC_TEST)/crossings.json --routed $(CDC_TEST)/report_pairs.json > $(CDC_TEST)/check_pairs.log; \
	  test $$? -eq 1
	grep "FAULT level_high: slowest clock_a -> clock_b path" $(CDC_TEST)/check_pairs.log

	@echo "cdc-selftest: a cut netlist, an unknown cell and a constant clock must stop the check"
	head -c 4000 $(CDC_TEST)/design.json > $(CDC_TEST)/cut.json
	sed '0,/"type": "LUT4"/s//"type": "LUT9"/' $(CDC_TEST)/design.json > $(CDC_TEST)/unknown.json
	sed '0,/"CLK": \[ [0-9]* \]/s//"CLK": [ "x" ]/' $(CDC_TEST)/design.json > $(CDC_TEST)/no_clock.json
	for broken in cut unknown no_clock; do \
	  python3 scripts/cdc_check.py $(CDC_TEST)/$$broken.json --table $(CDC_TEST_TABLE) > $(CDC_TEST)/$$broken.log; \
	  status=$$?; grep ERROR $(CDC_TEST)/$$broken.log; \
	  test $$status -eq 2 || { echo "cdc-selftest: $$broken.json gave status $$status"; exit 1; }; \
	done
	@echo "cdc-selftest: the check failed on every bad input"
