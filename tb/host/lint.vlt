`verilator_config
// Package constants are shared by every unit and need not all be used here.
lint_off -rule UNUSEDPARAM -file "*rtl/engine/engine_pkg.sv"
lint_off -rule UNUSEDPARAM -file "*rtl/shell/host_pkg.sv"
// RAM_STYLE is read only by a synthesis attribute, which Verilator does not count as a use.
lint_off -rule UNUSEDPARAM -file "*rtl/shell/async_fifo.sv" -match "*RAM_STYLE*"
// The engine and USB reset levels are also read as status through a two-flop synchronizer.
lint_off -rule SYNCASYNCNET -file "*rtl/shell/host_bridge.sv" -match "*'eng_rst_n'*"
lint_off -rule SYNCASYNCNET -file "*rtl/shell/trace_store.sv" -match "*'usb_rst_n'*"
