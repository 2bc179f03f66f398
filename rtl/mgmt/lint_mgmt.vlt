`verilator_config

// The management port leaves open the update and busy outputs of its crossing cells, which only a domain needs
lint_off -rule PINCONNECTEMPTY -file "*rtl/mgmt/mgmt_port.sv"

// The timing wrapper leaves open the same status outputs
lint_off -rule PINCONNECTEMPTY -file "*tests/mgmt_dev/mgmt_ooc.sv"

// The reset controller leaves open the busy output of its clearing crossing
lint_off -rule PINCONNECTEMPTY -file "*rtl/mgmt/reset_controller.sv"

// The core monitor takes one message type from the shared package
lint_off -rule UNUSEDPARAM -file "*rtl/pkg/bridge_pkg.sv"
lint_off -rule UNUSEDSIGNAL -file "*rtl/pkg/bridge_pkg.sv"

// The reference domain has no reset but its configured initial values
lint_off -rule PROCASSINIT -file "*rtl/mgmt/reset_controller.sv" -match "*power_up*"

// Only the core's counters raise interrupts through their bank's change flags
lint_off -rule PINCONNECTEMPTY -file "*rtl/mgmt/receive_monitor.sv" -match "*'changed'*"
lint_off -rule PINCONNECTEMPTY -file "*rtl/mgmt/transmit_monitor.sv" -match "*'changed'*"
