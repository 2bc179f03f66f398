`verilator_config

// The shared package serves every unit of the bridge, and the tracker uses only part of it.
lint_off -rule UNUSEDPARAM -file "*bridge_pkg.sv"
lint_off -rule UNUSEDSIGNAL -file "*bridge_pkg.sv"

// A line key leaves out the bits that its bucket already fixes.
lint_off -rule UNUSEDSIGNAL -file "*tracker_slice.sv" -match "*function variable*'line'*"
