# Synthesized netlist: four-state run and smoke test

NETLIST_BUILD      := $(BUILD)/netlist
NETLIST_CELLS      := $(shell yosys-config --datdir)/lattice
NETLIST_PRIMITIVES := tb/primitives/clkdivf.sv tb/primitives/delayf.sv tb/primitives/eclksyncb.sv \
                      tb/primitives/ehxplll.sv tb/primitives/iddrx2f.sv tb/primitives/oddrx1f.sv \
                      tb/primitives/oddrx2f.sv tb/primitives/transport_delay.sv tb/dp16kd.sv

.PHONY: netlist four-state netlist-smoke

$(NETLIST_BUILD)/bridge_top.v: $(FLOW_BUILD)/bridge_top.json
	@mkdir -p $(@D)
	@echo "netlist: write_verilog of the synthesized bridge_top"
	yosys -q -p "read_json $<; write_verilog -noattr $@"

# Take the logic cell models from yosys at run time. Its cells_sim_ecp5.v includes the flip-flop and
# I/O wrappers twice, which a simulator rejects, and its DP16KD has no behaviour, so only the common
# cells and the carry chain are used, with the project's own DP16KD model. The flip-flop and
# distributed RAM models of yosys start known, so the four-state run takes its own from
# tb/unknown_start_cells.sv.
UNKNOWN_START_CELLS := TRELLIS_FF TRELLIS_DPR16X4 TRELLIS_RAM16X2

$(NETLIST_BUILD)/cells.v: tb/unknown_start_cells.sv mk/netlist.mk
	@mkdir -p $(@D)
	test -s $(NETLIST_CELLS)/common_sim.vh -a -s $(NETLIST_CELLS)/ccu2c_sim.vh
	{ awk -v cells="$(UNKNOWN_START_CELLS)" 'BEGIN {split(cells, list, " "); for (i in list) own[list[i]] = 1} \
	    /^module / {name = $$2; sub(/[(#].*/, "", name); skip = name in own} !skip {print} \
	    skip && /^endmodule/ {skip = 0}' $(NETLIST_CELLS)/common_sim.vh; \
	  echo '`include "ccu2c_sim.vh"'; } > $@
	@for cell in $(UNKNOWN_START_CELLS); do \
	  grep -q "^module $$cell\b" $@ && { echo "netlist: $$cell of yosys left in"; rm -f $@; exit 1; }; \
	  grep -q "^module $$cell\b" tb/unknown_start_cells.sv || { echo "netlist: no $$cell in tb/unknown_start_cells.sv"; rm -f $@; exit 1; }; \
	done; true

# Verilator rejects the tristate test of the yosys I/O buffer model, so its runs use the same cells
# without TRELLIS_IO and the project's own buffer model.
$(NETLIST_BUILD)/cells_two_state.v:
	@mkdir -p $(@D)
	{ awk '/^module TRELLIS_IO/ {skip = 1} !skip {print} skip && /^endmodule/ {skip = 0}' \
	    $(NETLIST_CELLS)/common_sim.vh; echo '`include "ccu2c_sim.vh"'; } > $@
	@grep -q "^module TRELLIS_FF" $@ || { echo "netlist: no TRELLIS_FF model in common_sim.vh"; rm -f $@; exit 1; }
	@! grep -q "^module TRELLIS_IO" $@ || { echo "netlist: TRELLIS_IO model left in"; rm -f $@; exit 1; }

netlist: $(NETLIST_BUILD)/bridge_top.v

# Block RAM model on its own: a write with an unknown enable or address must spoil what it may reach
.PHONY: four-state-models

