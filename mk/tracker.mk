# Tracker slice development test

TRACKER_BUILD   := $(BUILD)/tracker
TRACKER_SOURCES := rtl/pkg/bridge_pkg.sv $(sort $(wildcard rtl/core/secded_*.sv rtl/core/tracker_*.sv))

.PHONY: tracker-dev-test

$(TRACKER_BUILD)/dev/tb_tracker_dev: $(TRACKER_SOURCES) tests/tracker_dev/tb_tracker_dev.sv rtl/core/lint_tracker.vlt
	@mkdir -p $(@D)
	@echo "tracker-dev-test: build"
	verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -O2 -CFLAGS -O2 --Mdir $(@D) \
	  rtl/core/lint_tracker.vlt $(TRACKER_SOURCES) tests/tracker_dev/tb_tracker_dev.sv \
	  --top-module tb_tracker_dev -o tb_tracker_dev > $(@D)/build.log 2>&1 || { tail -30 $(@D)/build.log; exit 1; }

# The testbench ends with a count line and exits non-zero on a failed check
tracker-dev-test: $(TRACKER_BUILD)/dev/tb_tracker_dev
	timeout 900 $< | tee $(TRACKER_BUILD)/dev/run.log
	@grep -Eq '^[0-9]+ passed, 0 failed$$' $(TRACKER_BUILD)/dev/run.log

# Out-of-context timing of the slice alone, a third above its 90 MHz clock
TRACKER_OOC_SEEDS ?= 1 2 3

.PHONY: ooc-tracker

$(TRACKER_BUILD)/ooc/tracker_slice.json: $(TRACKER_SOURCES)
	@mkdir -p $(@D)
	yosys -q -l $(@D)/yosys.log -p "read_slang -D SYNTHESIS $(TRACKER_SOURCES) --top tracker_slice; \
	  synth_ecp5 -nowidelut -top tracker_slice -json $@; tee -o $(@D)/tracker_slice.stat stat"

ooc-tracker: $(TRACKER_BUILD)/ooc/tracker_slice.json
	for seed in $(TRACKER_OOC_SEEDS); do \
	  ( nextpnr-ecp5 --85k --package CABGA756 --speed 8 --out-of-context --placer static --seed $$seed \
	      --json $< --freq 120 --report $(TRACKER_BUILD)/ooc/report-$$seed.json \
	      --log $(TRACKER_BUILD)/ooc/nextpnr-$$seed.log > /dev/null 2>&1; \
	    echo $$? > $(TRACKER_BUILD)/ooc/status-$$seed ) & \
	done; wait
	grep -E "LUT4|CCU2C|DP16KD|TRELLIS_FF" $(TRACKER_BUILD)/ooc/tracker_slice.stat
	python3 scripts/pnr_summary.py $(TRACKER_BUILD)/ooc $(TRACKER_OOC_SEEDS)
