# Tracker slice free-entry pool order test

TRACKER_POOL_BUILD := $(BUILD)/tracker/pool
TRACKER_POOL_SEED  ?= 1

.PHONY: tracker-pool-test

$(TRACKER_POOL_BUILD)/tb_tracker_pool: $(TRACKER_SOURCES) tests/tracker_dev/tb_tracker_pool.sv rtl/core/lint_tracker.vlt
	@mkdir -p $(@D)
	@echo "tracker-pool-test: build"
	verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -O2 -CFLAGS -O2 --Mdir $(@D) \
	  rtl/core/lint_tracker.vlt $(TRACKER_SOURCES) tests/tracker_dev/tb_tracker_pool.sv \
	  --top-module tb_tracker_pool -o tb_tracker_pool > $(@D)/build.log 2>&1 || { tail -30 $(@D)/build.log; exit 1; }

# The run must end with a count line that shows at least one check and no failure.
tracker-pool-test: $(TRACKER_POOL_BUILD)/tb_tracker_pool
	rm -f $(TRACKER_POOL_BUILD)/run.log
	timeout 900 $< +seed=$(TRACKER_POOL_SEED) | tee $(TRACKER_POOL_BUILD)/run.log
	@grep -Eq '^[1-9][0-9]* passed, 0 failed$$' $(TRACKER_POOL_BUILD)/run.log
