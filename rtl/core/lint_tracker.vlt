`verilator_config

// The shared package serves every unit of the bridge, and the tracker uses only part of it.
lint_off -rule UNUSEDPARAM -file "*bridge_pkg.sv"
lint_off -rule UNUSEDSIGNAL -file "*bridge_pkg.sv"

// Only the entry and node ready queues use the second entry of a tracker queue, so the
// other queues leave that output open.
lint_off -rule PINCONNECTEMPTY -file "*tracker_slice.sv"
