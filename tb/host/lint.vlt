`verilator_config
// Package constants are shared by every unit and need not all be used here.
lint_off -rule UNUSEDPARAM -file "*rtl/engine/engine_pkg.sv"
lint_off -rule UNUSEDPARAM -file "*rtl/shell/host_pkg.sv"
// RAM_STYLE is read only by a synthesis attribute, which Verilator does not count as a use.
lint_off -rule UNUSEDPARAM -file "*rtl/shell/async_fifo.sv" -match "*RAM_STYLE*"