four-state-models: tb/dp16kd.sv tb/dp16kd_tb.sv
	@mkdir -p $(NETLIST_BUILD)
	iverilog -g2012 -DSTART_BIT=1\'bx -o $(NETLIST_BUILD)/dp16kd_tb.vvp -s dp16kd_tb tb/dp16kd.sv tb/dp16kd_tb.sv
	vvp -n $(NETLIST_BUILD)/dp16kd_tb.vvp | tee $(NETLIST_BUILD)/dp16kd_tb.log
	@grep -q "^dp16kd-model: passed" $(NETLIST_BUILD)/dp16kd_tb.log

# Record the pins of one top-level case: traffic, a whole-bridge reset in mid-traffic, and traffic
# again. The four-state run replays its inputs into the netlist.
# The reset waits for 150 messages from the bridge, so that the SRAM is written well before it.
FOUR_STATE_CASE ?= no_collide bridge 13 4000 150
FOUR_STATE_RECORD := $(NETLIST_BUILD)/pins.txt

# The top-level testbench of mk/tb.mk, named here because that file is read after this one
FOUR_STATE_TB := $(BUILD)/tb/top/Vtb_top

$(FOUR_STATE_RECORD): $(FOUR_STATE_TB) mk/netlist.mk
	@mkdir -p $(@D)
	@echo "four-state: record the pins of $(FOUR_STATE_CASE)"
	set -- $(FOUR_STATE_CASE); timeout 3600 $(FOUR_STATE_TB) +scenario=$$1 +inject=$$2 +seed=$$3 +timeout_us=$$4 \
	  +reset_after_messages=$$5 \
	  +record_pins=$@.part < /dev/null > $(NETLIST_BUILD)/record.log 2>&1 \
	  || { tail -20 $(NETLIST_BUILD)/record.log; rm -f $@.part; exit 1; }
	@tail -1 $(NETLIST_BUILD)/record.log
	mv $@.part $@

# Icarus run of the netlist from unknown flip-flops and RAMs, with the pins checked for unknown
# values through traffic and after a reset that follows it
$(NETLIST_BUILD)/four_state.vvp: $(NETLIST_BUILD)/bridge_top.v $(NETLIST_BUILD)/cells.v tb/unknown_start_cells.sv \
  $(NETLIST_PRIMITIVES) tb/four_state_tb.sv
	@echo "four-state: iverilog of the netlist (about 15 minutes)"
	iverilog -g2012 -DSTART_BIT=1\'bx -o $@ -s four_state_tb -I $(NETLIST_CELLS) $(NETLIST_BUILD)/cells.v \
	  tb/unknown_start_cells.sv $(NETLIST_PRIMITIVES) $(NETLIST_BUILD)/bridge_top.v tb/four_state_tb.sv \
	  > $(NETLIST_BUILD)/iverilog.log 2>&1 || { grep -v warning $(NETLIST_BUILD)/iverilog.log | tail -20; exit 1; }

# The SRAM is written from 60 us, the whole-bridge reset of the case comes at 69 us and the SRAM is
# written again from 127.5 us, so the run ends at 140 us. Icarus takes about 1.9 us of it a minute.
FOUR_STATE_ARGS ?= +end_ns=140000

four-state: $(NETLIST_BUILD)/four_state.vvp $(FOUR_STATE_RECORD)
	timeout 14400 vvp -n $< +record=$(FOUR_STATE_RECORD) $(FOUR_STATE_ARGS) | tee $(NETLIST_BUILD)/four_state.log
	@grep -q "^four-state: passed" $(NETLIST_BUILD)/four_state.log

# Planted fault: the reset of one register taken out in a copy of the netlist, which the four-state
# run must report as unknown pins. The read pointer of requester link 0's elastic buffer counts from
# its reset, so without it the pointer and the lanes that it feeds stay unknown.
FOUR_STATE_PLANT_REGISTER ?= link_io[0].left_side.u_buffer.read_pointer_TRELLIS_FF_Q
FOUR_STATE_PLANT_PIN      ?= req0_tx_data_p
FOUR_STATE_PLANTED        := $(NETLIST_BUILD)/planted

.PHONY: four-state-planted

