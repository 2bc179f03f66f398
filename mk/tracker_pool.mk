# Tracker slice free-entry pool order, write-credit limit and slice limit tests

TRACKER_POOL_BUILD := $(BUILD)/tracker/pool
TRACKER_POOL_SEED  ?= 1

.PHONY: tracker-pool-test

$(TRACKER_POOL_BUILD)/tb_tracker_pool: $(TRACKER_SOURCES) tests/tracker_dev/tb_tracker_pool.sv tests/tracker_dev/tracker_slice_harness.svh rtl/core/lint_tracker.vlt
	@mkdir -p $(@D)
	@echo "tracker-pool-test: build"
	verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -O2 -CFLAGS -O2 -Itests/tracker_dev --Mdir $(@D) \
	  rtl/core/lint_tracker.vlt $(TRACKER_SOURCES) tests/tracker_dev/tb_tracker_pool.sv \
	  --top-module tb_tracker_pool -o tb_tracker_pool > $(@D)/build.log 2>&1 || { tail -30 $(@D)/build.log; exit 1; }

# The run must end with a count line that shows at least one check and no failure.
tracker-pool-test: $(TRACKER_POOL_BUILD)/tb_tracker_pool
	rm -f $(TRACKER_POOL_BUILD)/run.log
	timeout 900 $< +seed=$(TRACKER_POOL_SEED) | tee $(TRACKER_POOL_BUILD)/run.log
	@grep -Eq '^[1-9][0-9]* passed, 0 failed$$' $(TRACKER_POOL_BUILD)/run.log

# Slice at the write-credit limit: 4,094 writes outstanding, acknowledged in random order
TRACKER_FULL_BUILD := $(BUILD)/tracker/full
TRACKER_FULL_LIMIT ?= 4094

.PHONY: tracker-full-test

$(TRACKER_FULL_BUILD)/tb_tracker_full: $(TRACKER_SOURCES) tests/tracker_dev/tb_tracker_full.sv tests/tracker_dev/tracker_slice_harness.svh rtl/core/lint_tracker.vlt
	@mkdir -p $(@D)
	@echo "tracker-full-test: build"
	verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -O2 -CFLAGS -O2 -Itests/tracker_dev --Mdir $(@D) \
	  rtl/core/lint_tracker.vlt $(TRACKER_SOURCES) tests/tracker_dev/tb_tracker_full.sv \
	  --top-module tb_tracker_full -o tb_tracker_full > $(@D)/build.log 2>&1 || { tail -30 $(@D)/build.log; exit 1; }

tracker-full-test: $(TRACKER_FULL_BUILD)/tb_tracker_full
	rm -f $(TRACKER_FULL_BUILD)/run.log
	timeout 900 $< +limit=$(TRACKER_FULL_LIMIT) | tee $(TRACKER_FULL_BUILD)/run.log
	@grep -Eq '^[1-9][0-9]* passed, 0 failed$$' $(TRACKER_FULL_BUILD)/run.log

# Slice limits: stale acknowledgment bound, lost pool word, overflow reinsertion under load
TRACKER_LIMITS_BUILD := $(BUILD)/tracker/limits

.PHONY: tracker-limits-test

$(TRACKER_LIMITS_BUILD)/tb_tracker_limits: $(TRACKER_SOURCES) tests/tracker_dev/tb_tracker_limits.sv tests/tracker_dev/tracker_slice_harness.svh rtl/core/lint_tracker.vlt
	@mkdir -p $(@D)
	@echo "tracker-limits-test: build"
	verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -O2 -CFLAGS -O2 -Itests/tracker_dev --Mdir $(@D) \
	  rtl/core/lint_tracker.vlt $(TRACKER_SOURCES) tests/tracker_dev/tb_tracker_limits.sv \
	  --top-module tb_tracker_limits -o tb_tracker_limits > $(@D)/build.log 2>&1 || { tail -30 $(@D)/build.log; exit 1; }

tracker-limits-test: $(TRACKER_LIMITS_BUILD)/tb_tracker_limits
	rm -f $(TRACKER_LIMITS_BUILD)/run.log
	timeout 900 $< | tee $(TRACKER_LIMITS_BUILD)/run.log
	@grep -Eq '^[1-9][0-9]* passed, 0 failed$$' $(TRACKER_LIMITS_BUILD)/run.log

# The same at the real quarantine of 512 us, with acknowledgments sent at any time once
# the table has reached the limit, so that writes wait for entries out of quarantine
TRACKER_FULL_QUARANTINE_BUILD := $(BUILD)/tracker/full-quarantine

.PHONY: tracker-full-quarantine-test

$(TRACKER_FULL_QUARANTINE_BUILD)/tb_tracker_full: $(TRACKER_SOURCES) tests/tracker_dev/tb_tracker_full.sv tests/tracker_dev/tracker_slice_harness.svh rtl/core/lint_tracker.vlt
	@mkdir -p $(@D)
	@echo "tracker-full-quarantine-test: build"
	verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -O2 -CFLAGS -O2 -Itests/tracker_dev --Mdir $(@D) \
	  -GQUARANTINE_TICK=5760 rtl/core/lint_tracker.vlt $(TRACKER_SOURCES) tests/tracker_dev/tb_tracker_full.sv \
	  --top-module tb_tracker_full -o tb_tracker_full > $(@D)/build.log 2>&1 || { tail -30 $(@D)/build.log; exit 1; }

tracker-full-quarantine-test: $(TRACKER_FULL_QUARANTINE_BUILD)/tb_tracker_full
	rm -f $(TRACKER_FULL_QUARANTINE_BUILD)/run.log
	timeout 900 $< +limit=$(TRACKER_FULL_LIMIT) +free_acks +watchdog=100000 | tee $(TRACKER_FULL_QUARANTINE_BUILD)/run.log
	@grep -Eq '^[1-9][0-9]* passed, 0 failed$$' $(TRACKER_FULL_QUARANTINE_BUILD)/run.log
