# Tracker slice lint, development test and out-of-context timing

TRACKER_BUILD   := $(BUILD)/tracker
TRACKER_SOURCES := rtl/pkg/bridge_pkg.sv $(sort $(wildcard rtl/core/secded_*.sv rtl/core/tracker_*.sv))

.PHONY: lint-tracker tracker-dev-test ooc-tracker

lint-tracker:
	verilator --lint-only -Wall rtl/core/lint_tracker.vlt $(TRACKER_SOURCES) --top-module tracker_slice

# Development test
TRACKER_TEST_SEED ?= 1

$(TRACKER_BUILD)/dev/tb_tracker_dev: $(TRACKER_SOURCES) tests/tracker_dev/tb_tracker_dev.sv tests/tracker_dev/tracker_slice_harness.svh rtl/core/lint_tracker.vlt
	@mkdir -p $(@D)
	@echo "tracker-dev-test: build"
	verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -O2 -CFLAGS -O2 -Itests/tracker_dev --Mdir $(@D) \
	  rtl/core/lint_tracker.vlt $(TRACKER_SOURCES) tests/tracker_dev/tb_tracker_dev.sv \
	  --top-module tb_tracker_dev -o tb_tracker_dev > $(@D)/build.log 2>&1 || { tail -30 $(@D)/build.log; exit 1; }

# The testbench ends with a count line and exits non-zero on a failed check, a
# time-out or a crash; the count line must show at least one check and no failure.
tracker-dev-test: $(TRACKER_BUILD)/dev/tb_tracker_dev
	rm -f $(TRACKER_BUILD)/dev/run.log
	timeout 900 $< +seed=$(TRACKER_TEST_SEED) | tee $(TRACKER_BUILD)/dev/run.log
	@grep -Eq '^[1-9][0-9]* passed, 0 failed$$' $(TRACKER_BUILD)/dev/run.log

# Out-of-context timing of the slice alone, a third above its 90 MHz clock. The
# static placer does not converge on some netlists and seeds, so every run has a
# time limit, and a run that hits it leaves no report and fails the summary.
TRACKER_OOC_SEEDS ?= 1 2 3 4 5
TRACKER_OOC_FREQ  ?= 120
TRACKER_EBR       ?= 62

$(TRACKER_BUILD)/ooc/tracker_slice.json: $(TRACKER_SOURCES)
	@mkdir -p $(@D)
	yosys -q -l $(@D)/yosys.log -p "read_slang -D SYNTHESIS $(TRACKER_SOURCES) --top tracker_slice; \
	  synth_ecp5 -nowidelut -top tracker_slice -json $@; tee -o $(@D)/tracker_slice.stat stat"

ooc-tracker: $(TRACKER_BUILD)/ooc/tracker_slice.json
	grep -E "LUT4|CCU2C|DP16KD|TRELLIS_FF|TRELLIS_DPR16X4" $(TRACKER_BUILD)/ooc/tracker_slice.stat
	@ebr=$$(awk '$$2 == "DP16KD" { print $$1; exit }' $(TRACKER_BUILD)/ooc/tracker_slice.stat); \
	  if [ "$$ebr" != "$(TRACKER_EBR)" ]; then \
	    echo "ooc-tracker: $${ebr:-no} DP16KD in the netlist, $(TRACKER_EBR) expected"; exit 1; fi
	rm -f $(TRACKER_BUILD)/ooc/report-*.json $(TRACKER_BUILD)/ooc/status-*
	for seed in $(TRACKER_OOC_SEEDS); do \
	  ( timeout 1500 nextpnr-ecp5 --85k --package CABGA756 --speed 8 --out-of-context --placer static \
	      --seed $$seed --json $< --freq $(TRACKER_OOC_FREQ) --report $(TRACKER_BUILD)/ooc/report-$$seed.json \
	      --log $(TRACKER_BUILD)/ooc/nextpnr-$$seed.log > /dev/null 2>&1; \
	    echo $$? > $(TRACKER_BUILD)/ooc/status-$$seed ) & \
	done; wait
	python3 scripts/pnr_summary.py $(TRACKER_BUILD)/ooc $(TRACKER_OOC_SEEDS)

# Stall queue unit test
.PHONY: stall-queue-test

STALL_QUEUE_SOURCES := rtl/pkg/bridge_pkg.sv rtl/core/stall_queue.sv

$(TRACKER_BUILD)/stall/tb_stall_queue: $(STALL_QUEUE_SOURCES) tests/tracker_dev/tb_stall_queue.sv
	@mkdir -p $(@D)
	@echo "stall-queue-test: build"
	verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -O2 --Mdir $(@D) \
	  $(STALL_QUEUE_SOURCES) tests/tracker_dev/tb_stall_queue.sv \
	  --top-module tb_stall_queue -o tb_stall_queue > $(@D)/build.log 2>&1 || { tail -30 $(@D)/build.log; exit 1; }

stall-queue-test: $(TRACKER_BUILD)/stall/tb_stall_queue
	rm -f $(TRACKER_BUILD)/stall/run.log
	timeout 300 $< | tee $(TRACKER_BUILD)/stall/run.log
	@grep -Eq '^[1-9][0-9]* passed, 0 failed$$' $(TRACKER_BUILD)/stall/run.log

# Release engine step rate with the real stall queue
.PHONY: tracker-release-test

TRACKER_RELEASE_SOURCES := $(TRACKER_SOURCES) rtl/core/stall_queue.sv

$(TRACKER_BUILD)/release/tb_tracker_release: $(TRACKER_RELEASE_SOURCES) tests/tracker_dev/tb_tracker_release.sv rtl/core/lint_tracker.vlt
	@mkdir -p $(@D)
	@echo "tracker-release-test: build"
	verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -O2 -CFLAGS -O2 --Mdir $(@D) \
	  rtl/core/lint_tracker.vlt $(TRACKER_RELEASE_SOURCES) tests/tracker_dev/tb_tracker_release.sv \
	  --top-module tb_tracker_release -o tb_tracker_release > $(@D)/build.log 2>&1 || { tail -30 $(@D)/build.log; exit 1; }

tracker-release-test: $(TRACKER_BUILD)/release/tb_tracker_release
	rm -f $(TRACKER_BUILD)/release/run.log
	timeout 300 $< | tee $(TRACKER_BUILD)/release/run.log
	@grep -Eq '^[1-9][0-9]* passed, 0 failed$$' $(TRACKER_BUILD)/release/run.log
