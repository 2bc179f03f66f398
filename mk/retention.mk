# Payload retention and tracker supersede testbenches

RETENTION_BUILD := $(BUILD)/retention

.PHONY: retention-test tracker-supersede-test

# Payload retention against the controller model. The units it instantiates are
# found by module name in rtl/core and rtl/common.
RETENTION_DUT       ?= rtl/core/payload_retention.sv
RETENTION_TEST_SEED ?= 1

$(RETENTION_BUILD)/unit/tb_retention: $(PKG_SOURCES) $(RETENTION_DUT) $(COMMON_SOURCES) $(CORE_SOURCES) \
  tests/core_dev/tb_retention.sv rtl/core/lint_core.vlt mk/retention.mk
	@mkdir -p $(@D)
	@echo "retention-test: build"
	verilator --binary --timing --timescale 1ns/1ps -Wall -Wno-fatal -O2 -CFLAGS -O2 --Mdir $(@D) \
	  -y rtl/core -y rtl/common rtl/core/lint_core.vlt $(PKG_SOURCES) $(RETENTION_DUT) tests/core_dev/tb_retention.sv \
	  --top-module tb_retention -o tb_retention > $(@D)/build.log 2>&1 || { tail -30 $(@D)/build.log; exit 1; }

# The testbench exits non-zero on a failed check, a time-out or a crash, and its
# count line must show at least one check and no failure.
retention-test: $(RETENTION_BUILD)/unit/tb_retention
	rm -f $(RETENTION_BUILD)/unit/run.log
	timeout 600 $< +seed=$(RETENTION_TEST_SEED) | tee $(RETENTION_BUILD)/unit/run.log
	@grep -Eq '^[1-9][0-9]* passed, 0 failed$$' $(RETENTION_BUILD)/unit/run.log

# Supersede and done entry ports of the tracker slice
SUPERSEDE_SOURCES := rtl/pkg/bridge_pkg.sv $(sort $(wildcard rtl/core/secded_*.sv rtl/core/tracker_*.sv))

$(RETENTION_BUILD)/supersede/tb_tracker_supersede: $(SUPERSEDE_SOURCES) tests/tracker_dev/tb_tracker_supersede.sv \
  tests/tracker_dev/tracker_slice_harness.svh rtl/core/lint_tracker.vlt mk/retention.mk
	@mkdir -p $(@D)
	@echo "tracker-supersede-test: build"
	verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -O2 -CFLAGS -O2 -Itests/tracker_dev --Mdir $(@D) \
	  rtl/core/lint_tracker.vlt $(SUPERSEDE_SOURCES) tests/tracker_dev/tb_tracker_supersede.sv \
	  --top-module tb_tracker_supersede -o tb_tracker_supersede > $(@D)/build.log 2>&1 || \
	  { tail -30 $(@D)/build.log; exit 1; }

tracker-supersede-test: $(RETENTION_BUILD)/supersede/tb_tracker_supersede
	rm -f $(RETENTION_BUILD)/supersede/run.log
	timeout 600 $< +seed=$(RETENTION_TEST_SEED) | tee $(RETENTION_BUILD)/supersede/run.log
	@grep -Eq '^[1-9][0-9]* passed, 0 failed$$' $(RETENTION_BUILD)/supersede/run.log
