# Out-of-context clocks of the management port: about a third above 50 MHz, and 120 MHz for the core-side cells
create_clock -period 14.925 [get_ports clk]
create_clock -period 8.333 [get_ports core_clk]
