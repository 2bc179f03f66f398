`verilator_config

// Unused outputs of device cells
lint_off -rule PINCONNECTEMPTY -file "*rtl/top/*.sv"

// The device cells take the DDR reset asynchronously, and some of their models sample it on a clock
lint_off -rule SYNCASYNCNET -file "*rtl/top/bridge_top.sv" -match "*ddr_reset*"

// The epoch register is cleared synchronously by the core's whole-bridge reset, which also resets the core's reset cells
lint_off -rule SYNCASYNCNET -file "*rtl/top/bridge_top.sv" -match "*core_bridge_reset*"

// Each endpoint's hold chain takes the core reset asynchronously, so it asserts at once; the core units take it on core_clk
lint_off -rule SYNCASYNCNET -file "*rtl/top/bridge_top.sv" -match "*'bridge_top.core_reset'*"

// The resend timeout has no load until the retention unit is built
lint_off -rule UNUSEDSIGNAL -file "*rtl/top/bridge_top.sv" -match "*resend_timeout*"
