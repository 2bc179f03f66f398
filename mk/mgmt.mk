# Management port: lint, development testbench, out-of-context timing

MGMT_BUILD   := $(BUILD)/mgmt
MGMT_COMMON  := rtl/pkg/bridge_pkg.sv rtl/common/sync_bits.sv rtl/common/reset_sync.sv rtl/common/ram_simple_dual.sv \
                rtl/common/event_counters.sv
MGMT_RTL     := $(MGMT_COMMON) $(sort $(wildcard rtl/mgmt/*.sv))
MGMT_TB      := rtl/link/link_rx_control.sv tests/mgmt_dev/tb_mgmt.sv
MGMT_OOC     := tests/mgmt_dev/mgmt_ooc.sv
# Functions are not split, because Verilator 5.046 lost a fork's join state
# when it split the testbench's long initial process
MGMT_VFLAGS  := --binary --timing --timescale 1ns/1ps -O2 -Wno-fatal -Wno-lint -Wno-style --output-split-cfuncs 0
MGMT_UNITS   := mgmt_port config_sender config_receiver event_toggle clock_heartbeat domain_reset_control \
                delay_stepper counter_bank reset_controller core_monitor receive_monitor transmit_monitor \
                mgmt_ooc
NEXTPNR_MGMT := nextpnr-ecp5 --85k --package CABGA756 --speed 8 --out-of-context --placer static

.PHONY: lint-mgmt mgmt-dev-test mgmt-dev-planted ooc-mgmt counter-bank-test

lint-mgmt:
	@for unit in $(MGMT_UNITS); do \
	  echo "lint-mgmt: $$unit"; \
	  verilator --lint-only -Wall --top-module $$unit rtl/mgmt/lint_mgmt.vlt $(MGMT_RTL) $(MGMT_OOC) || exit 1; \
	done

$(MGMT_BUILD)/dev/tb_mgmt: $(MGMT_RTL) $(MGMT_TB)
	@mkdir -p $(@D)
	@echo "mgmt-dev-test: build"
	verilator $(MGMT_VFLAGS) --top-module tb_mgmt -Mdir $(@D) -o tb_mgmt $(MGMT_RTL) $(MGMT_TB) \
	  > $(@D)/build.log 2>&1 || { cat $(@D)/build.log; exit 1; }

# The last count line must show no failure
mgmt-dev-test: $(MGMT_BUILD)/dev/tb_mgmt
	timeout 600 $(MGMT_BUILD)/dev/tb_mgmt +verilator+quiet +seed=$(or $(SEED),1) | tee $(MGMT_BUILD)/dev/run.log
	grep -E '^mgmt-dev: [0-9]+ passed, [0-9]+ failed$$' $(MGMT_BUILD)/dev/run.log | tail -n 1 | \
	  grep -Eq '^mgmt-dev: [1-9][0-9]* passed, 0 failed$$'

# Counter bank alone: random events at the worst rate and snapshots at random times
$(MGMT_BUILD)/bank/tb_counter_bank: rtl/common/sync_bits.sv rtl/mgmt/counter_bank.sv tests/mgmt_dev/tb_counter_bank.sv
	@mkdir -p $(@D)
	@echo "counter-bank-test: build"
	verilator $(MGMT_VFLAGS) --assert --top-module tb_counter_bank -Mdir $(@D) -o tb_counter_bank $^ \
	  > $(@D)/build.log 2>&1 || { cat $(@D)/build.log; exit 1; }

counter-bank-test: $(MGMT_BUILD)/bank/tb_counter_bank
	timeout 600 $< +verilator+quiet +seed=$(or $(SEED),1) | tee $(MGMT_BUILD)/bank/run.log
	! grep -q "%Error" $(MGMT_BUILD)/bank/run.log
	grep -E '^counter-bank: [0-9]+ passed, [0-9]+ failed$$' $(MGMT_BUILD)/bank/run.log | tail -n 1 | \
	  grep -Eq '^counter-bank: [1-9][0-9]* passed, 0 failed$$'

# Plant each fault of the table in a copy of the RTL, two at a time. The
# target fails unless the testbench fails on every one of them.
mgmt-dev-planted: $(MGMT_RTL) $(MGMT_TB) tests/cases/mgmt_planted_faults.csv
	python3 tests/mgmt_dev/run_planted.py tests/cases/mgmt_planted_faults.csv $(MGMT_BUILD)/planted \
	  "$(MGMT_VFLAGS)" $(MGMT_RTL) $(MGMT_TB)

# Time the port alone at 67 MHz, its core-side cells at 120 MHz and the reset controller at 33 MHz
$(MGMT_BUILD)/ooc/mgmt.json: $(MGMT_RTL) $(MGMT_OOC)
	@mkdir -p $(@D)
	yosys -q -l $(MGMT_BUILD)/ooc/synth.log \
	  -p "read_slang --top mgmt_ooc $(MGMT_RTL) $(MGMT_OOC)" \
	  -p "synth_ecp5 -nowidelut -top mgmt_ooc -json $@" \
	  -p "tee -q -o $(MGMT_BUILD)/ooc/stat.txt stat"

$(MGMT_BUILD)/ooc/route.json: $(MGMT_BUILD)/ooc/mgmt.json tests/mgmt_dev/mgmt_ooc.sdc
	$(NEXTPNR_MGMT) --json $< --sdc tests/mgmt_dev/mgmt_ooc.sdc --report $@.tmp \
	  --log $(MGMT_BUILD)/ooc/route.log --quiet
	mv $@.tmp $@

# Print the routed figures and fail on a missed clock or a missing figure
ooc-mgmt: $(MGMT_BUILD)/ooc/route.json
	python3 -c 'import json, sys; r = json.load(open(sys.argv[1])); \
	  u = r["utilization"]; f = r["fmax"]; \
	  [print(c, "%.1f MHz, target %.1f MHz" % (f[c]["achieved"], f[c]["constraint"])) for c in ("clk", "core_clk", "ref_clk")]; \
	  [print(k, u[k]["used"]) for k in ("TRELLIS_COMB", "TRELLIS_FF", "TRELLIS_RAMW", "DP16KD")]; \
	  sys.exit(any(f[c]["achieved"] < f[c]["constraint"] for c in ("clk", "core_clk", "ref_clk")))' $<
