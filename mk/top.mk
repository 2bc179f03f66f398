# Top level: pin check and clock plan

TOP_BUILD         := $(BUILD)/top
TOP_LPF           := constraints/bridge_top.lpf
TOP_ECP5_CELLS_BB := $(shell yosys-config --datdir)/lattice/cells_bb_ecp5.v
TOP_DEVICE        := --85k --package CABGA756 --speed 8
CLOCKPLAN_SOURCES := rtl/top/bridge_clocks.sv rtl/top/link_rx_io.sv rtl/top/link_tx_io.sv \
                     rtl/common/reset_sync.sv tests/clockplan/clockplan_top.sv

.PHONY: pins clockplan top-test

pins:
	python3 scripts/check_pins.py --lpf $(TOP_LPF) --top rtl/top/bridge_top.sv --doc doc/pinout.rst

clockplan: $(TOP_BUILD)/clockplan/clockplan.bit

$(TOP_BUILD)/clockplan/clockplan.json: $(CLOCKPLAN_SOURCES)
	mkdir -p $(@D)
	yosys -q -l $(@D)/yosys.log -p "read_verilog -lib +/lattice/cells_sim_ecp5.v; \
	  read_slang -v $(TOP_ECP5_CELLS_BB) $(CLOCKPLAN_SOURCES) --top clockplan_top; \
	  synth_ecp5 -top clockplan_top -json $@"

$(TOP_BUILD)/clockplan/clockplan.config: $(TOP_BUILD)/clockplan/clockplan.json $(TOP_LPF)
	nextpnr-ecp5 $(TOP_DEVICE) --json $< --lpf $(TOP_LPF) --placer static --seed 1 \
	  --textcfg $@ --report $(@D)/report.json --log $(@D)/nextpnr.log

$(TOP_BUILD)/clockplan/clockplan.bit: $(TOP_BUILD)/clockplan/clockplan.config
	ecppack $< $@

# elastic buffer at several clock offsets, without and with jitter
top-test:
	mkdir -p $(TOP_BUILD)/sim
	iverilog -g2012 -o $(TOP_BUILD)/sim/elastic_buffer tests/clockplan/elastic_buffer_tb.sv rtl/top/elastic_buffer.sv
	for offset in 0 1700 3300 5000 6600; do \
	  for jitter in 0 400; do \
	    vvp -n $(TOP_BUILD)/sim/elastic_buffer +offset=$$offset +jitter=$$jitter || exit 1; \
	  done; \
	done