four-state-planted: $(NETLIST_BUILD)/bridge_top.v $(NETLIST_BUILD)/cells.v tb/unknown_start_cells.sv \
  $(NETLIST_PRIMITIVES) tb/four_state_tb.sv $(FOUR_STATE_RECORD)
	@mkdir -p $(FOUR_STATE_PLANTED)
	@echo "four-state-planted: take the reset out of $(FOUR_STATE_PLANT_REGISTER)"
	python3 scripts/unreset_register.py $(NETLIST_BUILD)/bridge_top.v "$(FOUR_STATE_PLANT_REGISTER)" \
	  $(FOUR_STATE_PLANTED)/bridge_top.v
	iverilog -g2012 -DSTART_BIT=1\'bx -o $(FOUR_STATE_PLANTED)/four_state.vvp -s four_state_tb -I $(NETLIST_CELLS) \
	  $(NETLIST_BUILD)/cells.v tb/unknown_start_cells.sv $(NETLIST_PRIMITIVES) $(FOUR_STATE_PLANTED)/bridge_top.v \
	  tb/four_state_tb.sv > $(FOUR_STATE_PLANTED)/iverilog.log 2>&1 \
	  || { grep -v warning $(FOUR_STATE_PLANTED)/iverilog.log | tail -20; exit 1; }
	timeout 14400 vvp -n $(FOUR_STATE_PLANTED)/four_state.vvp +record=$(FOUR_STATE_RECORD) +end_ns=20000 \
	  | tee $(FOUR_STATE_PLANTED)/four_state.log || true
	@if grep -q "^four-state: $(FOUR_STATE_PLANT_PIN)\[[0-9]*\] unknown in" $(FOUR_STATE_PLANTED)/four_state.log; then \
	  echo "four-state-planted: the missing reset was caught"; \
	else \
	  echo "four-state-planted: the missing reset was not caught"; exit 1; \
	fi

# Top-level testbench on the netlist. The probes of the core's internal signals are left out
# (NETLIST), and the logic cell models replace the I/O buffer and register models.
NETLIST_TB := $(NETLIST_BUILD)/smoke/Vtb_top

# Expand the partner's sources a second time, because mk/tb.mk, which names them, is read after this file
.SECONDEXPANSION:

$(NETLIST_TB): $(NETLIST_BUILD)/bridge_top.v $(NETLIST_BUILD)/cells_two_state.v tb/trellis_io.sv $(NETLIST_PRIMITIVES) \
  $$(TB_PARTNER) tb/link_pin_monitor.sv tb/latency_monitor.sv tb/sram_part.sv tb/tb_top.sv $$(MODEL_DPI_SOURCES)
	@test -n "$(TB_PARTNER)" -a -n "$(MODEL_DPI_SOURCES)" || { echo "netlist-smoke: no partner or model sources"; exit 1; }
	@mkdir -p $(@D)
	@echo "netlist-smoke: verilator build of the testbench on the netlist"
	$(TB_VERILATOR) -DNETLIST -Wno-lint -Wno-style -Wno-MULTIDRIVEN -I$(NETLIST_CELLS) --top-module tb_top \
	  --Mdir $(@D) -CFLAGS -I$(CURDIR)/model/cpp $(NETLIST_BUILD)/cells_two_state.v tb/trellis_io.sv $(NETLIST_PRIMITIVES) \
	  $(NETLIST_BUILD)/bridge_top.v $(TB_PARTNER) tb/link_pin_monitor.sv tb/latency_monitor.sv tb/sram_part.sv \
	  tb/tb_top.sv $(abspath $(MODEL_DPI_SOURCES)) > $(@D)/verilator.log 2>&1 || { tail -40 $(@D)/verilator.log; exit 1; }

netlist-smoke: $(NETLIST_TB)
	$(call run_tb,$(NETLIST_TB),tests/cases/tb_netlist.txt)
