# Out-of-context clocks of the SRAM controller, a third above the 120 MHz SRAM and 90 MHz core clocks
create_clock -period 6.250 [get_ports sram_clk]
create_clock -period 6.250 [get_ports sram_cap_clk]
create_clock -period 8.333 [get_ports core_clk]
