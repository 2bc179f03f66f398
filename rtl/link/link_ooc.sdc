# Out-of-context clocks of the link endpoint, about a third above the 150 MHz link and 90 MHz core clocks
create_clock -period 5.000 [get_ports rx_clk]
create_clock -period 5.000 [get_ports tx_clk]
create_clock -period 8.333 [get_ports core_clk]
