`verilator_config
// Counters of units not read by the management port stay open
lint_off -rule PINCONNECTEMPTY -file "*rtl/core/bridge_core.sv"
// The epoch keeps its power-up value through a core reset, so it has an initial value and no reset
lint_off -rule PROCASSINIT -file "*rtl/core/bridge_core.sv"
