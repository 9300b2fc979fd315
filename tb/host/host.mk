HOST_BUILD ?= build/host

HOST_LIBRARY = rtl/shell/sync_bit.sv rtl/shell/async_fifo.sv

HOST_BRIDGE_RTL = rtl/engine/engine_pkg.sv rtl/shell/host_pkg.sv $(HOST_LIBRARY) \
                  rtl/shell/host_ft245.sv rtl/shell/host_usb_framer.sv \
                  rtl/shell/host_command.sv rtl/shell/host_bridge.sv

TRACE_STORE_RTL = rtl/engine/engine_pkg.sv $(HOST_LIBRARY) \
                  rtl/shell/trace_handshake.sv rtl/shell/trace_window.sv \
                  rtl/shell/sdram_ctrl.sv rtl/shell/trace_store.sv

HOST_BRIDGE_TB = tb/models/ft232h_model.sv tb/host/tb_bus_slave.sv tb/host/host_bridge_tb.sv
TRACE_STORE_TB = tb/models/sdram_model.sv tb/host/trace_store_tb.sv

.PHONY: host-test host-lint host-sim host-synth

host-test: host-lint host-sim

host-lint:
	mkdir -p $(HOST_BUILD)
	verilator --lint-only -Wall tb/host/lint.vlt $(HOST_BRIDGE_RTL) --top-module host_bridge
	verilator --lint-only -Wall tb/host/lint.vlt $(TRACE_STORE_RTL) --top-module trace_store
	iverilog -g2012 -o $(HOST_BUILD)/host_bridge.vvp -s host_bridge $(HOST_BRIDGE_RTL)
	iverilog -g2012 -o $(HOST_BUILD)/trace_store.vvp -s trace_store $(TRACE_STORE_RTL)

host-sim: $(HOST_BUILD)/host_bridge_tb.log $(HOST_BUILD)/trace_store_tb.log

$(HOST_BUILD)/host_bridge_tb.log: $(HOST_BRIDGE_RTL) $(HOST_BRIDGE_TB)
	mkdir -p $(HOST_BUILD)
	iverilog -g2012 -o $(HOST_BUILD)/host_bridge_tb.vvp -s host_bridge_tb $(HOST_BRIDGE_RTL) $(HOST_BRIDGE_TB)
	cd $(HOST_BUILD) && vvp -n host_bridge_tb.vvp > host_bridge_tb.out
	grep -q '^PASS host_bridge_tb' $(HOST_BUILD)/host_bridge_tb.out
	mv $(HOST_BUILD)/host_bridge_tb.out $@

$(HOST_BUILD)/trace_store_tb.log: $(TRACE_STORE_RTL) $(TRACE_STORE_TB)
	mkdir -p $(HOST_BUILD)
	iverilog -g2012 -o $(HOST_BUILD)/trace_store_tb.vvp -s trace_store_tb $(TRACE_STORE_RTL) $(TRACE_STORE_TB)
	cd $(HOST_BUILD) && vvp -n trace_store_tb.vvp > trace_store_tb.out
	grep -q '^PASS trace_store_tb' $(HOST_BUILD)/trace_store_tb.out
	mv $(HOST_BUILD)/trace_store_tb.out $@

host-synth:
	mkdir -p $(HOST_BUILD)
	TMPDIR=/tmp yosys -q -l $(HOST_BUILD)/synth_host_bridge.log \
	  -p "read_verilog -lib +/ecp5/cells_ff.vh +/ecp5/cells_io.vh; read_slang -DFPGA_MACROS $(HOST_BRIDGE_RTL) --top host_bridge; synth_ecp5 -nowidelut -top host_bridge; tee -o $(HOST_BUILD)/synth_host_bridge.txt stat"
	TMPDIR=/tmp yosys -q -l $(HOST_BUILD)/synth_trace_store.log \
	  -p "read_slang -DFPGA_MACROS $(TRACE_STORE_RTL) --top trace_store; synth_ecp5 -nowidelut -top trace_store; tee -o $(HOST_BUILD)/synth_trace_store.txt stat"
	python3 tb/host/synth_budget.py $(HOST_BUILD)/synth_host_bridge.txt 2
	python3 tb/host/synth_budget.py $(HOST_BUILD)/synth_trace_store.txt 25

.PHONY: host-pnr

host-pnr: $(HOST_BUILD)/pnr_host_bridge.log $(HOST_BUILD)/pnr_trace_store.log

# Out of context the pin flops have no I/O cell to go to, so they lose their
# syn_useioff attribute and are placed in the fabric.
$(HOST_BUILD)/pnr_host_bridge.log: $(HOST_BRIDGE_RTL) tb/host/ooc_clocks.py
	mkdir -p $(HOST_BUILD)
	TMPDIR=/tmp yosys -q -p "read_verilog -lib +/ecp5/cells_ff.vh +/ecp5/cells_io.vh; read_slang -DFPGA_MACROS $(HOST_BRIDGE_RTL) --top host_bridge; synth_ecp5 -nowidelut -top host_bridge; setattr -unset syn_useioff t:TRELLIS_FF; write_json $(HOST_BUILD)/host_bridge.json"
	nextpnr-ecp5 --85k --package CABGA381 --speed 8 --out-of-context --placer static --seed 1 \
	  --json $(HOST_BUILD)/host_bridge.json --pre-pack tb/host/ooc_clocks.py -l $(HOST_BUILD)/pnr_host_bridge.out
	mv $(HOST_BUILD)/pnr_host_bridge.out $@

$(HOST_BUILD)/pnr_trace_store.log: $(TRACE_STORE_RTL) tb/host/ooc_clocks.py
	mkdir -p $(HOST_BUILD)
	TMPDIR=/tmp yosys -q -p "read_slang -DFPGA_MACROS $(TRACE_STORE_RTL) --top trace_store; synth_ecp5 -nowidelut -top trace_store -json $(HOST_BUILD)/trace_store.json"
	nextpnr-ecp5 --85k --package CABGA381 --speed 8 --out-of-context --placer static --seed 1 \
	  --json $(HOST_BUILD)/trace_store.json --pre-pack tb/host/ooc_clocks.py -l $(HOST_BUILD)/pnr_trace_store.out
	mv $(HOST_BUILD)/pnr_trace_store.out $@

.PHONY: host-test-verilator

HOST_VERILATOR = verilator --binary --timing -O1 -Wno-fatal -Wno-lint -Wno-style -Wno-TIMESCALEMOD

host-test-verilator:
	mkdir -p $(HOST_BUILD)
	$(HOST_VERILATOR) --top-module host_bridge_tb -Mdir $(HOST_BUILD)/verilator_host $(HOST_BRIDGE_RTL) $(HOST_BRIDGE_TB)
	$(HOST_BUILD)/verilator_host/Vhost_bridge_tb > $(HOST_BUILD)/verilator_host_bridge_tb.log
	grep -q '^PASS host_bridge_tb' $(HOST_BUILD)/verilator_host_bridge_tb.log
	$(HOST_VERILATOR) --top-module trace_store_tb -Mdir $(HOST_BUILD)/verilator_trace $(TRACE_STORE_RTL) $(TRACE_STORE_TB)
	$(HOST_BUILD)/verilator_trace/Vtrace_store_tb > $(HOST_BUILD)/verilator_trace_store_tb.log
	grep -q '^PASS trace_store_tb' $(HOST_BUILD)/verilator_trace_store_tb.log
