`verilator_config
// The primitive models are simulation code that stands in for device cells, so only the design is linted
lint_off -file "*tb/primitives/*"
