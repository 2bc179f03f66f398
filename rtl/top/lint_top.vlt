`verilator_config

// Unused outputs of device cells, and capture registers that have no load yet
lint_off -rule PINCONNECTEMPTY -file "*rtl/top/*.sv"

// The device cells take the DDR reset asynchronously, and some of their models sample it on a clock
lint_off -rule SYNCASYNCNET -file "*rtl/top/bridge_top.sv" -match "*ddr_reset*"
