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
# cells and the carry chain are used, with the project's own DP16KD model.
$(NETLIST_BUILD)/cells.v:
	@mkdir -p $(@D)
	test -s $(NETLIST_CELLS)/common_sim.vh -a -s $(NETLIST_CELLS)/ccu2c_sim.vh
	{ echo '`include "common_sim.vh"'; echo '`include "ccu2c_sim.vh"'; } > $@

# Verilator rejects the tristate test of the yosys I/O buffer model, so its runs use the same cells
# without TRELLIS_IO and the project's own buffer model.
$(NETLIST_BUILD)/cells_two_state.v:
	@mkdir -p $(@D)
	{ awk '/^module TRELLIS_IO/ {skip = 1} !skip {print} skip && /^endmodule/ {skip = 0}' \
	    $(NETLIST_CELLS)/common_sim.vh; echo '`include "ccu2c_sim.vh"'; } > $@
	@grep -q "^module TRELLIS_FF" $@ || { echo "netlist: no TRELLIS_FF model in common_sim.vh"; rm -f $@; exit 1; }
	@! grep -q "^module TRELLIS_IO" $@ || { echo "netlist: TRELLIS_IO model left in"; rm -f $@; exit 1; }

netlist: $(NETLIST_BUILD)/bridge_top.v

# Icarus run of the netlist with every output pin checked for unknown values after reset
$(NETLIST_BUILD)/four_state.vvp: $(NETLIST_BUILD)/bridge_top.v $(NETLIST_BUILD)/cells.v $(NETLIST_PRIMITIVES) tb/four_state_tb.sv
	@echo "four-state: iverilog of the netlist (about 15 minutes)"
	iverilog -g2012 -o $@ -s four_state_tb -I $(NETLIST_CELLS) $(NETLIST_BUILD)/cells.v $(NETLIST_PRIMITIVES) \
	  $(NETLIST_BUILD)/bridge_top.v tb/four_state_tb.sv > $(NETLIST_BUILD)/iverilog.log 2>&1 \
	  || { grep -v warning $(NETLIST_BUILD)/iverilog.log | tail -20; exit 1; }

four-state: $(NETLIST_BUILD)/four_state.vvp
	timeout 5400 vvp -n $< $(FOUR_STATE_ARGS) | tee $(NETLIST_BUILD)/four_state.log
	@grep -q "^four-state: passed" $(NETLIST_BUILD)/four_state.log

# Top-level testbench on the netlist. The probes of the core's internal signals are left out
# (NETLIST), and the logic cell models replace the I/O buffer and register models.
NETLIST_TB := $(NETLIST_BUILD)/smoke/Vtb_top

$(NETLIST_TB): $(NETLIST_BUILD)/bridge_top.v $(NETLIST_BUILD)/cells_two_state.v tb/trellis_io.sv $(NETLIST_PRIMITIVES) \
  $(TB_PARTNER) tb/link_pin_monitor.sv tb/latency_monitor.sv tb/sram_part.sv tb/tb_top.sv $(MODEL_DPI_SOURCES)
	@mkdir -p $(@D)
	@echo "netlist-smoke: verilator build of the testbench on the netlist"
	$(TB_VERILATOR) -DNETLIST -Wno-lint -Wno-style -Wno-MULTIDRIVEN -I$(NETLIST_CELLS) --top-module tb_top \
	  --Mdir $(@D) -CFLAGS -I$(CURDIR)/model/cpp $(NETLIST_BUILD)/cells_two_state.v tb/trellis_io.sv $(NETLIST_PRIMITIVES) \
	  $(NETLIST_BUILD)/bridge_top.v $(TB_PARTNER) tb/link_pin_monitor.sv tb/latency_monitor.sv tb/sram_part.sv \
	  tb/tb_top.sv $(abspath $(MODEL_DPI_SOURCES)) > $(@D)/verilator.log 2>&1 || { tail -40 $(@D)/verilator.log; exit 1; }

netlist-smoke: $(NETLIST_TB)
	$(call run_tb,$(NETLIST_TB),tests/cases/tb_netlist.txt)
