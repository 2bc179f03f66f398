`verilator_config

// The management port leaves open the update and busy outputs of its crossing cells, which only a domain needs
lint_off -rule PINCONNECTEMPTY -file "*rtl/mgmt/mgmt_port.sv"

// The timing wrapper leaves open the same status outputs
lint_off -rule PINCONNECTEMPTY -file "*tests/mgmt_dev/mgmt_ooc.sv"
