# Out-of-context clocks of the management port: about a third above 50 MHz, 120 MHz for the core-side cells
# and 33 MHz for the reset controller on the 25 MHz reference
create_clock -period 14.925 [get_ports clk]
create_clock -period 8.333 [get_ports core_clk]
create_clock -period 30.000 [get_ports ref_clk]
