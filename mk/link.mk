# Link endpoint: lint, loopback testbench, out-of-context timing

LINK_BUILD   := $(BUILD)/link
LINK_RTL     := $(PKG_SOURCES) $(COMMON_SOURCES) $(LINK_SOURCES)
LINK_VFLAGS  := --binary --timing --timescale 1ps/1ps -O2 -Wno-fatal -Wno-lint -Wno-style
NEXTPNR_LINK := nextpnr-ecp5 --85k --package CABGA756 --speed 8 --out-of-context --placer static

.PHONY: link-lint link-test read-crossing-test ooc-link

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
