# SRAM controller: lint, testbench, planted fault, out-of-context timing

SRAM_BUILD   := $(BUILD)/sram
SRAM_RTL     := rtl/common/sync_bits.sv rtl/common/ram_simple_dual.sv rtl/common/async_frame_fifo.sv \
                rtl/common/event_counters.sv rtl/core/secded_encode.sv rtl/core/secded_syndrome.sv \
                rtl/core/secded_correct.sv rtl/sram/sram_sequencer.sv rtl/sram/sram_read_path.sv \
                rtl/sram/sram_response_reader.sv rtl/sram/sram_controller.sv
SRAM_TB      := tb/sram_part.sv tests/sram_dev/sram_board.sv tests/sram_dev/tb_sram_dev.sv
SRAM_VFLAGS  := --binary --timing -O2 --timescale 1ps/1ps -Wno-fatal -Wno-lint -Wno-style \
                -CFLAGS -O2 -MAKEFLAGS "OPT_FAST=-O2 OPT_SLOW=-O1 OPT_GLOBAL=-O2"

.PHONY: lint-sram sram-dev-test sram-dev-planted sram-dev-phase sram-load ooc-sram

lint-sram:
	@echo "lint-sram: verilator -Wall on sram_controller"
	verilator --lint-only -Wall --top-module sram_controller rtl/sram/lint_sram.vlt $(SRAM_RTL)

# build_sram_tb(folder, RTL sources, turnaround idle)
define build_sram_tb
	@mkdir -p $(1)
	@echo "sram: build testbench in $(1)"
	verilator $(SRAM_VFLAGS) -GIDLE=$(3) --top-module tb_sram_dev -Mdir $(1) -o tb \
	  $(2) $(SRAM_TB) > $(1)/build.log 2>&1 || { tail -40 $(1)/build.log; exit 1; }
endef

$(SRAM_BUILD)/dev/idle%/tb: $(SRAM_RTL) $(SRAM_TB) mk/sram.mk
	$(call build_sram_tb,$(@D),$(SRAM_RTL),$*)

# run_sram_tb(binary folder, corner): every run must end with its own "N passed, 0 failed" line
define run_sram_tb
	@echo "sram-dev-test: run $(1) on the $(2) board"
	timeout 600 $(1)/tb +corner=$(2) < /dev/null | tee $(1)-$(2).log
	@grep -Eq '^sram-dev: [1-9][0-9]* passed, 0 failed$$' $(1)-$(2).log || \
	  { echo "sram-dev-test: $(1) on the $(2) board did not pass"; exit 1; }
endef

sram-dev-test: lint-sram $(SRAM_BUILD)/dev/idle1/tb $(SRAM_BUILD)/dev/idle0/tb
	$(call run_sram_tb,$(SRAM_BUILD)/dev/idle1,typical)
	$(call run_sram_tb,$(SRAM_BUILD)/dev/idle1,fast)
	$(call run_sram_tb,$(SRAM_BUILD)/dev/idle1,slow)
	$(call run_sram_tb,$(SRAM_BUILD)/dev/idle0,typical)
	@awk '/^sram-dev: [0-9]+ passed, [0-9]+ failed$$/ { p += $$2; f += $$4; n++ } \
	  END { print "sram-dev-test: " p " passed, " f " failed"; exit (n != 4 || f != 0) }' \
	  $(SRAM_BUILD)/dev/idle1-typical.log $(SRAM_BUILD)/dev/idle1-fast.log \
	  $(SRAM_BUILD)/dev/idle1-slow.log $(SRAM_BUILD)/dev/idle0-typical.log

# Load at 6 M lines a second and with a full command queue, measured at the pins
sram-load: $(SRAM_BUILD)/dev/idle1/tb
	@echo "sram-load: run $(SRAM_BUILD)/dev/idle1 with +load on the typical board"
	timeout 600 $(SRAM_BUILD)/dev/idle1/tb +corner=typical +load < /dev/null | tee $(SRAM_BUILD)/dev/load.log
	@grep -Eq '^sram-dev: [1-9][0-9]* passed, 0 failed$$' $(SRAM_BUILD)/dev/load.log || \
	  { echo "sram-load: the load run did not pass"; exit 1; }

