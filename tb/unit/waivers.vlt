`verilator_config

// The package is shared with the engine, which uses the rest of it.
lint_off -rule UNUSEDPARAM -file "*rtl/engine/engine_pkg.sv"

// RAM_STYLE is read only by synthesis, through an attribute.
lint_off -rule UNUSEDPARAM -file "*rtl/shell/async_fifo.sv" -match "*'RAM_STYLE'*"

// The packet counters take the synchronized device reset as a synchronous clear.
lint_off -rule SYNCASYNCNET -file "*rtl/shell/reset_sync.sv" -match "*cdc_config_reset.stable*"
