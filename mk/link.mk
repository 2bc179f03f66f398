# Link endpoint: lint, loopback testbench, out-of-context timing

LINK_BUILD   := $(BUILD)/link
LINK_RTL     := $(PKG_SOURCES) $(COMMON_SOURCES) $(LINK_SOURCES)
LINK_VFLAGS  := --binary --timing --timescale 1ps/1ps -O2 -Wno-fatal -Wno-lint -Wno-style
NEXTPNR_LINK := nextpnr-ecp5 --85k --package CABGA756 --speed 8 --out-of-context --placer static

.PHONY: link-lint link-test read-crossing-test control-crossing-test control-crossing-planted ooc-link

link-lint:
	verilator --lint-only -Wall -GKIND=0 --top-module link_endpoint rtl/link/lint.vlt $(LINK_RTL)
	verilator --lint-only -Wall -GKIND=1 --top-module link_endpoint rtl/link/lint.vlt $(LINK_RTL)
	yosys -q -p "read_slang -D SYNTHESIS -G KIND=0 --top link_endpoint $(LINK_RTL)"
	yosys -q -p "read_slang -D SYNTHESIS -G KIND=1 --top link_endpoint $(LINK_RTL)"

# Build the codec testbench and the loopback of two requester links and of two fabric links
$(LINK_BUILD)/codec/codec_tb: $(LINK_RTL) tests/link/codec_tb.sv
	mkdir -p $(LINK_BUILD)/codec
	verilator $(LINK_VFLAGS) --top-module codec_tb -Mdir $(LINK_BUILD)/codec -o codec_tb \
	  $(PKG_SOURCES) rtl/link/link_base_pkg.sv tests/link/codec_tb.sv

$(LINK_BUILD)/loop%/loopback_tb: $(LINK_RTL) tests/link/loopback_tb.sv
	mkdir -p $(LINK_BUILD)/loop$*
	verilator $(LINK_VFLAGS) -GKIND=$* --top-module loopback_tb -Mdir $(LINK_BUILD)/loop$* -o loopback_tb \
	  rtl/link/lint.vlt $(LINK_RTL) tests/link/loopback_tb.sv

$(LINK_BUILD)/limit/control_limit_tb: rtl/link/link_tx_control_limit.sv tests/link/control_limit_tb.sv
	mkdir -p $(LINK_BUILD)/limit
	verilator $(LINK_VFLAGS) --top-module control_limit_tb -Mdir $(LINK_BUILD)/limit -o control_limit_tb \
	  rtl/link/link_tx_control_limit.sv tests/link/control_limit_tb.sv

link-test: $(LINK_BUILD)/codec/codec_tb $(LINK_BUILD)/limit/control_limit_tb $(LINK_BUILD)/loop0/loopback_tb \
           $(LINK_BUILD)/loop1/loopback_tb $(LINK_BUILD)/restart/partner_restart_tb
	$(LINK_BUILD)/codec/codec_tb | tee $(LINK_BUILD)/codec.log
	$(LINK_BUILD)/limit/control_limit_tb | tee $(LINK_BUILD)/limit.log
	$(LINK_BUILD)/loop0/loopback_tb | tee $(LINK_BUILD)/loop0.log
	$(LINK_BUILD)/loop1/loopback_tb | tee $(LINK_BUILD)/loop1.log
	$(LINK_BUILD)/restart/partner_restart_tb +verilator+seed+1 | tee $(LINK_BUILD)/restart.log
	cat $(LINK_BUILD)/codec.log $(LINK_BUILD)/limit.log $(LINK_BUILD)/loop0.log $(LINK_BUILD)/loop1.log \
	    $(LINK_BUILD)/restart.log | \
	  awk '/^[0-9]+ passed, [0-9]+ failed$$/ { p += $$1; f += $$3; n++ } \
	       END { print p " passed, " f " failed"; exit (n != 5 || f != 0) }'

# Read crossing and write hold of a fabric link, against a requester link end, on four random clock ratios
READ_CROSSING_SEEDS := 1 2 3 4

$(LINK_BUILD)/read/read_crossing_tb: $(LINK_RTL) tests/link/read_crossing_tb.sv
	mkdir -p $(LINK_BUILD)/read
	verilator $(LINK_VFLAGS) --top-module read_crossing_tb -Mdir $(LINK_BUILD)/read -o read_crossing_tb \
	  rtl/link/lint.vlt $(LINK_RTL) tests/link/read_crossing_tb.sv

