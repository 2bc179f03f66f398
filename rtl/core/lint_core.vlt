`verilator_config

// Shared package
// Every unit imports the whole package and uses only some of its constants.
lint_off -rule UNUSEDPARAM -file "*bridge_pkg.sv"
// The port and bucket functions read only some bits of the line address by definition.
lint_off -rule UNUSEDSIGNAL -file "*bridge_pkg.sv" -match "*function variable*"