# Move sram_cap_clk a quarter period late and early. The first breaks the read capture, the second
# the hold time of the write data at the parts, and each run must fail.
sram-dev-phase: $(SRAM_BUILD)/dev/idle1/tb
	@for shift in 8680 4514; do \
	  echo "sram-dev-phase: sram_cap_clk at $$shift ps instead of 6597 ps"; \
	  if timeout 600 $(SRAM_BUILD)/dev/idle1/tb +corner=typical +cap_shift_ps=$$shift < /dev/null \
	       > $(SRAM_BUILD)/dev/phase-$$shift.log 2>&1; then \
	    echo "sram-dev-phase: the run at $$shift ps passed"; exit 1; \
	  fi; \
	  grep -E "^sram-dev: .*(FAILED|passed)" $(SRAM_BUILD)/dev/phase-$$shift.log | tail -3; \
	  grep -qE "^sram-dev: [0-9]+ passed, [1-9][0-9]* failed$$" $(SRAM_BUILD)/dev/phase-$$shift.log || \
	    { echo "sram-dev-phase: the run at $$shift ps did not finish with a failure count"; exit 1; }; \
	done
	@echo "sram-dev-phase: both shifted phases were caught"

# Planted fault: after an SRAM reset the sequencer restarts from the commands it had fetched
# instead of those it had finished, so a burst cut by the reset is lost. The testbench must fail.
SRAM_PLANT_FILE := rtl/sram/sram_sequencer.sv
SRAM_PLANT_FROM := command_fetched <= command_done_next;
SRAM_PLANT_TO   := command_fetched <= command_fetched;
SRAM_PLANTED    := $(SRAM_BUILD)/planted

sram-dev-planted: $(SRAM_RTL) $(SRAM_TB)
	@mkdir -p $(SRAM_PLANTED)
	@echo "sram-dev-planted: change '$(SRAM_PLANT_FROM)' to '$(SRAM_PLANT_TO)' in a copy of $(SRAM_PLANT_FILE)"
	python3 -c "import sys; text = open(sys.argv[1]).read(); \
	  assert text.count(sys.argv[2]) == 1, 'planted change does not apply'; \
	  open(sys.argv[4], 'w').write(text.replace(sys.argv[2], sys.argv[3]))" \
	  "$(SRAM_PLANT_FILE)" "$(SRAM_PLANT_FROM)" "$(SRAM_PLANT_TO)" $(SRAM_PLANTED)/$(notdir $(SRAM_PLANT_FILE))
	$(call build_sram_tb,$(SRAM_PLANTED),$(patsubst $(SRAM_PLANT_FILE),$(SRAM_PLANTED)/$(notdir $(SRAM_PLANT_FILE)),$(SRAM_RTL)),1)
	@if timeout 600 $(SRAM_PLANTED)/tb +corner=typical < /dev/null > $(SRAM_PLANTED)/run.log 2>&1; then \
	  tail -5 $(SRAM_PLANTED)/run.log; echo "sram-dev-planted: the planted fault was not caught"; exit 1; \
	else \
	  grep -E "^sram-dev: .*(FAILED|passed)" $(SRAM_PLANTED)/run.log; \
	  echo "sram-dev-planted: the planted fault was caught"; \
	fi

# Out of context, with stand-ins for the I/O-cell registers. The bounds are the allowances of the
# related paths between sram_clk and sram_cap_clk in the SRAM timing budget.
SRAM_OOC_TOP := tests/sram_dev/sram_ooc_top.sv
SRAM_OOC_SDC := tests/sram_dev/sram_ooc.sdc

$(SRAM_BUILD)/ooc/sram.json: $(SRAM_RTL) $(SRAM_OOC_TOP)
	@mkdir -p $(@D)
	@echo "ooc-sram: synthesize sram_controller"
	yosys -q -l $(@D)/yosys.log -p "read_slang $(SRAM_RTL) $(SRAM_OOC_TOP) --top sram_ooc_top" \
	  -p "synth_ecp5 -nowidelut -top sram_ooc_top -json $@" -p "tee -q -o $(@D)/stat.txt stat"

$(SRAM_BUILD)/ooc/report.json: $(SRAM_BUILD)/ooc/sram.json $(SRAM_OOC_SDC)
	@echo "ooc-sram: place and route at 160 MHz sram_clk and sram_cap_clk, 120 MHz core_clk"
	nextpnr-ecp5 --85k --package CABGA756 --speed 8 --out-of-context --placer static \
	  --json $< --sdc $(SRAM_OOC_SDC) --report $@.tmp --log $(@D)/pnr.log --quiet
	mv $@.tmp $@

ooc-sram: $(SRAM_BUILD)/ooc/report.json
	python3 tests/sram_dev/ooc_summary.py $< $(SRAM_BUILD)/ooc/pnr.log \
	  --target sram_clk=160 --target core_clk=120 \
	  --bound "posedge sram_cap_clk -> negedge sram_clk=5.5" \
	  --bound "posedge sram_clk -> posedge sram_cap_clk=6.2" | tee $(SRAM_BUILD)/ooc/summary.md
