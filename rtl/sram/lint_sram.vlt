`verilator_config

// The generic crossing FIFOs report fill levels and in-reset flags in both domains. The controller
// takes the SRAM in-reset flag from the command FIFO and the free space of the read-data FIFO only.
lint_off -rule UNUSEDSIGNAL -file "*rtl/sram/sram_controller.sv" -match "*'command_fifo_free'*"
lint_off -rule UNUSEDSIGNAL -file "*rtl/sram/sram_controller.sv" -match "*'data_fifo_free'*"
lint_off -rule UNUSEDSIGNAL -file "*rtl/sram/sram_controller.sv" -match "*_in_reset'*"

// The sequencer reserves room in the read-data FIFO before it starts a read burst, so the FIFO
// never refuses a word
lint_off -rule UNUSEDSIGNAL -file "*rtl/sram/sram_controller.sv" -match "*'read_fifo_ready'*"