read-crossing-test: $(LINK_BUILD)/read/read_crossing_tb
	rm -f $(LINK_BUILD)/read/all.log
	for seed in $(READ_CROSSING_SEEDS); do \
	  echo "read-crossing-test: seed $$seed"; \
	  $(LINK_BUILD)/read/read_crossing_tb +verilator+seed+$$seed | tee $(LINK_BUILD)/read/seed$$seed.log; \
	  cat $(LINK_BUILD)/read/seed$$seed.log >> $(LINK_BUILD)/read/all.log; \
	done
	awk '/^[0-9]+ passed, [0-9]+ failed$$/ { p += $$1; f += $$3; n++ } \
	     END { print "read-crossing-test: " p " passed, " f " failed in " n " runs"; exit (n != 4 || f != 0) }' \
	  $(LINK_BUILD)/read/all.log

# Far-end ACK and NAK crossing alone, rx_clk faster and slower than tx_clk
CONTROL_CROSSING_SEEDS := 1 2 3 4 5 6
CONTROL_CROSSING_RTL   := rtl/common/reset_sync.sv rtl/common/sync_bits.sv rtl/link/link_control_crossing.sv

$(LINK_BUILD)/control/control_crossing_tb: $(CONTROL_CROSSING_RTL) tests/link/control_crossing_tb.sv
	mkdir -p $(LINK_BUILD)/control
	verilator $(LINK_VFLAGS) --top-module control_crossing_tb -Mdir $(LINK_BUILD)/control -o control_crossing_tb \
	  $(CONTROL_CROSSING_RTL) tests/link/control_crossing_tb.sv

control-crossing-test: $(LINK_BUILD)/control/control_crossing_tb
	rm -f $(LINK_BUILD)/control/all.log
	for seed in $(CONTROL_CROSSING_SEEDS); do \
	  echo "control-crossing-test: seed $$seed"; \
	  timeout 300 $< +verilator+seed+$$seed | tee $(LINK_BUILD)/control/seed$$seed.log; \
	  cat $(LINK_BUILD)/control/seed$$seed.log >> $(LINK_BUILD)/control/all.log; \
	done
	awk '/^largest number of entries waiting: / { if ($$NF > largest) largest = $$NF } \
	     /^[0-9]+ passed, [0-9]+ failed$$/ { p += $$1; f += $$3; n++ } \
	     END { print "control-crossing-test: " p + 0 " passed, " f + 0 " failed in " n + 0 " runs, at most " largest + 0 " entries waiting"; \
	           exit (n != $(words $(CONTROL_CROSSING_SEEDS)) || f != 0) }' \
	  $(LINK_BUILD)/control/all.log

