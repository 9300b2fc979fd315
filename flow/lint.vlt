`verilator_config

// The behavioural PLL model waits on delays that are never zero.
lint_off -rule ZERODLY -file "*rtl/shell/pll_main.sv"

// Each slave has its own select, so the bridge's common request and the
// upper address bits are not needed at the top.
lint_off -rule UNUSEDSIGNAL -file "*rtl/top.sv" -match "*'bus_req'*"
lint_off -rule UNUSEDSIGNAL -file "*rtl/top.sv" -match "*'bus_addr'[15:10]*"

// The engine's accept and commit events serve the testbench only, and the
// shell status counts clock losses from the synchronized flags rather than
// from the monitors' own counts.
lint_off -rule PINCONNECTEMPTY -file "*rtl/top.sv" -match "*'accept_*"
lint_off -rule PINCONNECTEMPTY -file "*rtl/top.sv" -match "*'commit_*"
lint_off -rule PINCONNECTEMPTY -file "*rtl/top.sv" -match "*'loss_count'*"

// Package constants are shared with the model and the testbenches, so not
// every one is used in the design.
lint_off -rule UNUSEDPARAM -file "*rtl/engine/engine_pkg.sv"
lint_off -rule UNUSEDPARAM -file "*rtl/shell/host_pkg.sv"

// Every released domain reset is also read back as status through a
// two-flop synchronizer in the shell status block.
lint_off -rule SYNCASYNCNET -file "*rtl/shell/reset_sync.sv" -match "*'top.*.stable'*"
lint_off -rule SYNCASYNCNET -file "*rtl/shell/sync_bit.sv" -match "*'top.status.*cdc_reset_state__d'*"

// The device reset and a receive clock's loss clear asynchronously the
// logic that keeps its state through a soft reset. The synchronizers and the
// FIFO handshakes on the same nets take them at a clock edge.
lint_off -rule SYNCASYNCNET -file "*rtl/shell/packet_port.sv" -match "*_rst_n'*"
lint_off -rule SYNCASYNCNET -file "*rtl/top.sv" -match "*'top.cfg_rst_n'*"
lint_off -rule SYNCASYNCNET -file "*rtl/top.sv" -match "*'top.osc_rst_n'*"
lint_off -rule SYNCASYNCNET -file "*rtl/top.sv" -match "*_device_rst_n'*"
lint_off -rule SYNCASYNCNET -file "*rtl/top.sv" -match "*device_lost_rst_n'*"

// The FIFO's storage style reaches Yosys only through an attribute.
lint_off -rule UNUSEDPARAM -file "*rtl/shell/async_fifo.sv" -match "*'RAM_STYLE'*"

// The engine and USB reset levels are also read as status through a two-flop
// synchronizer in the host bridge and the trace store.
lint_off -rule SYNCASYNCNET -file "*" -match "*'eng_rst_n'*"
lint_off -rule SYNCASYNCNET -file "*rtl/top.sv" -match "*'top.bridge_eng_rst_n'*"
lint_off -rule SYNCASYNCNET -file "*rtl/top.sv" -match "*'top.trace_eng_rst_n'*"
lint_off -rule SYNCASYNCNET -file "*" -match "*'usb_rst_n'*"
