# Synthesized netlist: four-state run

NETLIST_BUILD      := $(BUILD)/netlist
NETLIST_CELLS      := $(shell yosys-config --datdir)/lattice
NETLIST_PRIMITIVES := tb/primitives/clkdivf.sv tb/primitives/delayf.sv tb/primitives/eclksyncb.sv \
                      tb/primitives/ehxplll.sv tb/primitives/iddrx2f.sv tb/primitives/oddrx1f.sv \
                      tb/primitives/oddrx2f.sv tb/primitives/transport_delay.sv

.PHONY: netlist four-state

$(NETLIST_BUILD)/bridge_top.v: $(FLOW_BUILD)/bridge_top.json
	@mkdir -p $(@D)
	@echo "netlist: write_verilog of the synthesized bridge_top"
	yosys -q -p "read_json $<; write_verilog -noattr $@"

# Take the logic cell models from yosys at run time. Its cells_sim_ecp5.v includes the flip-flop and
# I/O wrappers twice, which a simulator rejects, so only the common cells, the carry chain and DP16KD
# are used.
$(NETLIST_BUILD)/cells.v:
	@mkdir -p $(@D)
	test -s $(NETLIST_CELLS)/cells_sim_ecp5.v -a -s $(NETLIST_CELLS)/common_sim.vh
	{ echo '`include "common_sim.vh"'; echo '`include "ccu2c_sim.vh"'; \
	  awk '/^module DP16KD/ {p = 1} p {print} p && /^endmodule/ {exit}' $(NETLIST_CELLS)/cells_sim_ecp5.v; } > $@
	@grep -q "^endmodule" $@ || { echo "netlist: no DP16KD model in cells_sim_ecp5.v"; rm -f $@; exit 1; }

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
