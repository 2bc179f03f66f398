`verilator_config

// The shared package holds constants and functions for every unit; the link uses some of them
lint_off -rule UNUSEDPARAM -file "*rtl/pkg/bridge_pkg.sv"
lint_off -rule UNUSEDSIGNAL -file "*rtl/pkg/bridge_pkg.sv" -match "*'line'*"

// The disparity flag tables keep a few fields of each code that split10 decodes
lint_off -rule UNUSEDSIGNAL -file "*rtl/link/link_base_pkg.sv" -match "*'p'*"

// Status outputs of generic crossing blocks that the endpoint does not need are left open
lint_off -rule PINCONNECTEMPTY -file "*rtl/link/link_endpoint.sv"

// Crossing words carry spare bits (last, long, class) that not every reader needs
lint_off -rule UNUSEDSIGNAL -file "*rtl/link/link_rx_queue_reader.sv" -match "*'read_data'*"
lint_off -rule UNUSEDSIGNAL -file "*rtl/link/link_tx_fifo_source.sv" -match "*'read_data'*"
lint_off -rule UNUSEDSIGNAL -file "*rtl/link/link_tx_sorter.sv" -match "*'read_data'*"

// Ports and signals that only one kind of link uses (KIND 0 requester, KIND 1 fabric)
lint_off -rule UNUSEDSIGNAL -file "*rtl/link/link_endpoint.sv" -match "*'source_active'*"
lint_off -rule UNUSEDSIGNAL -file "*rtl/link/link_endpoint.sv" -match "*'source_done_long'*"
lint_off -rule UNUSEDSIGNAL -file "*rtl/link/link_endpoint.sv" -match "*'core_in_reset_tx'*"
lint_off -rule UNUSEDSIGNAL -file "*rtl/link/link_endpoint.sv" -match "*'grant_total_core'*"
lint_off -rule UNUSEDSIGNAL -file "*rtl/link/link_endpoint.sv" -match "*'epoch'*"
lint_off -rule UNUSEDSIGNAL -file "*rtl/link/link_endpoint.sv" -match "*'rxq_ready'*"
lint_off -rule UNUSEDSIGNAL -file "*rtl/link/link_endpoint.sv" -match "*'lane_ready'*"
lint_off -rule UNUSEDSIGNAL -file "*rtl/link/link_endpoint.sv" -match "*'payload_ready'*"
lint_off -rule UNUSEDSIGNAL -file "*rtl/link/link_endpoint.sv" -match "*'count_malformed_rx'*"
lint_off -rule UNUSEDSIGNAL -file "*rtl/link/link_endpoint.sv" -match "*'lane_write'*"
lint_off -rule UNUSEDSIGNAL -file "*rtl/link/link_endpoint.sv" -match "*'lane_publish'*"
lint_off -rule UNUSEDSIGNAL -file "*rtl/link/link_endpoint.sv" -match "*'lane_data'*"
lint_off -rule UNUSEDSIGNAL -file "*rtl/link/link_endpoint.sv" -match "*'payload_write'*"
lint_off -rule UNUSEDSIGNAL -file "*rtl/link/link_endpoint.sv" -match "*'payload_publish'*"
lint_off -rule UNUSEDSIGNAL -file "*rtl/link/link_endpoint.sv" -match "*'payload_rewind'*"
lint_off -rule UNUSEDSIGNAL -file "*rtl/link/link_endpoint.sv" -match "*'payload_word'*"
