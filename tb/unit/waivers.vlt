`verilator_config

// The package is shared with the engine, which uses the rest of it.
lint_off -rule UNUSEDPARAM -file "*rtl/engine/engine_pkg.sv"

// RAM_STYLE is read only by synthesis, through an attribute.
lint_off -rule UNUSEDPARAM -file "*rtl/shell/async_fifo.sv" -match "*'RAM_STYLE'*"

// The packet counters take the synchronized device reset as a synchronous clear.
lint_off -rule SYNCASYNCNET -file "*rtl/shell/reset_sync.sv" -match "*cdc_config_reset.stable*"

// The device reset and a receive clock's loss clear asynchronously the logic
// that keeps its state through a soft reset. The synchronizers and the FIFO
// handshakes on the same nets take them at a clock edge.
lint_off -rule SYNCASYNCNET -file "*rtl/shell/packet_port.sv" -match "*_rst_n'*"
lint_off -rule SYNCASYNCNET -file "*rtl/shell/clock_monitor.sv" -match "*osc_rst_n'*"