# The reader stops while the writer goes on, and both the testbench and the crossing's own
# occupancy assertion must report it
control-crossing-planted: $(LINK_BUILD)/control/control_crossing_tb
	@echo "control-crossing-planted: the reader stops taking"
	@if timeout 300 $< +verilator+seed+1 +stop_reading > $(LINK_BUILD)/control/stopped.log 2>&1; then \
	  tail -5 $(LINK_BUILD)/control/stopped.log; echo "control-crossing-planted: the run passed"; exit 1; \
	fi
	@tail -8 $(LINK_BUILD)/control/stopped.log
	@grep -q "FAIL: 17 entries waiting" $(LINK_BUILD)/control/stopped.log || \
	  { echo "control-crossing-planted: the testbench did not report 17 entries waiting"; exit 1; }
	@grep -q "link_control_crossing: 17 control words waiting" $(LINK_BUILD)/control/stopped.log || \
	  { echo "control-crossing-planted: the occupancy assertion did not fire"; exit 1; }
	@echo "control-crossing-planted: the stopped reader was caught"
	$(call plant_control,head_ahead,entries[taken[3:0]],entries[4'(taken[3:0] + 4'd1)])
	$(call plant_control,count_kept,write_count <= '0;,write_count <= write_count;)

# plant_control(name, from, to): one change in a copy of the crossing, which the testbench's own
# checks must catch. The crossing's assertions are let run on, so the run reaches its summary.
define plant_control
	@mkdir -p $(LINK_BUILD)/control/$(1)
	@echo "control-crossing-planted: $(1): change '$(2)' to '$(3)'"
	python3 -c "import sys; text = open(sys.argv[1]).read(); \
	  assert text.count(sys.argv[2]) == 1, 'planted change does not apply'; \
	  open(sys.argv[4], 'w').write(text.replace(sys.argv[2], sys.argv[3]))" \
	  rtl/link/link_control_crossing.sv "$(2)" "$(3)" $(LINK_BUILD)/control/$(1)/link_control_crossing.sv
	verilator $(LINK_VFLAGS) --top-module control_crossing_tb -Mdir $(LINK_BUILD)/control/$(1) -o control_crossing_tb \
	  $(filter-out rtl/link/link_control_crossing.sv,$(CONTROL_CROSSING_RTL)) \
	  $(LINK_BUILD)/control/$(1)/link_control_crossing.sv tests/link/control_crossing_tb.sv \
	  > $(LINK_BUILD)/control/$(1)/build.log 2>&1 || { tail -40 $(LINK_BUILD)/control/$(1)/build.log; exit 1; }
	timeout 300 $(LINK_BUILD)/control/$(1)/control_crossing_tb +verilator+seed+1 +verilator+error+limit+1000000 \
	  > $(LINK_BUILD)/control/$(1)/run.log 2>&1 || true
	@grep -m 3 FAIL $(LINK_BUILD)/control/$(1)/run.log || true
	@grep -Eq '^[0-9]+ passed, [1-9][0-9]* failed$$' $(LINK_BUILD)/control/$(1)/run.log || \
	  { tail -5 $(LINK_BUILD)/control/$(1)/run.log; echo "control-crossing-planted: $(1) was not caught"; exit 1; }
	@echo "control-crossing-planted: $(1) was caught"
endef

# Receive commit of a fabric link: long and short frames back to back at the line rate
.PHONY: fabric-commit-test
$(LINK_BUILD)/commit/fabric_commit_tb: $(LINK_RTL) tests/link/fabric_commit_tb.sv
	mkdir -p $(LINK_BUILD)/commit
	verilator $(LINK_VFLAGS) --top-module fabric_commit_tb -Mdir $(LINK_BUILD)/commit -o fabric_commit_tb \
	  $(PKG_SOURCES) rtl/link/link_base_pkg.sv rtl/link/link_rx_commit.sv tests/link/fabric_commit_tb.sv

fabric-commit-test: $(LINK_BUILD)/commit/fabric_commit_tb
	$(LINK_BUILD)/commit/fabric_commit_tb

# Restart of either end of a fabric link against the memory node model, with frames of every
# type committed and not acknowledged
.PHONY: partner-restart-test
$(LINK_BUILD)/restart/partner_restart_tb: $(LINK_RTL) tb/bfm/partner_pkg.sv tb/bfm/link_partner.sv \
                                          tests/link/partner_restart_tb.sv
	mkdir -p $(LINK_BUILD)/restart
	verilator $(LINK_VFLAGS) --top-module partner_restart_tb -Mdir $(LINK_BUILD)/restart -o partner_restart_tb \
	  rtl/link/lint.vlt $(LINK_RTL) tb/bfm/partner_pkg.sv tb/bfm/link_partner.sv tests/link/partner_restart_tb.sv

partner-restart-test: $(LINK_BUILD)/restart/partner_restart_tb
	$(LINK_BUILD)/restart/partner_restart_tb +verilator+seed+1

# Time each kind of endpoint alone at 200 MHz link clocks and 120 MHz core clock
.PRECIOUS: $(LINK_BUILD)/ooc/link%.json
$(LINK_BUILD)/ooc/link%.json: $(LINK_RTL)
	mkdir -p $(LINK_BUILD)/ooc
	yosys -q -l $(LINK_BUILD)/ooc/synth$*.log \
	  -p "read_slang -D SYNTHESIS -G KIND=$* --top link_endpoint $(LINK_RTL)" \
	  -p "synth_ecp5 -nowidelut -top link_endpoint -json $@" \
	  -p "tee -q -o $(LINK_BUILD)/ooc/stat$*.txt stat"

$(LINK_BUILD)/ooc/route%.json: $(LINK_BUILD)/ooc/link%.json rtl/link/link_ooc.sdc
	$(NEXTPNR_LINK) --json $< --sdc rtl/link/link_ooc.sdc --report $@ \
	  --log $(LINK_BUILD)/ooc/route$*.log

ooc-link: $(LINK_BUILD)/ooc/route0.json $(LINK_BUILD)/ooc/route1.json
	grep -h "Max frequency for clock" $(LINK_BUILD)/ooc/route0.log $(LINK_BUILD)/ooc/route1.log

# Top level: the partner of fabric link 0 restarts its link alone while writes are outstanding
.PHONY: tb-partner-reset
tb-partner-reset: $(BUILD)/tb/top/Vtb_top
	$(call run_tb,$(BUILD)/tb/top/Vtb_top,tests/cases/tb_partner_reset.txt)
