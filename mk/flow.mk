# Lint, synthesis, packing, place and route

FLOW_BUILD     := $(BUILD)/flow
ECP5_BB        := $(shell yosys-config --datdir)/lattice/cells_bb_ecp5.v
DEVICE_FLAGS   := --85k --package CABGA756 --speed 8
PRIMITIVE_MODELS := $(sort $(wildcard tb/primitives/*.sv))
LINT_WAIVERS   := flow/lint_models.vlt $(sort $(wildcard rtl/*/*.vlt))
# The committed seed and three others, all reported; the committed seed is the one packed
COMMITTED_SEED ?= 6
OTHER_SEEDS    ?= 16 17 18
SEEDS          := $(COMMITTED_SEED) $(OTHER_SEEDS)
PNR_TIMEOUT    ?= 4800

.PHONY: lint synth pack pnr

# Lint every RTL file under the top level, with the primitive models standing in for the device cells.
# WAITCONST and ZERODLY come only from the timed primitive models, since the design has no waits or delays.
lint:
	@echo "lint: verilator -Wall on bridge_top"
	mkdir -p $(BUILD)
	verilator --lint-only -Wall -Wno-fatal -Wno-WAITCONST -Wno-ZERODLY --timescale 1ns/1ps --top-module bridge_top $(LINT_WAIVERS) $(PRIMITIVE_MODELS) $(RTL_SOURCES) 2>&1 | tee $(FLOW_BUILD)-lint.log
	@! grep -E "^%(Warning|Error)" $(FLOW_BUILD)-lint.log

# Yosys runs on one thread. The parallel opt_clean of yosys 0.69 failed an assertion in a worker
# thread on this design and crashed with a stack overflow, and on one thread it passes.
$(FLOW_BUILD)/bridge_top.json: $(RTL_SOURCES) flow/synth.tcl
	mkdir -p $(@D)
	@echo "synth: yosys synth_ecp5 of bridge_top"
	SOURCES="$(RTL_SOURCES)" ECP5_BB="$(ECP5_BB)" OUT="$@" YOSYS_MAX_THREADS=1 yosys -q -l $(@D)/yosys.log -c flow/synth.tcl
	python3 scripts/synth_summary.py $(@D)/yosys.log

synth: $(FLOW_BUILD)/bridge_top.json

pack: $(FLOW_BUILD)/bridge_top.json constraints/bridge_top.lpf
	@echo "pack: nextpnr-ecp5 --pack-only"
	nextpnr-ecp5 $(DEVICE_FLAGS) --json $< --lpf constraints/bridge_top.lpf --pack-only \
	  --log $(FLOW_BUILD)/pack.log
	@grep -E "Info: Device utilisation|TRELLIS_COMB|TRELLIS_FF|DP16KD|EHXPLLL|CLKDIVF|ECLKSYNC" $(FLOW_BUILD)/pack.log | head -20

# Full place and route on every seed, side by side. A seed whose router stalls is stopped after
# PNR_TIMEOUT seconds and counts as failed.
pnr: $(FLOW_BUILD)/bridge_top.json constraints/bridge_top.lpf
	mkdir -p $(BUILD)/pnr
	@echo "pnr: seeds $(SEEDS)"
	for seed in $(SEEDS); do \
	  ( timeout $(PNR_TIMEOUT) nextpnr-ecp5 $(DEVICE_FLAGS) --json $< --lpf constraints/bridge_top.lpf --placer static \
	      --seed $$seed --report $(BUILD)/pnr/report-$$seed.json --detailed-timing-report --textcfg $(BUILD)/pnr/bridge_top-$$seed.config \
	      --placed-svg $(BUILD)/pnr/placed-$$seed.svg --log $(BUILD)/pnr/nextpnr-$$seed.log ; \
	    echo $$? > $(BUILD)/pnr/status-$$seed ) & \
	done; wait
	python3 scripts/pnr_summary.py --committed $(COMMITTED_SEED) $(BUILD)/pnr $(SEEDS)

# Bitstream of the committed seed
BITSTREAM_SEED ?= $(COMMITTED_SEED)

.PHONY: bitstream

bitstream:
	@test -s $(BUILD)/pnr/bridge_top-$(BITSTREAM_SEED).config || { echo "bitstream: no routed config for seed $(BITSTREAM_SEED), run make pnr"; exit 1; }
	ecppack --compress $(BUILD)/pnr/bridge_top-$(BITSTREAM_SEED).config $(BUILD)/pnr/bridge_top-$(BITSTREAM_SEED).bit
	@test -s $(BUILD)/pnr/bridge_top-$(BITSTREAM_SEED).bit && echo "bitstream: $(BUILD)/pnr/bridge_top-$(BITSTREAM_SEED).bit packed"

# Hold check of the summary on a design with a planted hold violation
HOLD_TEST := $(BUILD)/hold-selftest

.PHONY: hold-selftest pnr-summary-selftest

# Release rule of the summary on made-up seed reports
pnr-summary-selftest:
	python3 scripts/pnr_summary_selftest.py

hold-selftest:
	mkdir -p $(HOLD_TEST)
	@echo "hold-selftest: synthesize and route the test design"
	yosys -q -l $(HOLD_TEST)/yosys.log -p "read_verilog -sv tests/cases/hold_violation.sv; \
	  synth_ecp5 -top hold_violation -json $(HOLD_TEST)/design.json"
	nextpnr-ecp5 $(DEVICE_FLAGS) --json $(HOLD_TEST)/design.json --lpf tests/cases/hold_violation.lpf \
	  --placer static --seed 1 --report $(HOLD_TEST)/report-1.json --log $(HOLD_TEST)/nextpnr-1.log \
	  > /dev/null 2>&1; echo $$? > $(HOLD_TEST)/status-1
	@echo "hold-selftest: the summary must report the planted violation and fail"
	python3 scripts/pnr_summary.py $(HOLD_TEST) 1 > $(HOLD_TEST)/check.log; test $$? -eq 1
	grep -q "seed 1: 1 hold violation(s)" $(HOLD_TEST)/check.log
	@echo "hold-selftest: passed"
