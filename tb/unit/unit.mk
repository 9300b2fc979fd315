# Unit checks of the packet path and the clock-crossing library.
# Included from the top Makefile; every path is relative to the repository root.

UNIT_BUILD   := build/unit
PACKET_BUILD := build/packet

UNIT_CROSSING_RTL := rtl/shell/sync_bit.sv rtl/shell/reset_sync.sv rtl/shell/async_fifo.sv \
                     rtl/shell/clock_monitor.sv
UNIT_PACKET_RTL   := rtl/engine/engine_pkg.sv $(UNIT_CROSSING_RTL) rtl/shell/rgmii_rx.sv \
                     rtl/shell/frame_parser.sv rtl/shell/speed_bridge.sv rtl/shell/rgmii_tx.sv \
                     rtl/shell/packet_port.sv
UNIT_SLICE_RTL    := rtl/engine/engine_pkg.sv rtl/shell/request_slice.sv
UNIT_MDIO_RTL     := $(BUILD_ID_PKG) rtl/shell/sync_bit.sv rtl/shell/mdio_master.sv rtl/shell/shell_status.sv
UNIT_WAIVERS      := tb/unit/waivers.vlt
UNIT_CLOCK_PAIRS  := 8:20 20:8 16.6:10 8:8.1

.PHONY: unit-test unit-lint unit-synth unit-planted tx-equiv tx-ooc mdio-test mdio-planted

unit-lint:
	mkdir -p $(UNIT_BUILD)
	for top in packet_port async_fifo clock_monitor reset_sync sync_bit; do \
	  verilator --lint-only -Wall $(UNIT_WAIVERS) $(UNIT_PACKET_RTL) --top-module $$top || exit 1; \
	done
	verilator --lint-only -Wall $(UNIT_WAIVERS) $(UNIT_SLICE_RTL) --top-module request_slice
	verilator --lint-only -Wall $(UNIT_WAIVERS) rtl/shell/mdio_master.sv --top-module mdio_master
	iverilog -g2012 -o $(UNIT_BUILD)/rtl_compile.vvp $(UNIT_PACKET_RTL)

unit-test: unit-lint
	iverilog -g2012 -o $(UNIT_BUILD)/async_fifo_tb.vvp $(UNIT_CROSSING_RTL) tb/unit/async_fifo_tb.sv
	for pair in $(UNIT_CLOCK_PAIRS); do \
	  vvp -n $(UNIT_BUILD)/async_fifo_tb.vvp +write_period=$${pair%%:*} +read_period=$${pair##*:} \
	    > $(UNIT_BUILD)/async_fifo_$$pair.log; \
	  tail -3 $(UNIT_BUILD)/async_fifo_$$pair.log; \
	  grep -qx PASS $(UNIT_BUILD)/async_fifo_$$pair.log || exit 1; \
	done
	iverilog -g2012 -o $(UNIT_BUILD)/packet_port_tb.vvp $(UNIT_PACKET_RTL) tb/unit/packet_port_tb.sv
	vvp -n $(UNIT_BUILD)/packet_port_tb.vvp +loss_frames=2 > $(UNIT_BUILD)/packet_port.log
	tail -16 $(UNIT_BUILD)/packet_port.log
	grep -qx PASS $(UNIT_BUILD)/packet_port.log
	iverilog -g2012 -o $(UNIT_BUILD)/request_slice_tb.vvp $(UNIT_SLICE_RTL) tb/unit/request_slice_tb.sv
	vvp -n $(UNIT_BUILD)/request_slice_tb.vvp > $(UNIT_BUILD)/request_slice.log
	tail -2 $(UNIT_BUILD)/request_slice.log
	grep -qx PASS $(UNIT_BUILD)/request_slice.log
	$(MAKE) --no-print-directory mdio-test

mdio-test:
	mkdir -p $(UNIT_BUILD)
	iverilog -g2012 -o $(UNIT_BUILD)/mdio_master_tb.vvp $(UNIT_MDIO_RTL) tb/unit/mdio_master_tb.sv
	vvp -n $(UNIT_BUILD)/mdio_master_tb.vvp > $(UNIT_BUILD)/mdio_master.log
	tail -2 $(UNIT_BUILD)/mdio_master.log
	grep -qx PASS $(UNIT_BUILD)/mdio_master.log

# Three broken management masters that the MDIO testbench must reject: a
# preamble of 31 ones, a frame one period short, and a refusal that ignores
# the PHY reset.
mdio-planted:
	mkdir -p $(UNIT_BUILD)/planted
	sed "s/32'hFFFF_FFFF, 2'b01/32'hFFFF_FFFE, 2'b01/" rtl/shell/mdio_master.sv \
	  > $(UNIT_BUILD)/planted/mdio_master_preamble.sv
	sed 's/localparam int PERIODS     = 64;/localparam int PERIODS     = 63;/' rtl/shell/mdio_master.sv \
	  > $(UNIT_BUILD)/planted/mdio_master_short.sv
	sed 's/ && !phy_held\[bus_wdata\[29:28\]\];/;/' rtl/shell/shell_status.sv \
	  > $(UNIT_BUILD)/planted/shell_status_held.sv
	! cmp -s rtl/shell/mdio_master.sv $(UNIT_BUILD)/planted/mdio_master_preamble.sv
	! cmp -s rtl/shell/mdio_master.sv $(UNIT_BUILD)/planted/mdio_master_short.sv
	! cmp -s rtl/shell/shell_status.sv $(UNIT_BUILD)/planted/shell_status_held.sv
	for bug in preamble short held; do \
	  master=rtl/shell/mdio_master.sv; status=rtl/shell/shell_status.sv; \
	  [ $$bug = held ] && status=$(UNIT_BUILD)/planted/shell_status_held.sv || \
	    master=$(UNIT_BUILD)/planted/mdio_master_$$bug.sv; \
	  iverilog -g2012 -o $(UNIT_BUILD)/planted/mdio_$$bug.vvp $(BUILD_ID_PKG) rtl/shell/sync_bit.sv \
	    $$master $$status tb/unit/mdio_master_tb.sv || exit 1; \
	  vvp -n $(UNIT_BUILD)/planted/mdio_$$bug.vvp > $(UNIT_BUILD)/planted/mdio_$$bug.log; \
	  echo "$$bug: $$(grep -m1 ERROR $(UNIT_BUILD)/planted/mdio_$$bug.log)"; \
	  grep -qx FAIL $(UNIT_BUILD)/planted/mdio_$$bug.log || exit 1; \
	done

# Two broken FIFOs that the FIFO testbench must reject: a write pointer that
# clears on its own reset, and one reloaded from the synchronized read pointer.
unit-planted:
	mkdir -p $(UNIT_BUILD)/planted
	sed 's/flush_request && flush_ack_seen;/flush_request;/' rtl/shell/async_fifo.sv \
	  > $(UNIT_BUILD)/planted/async_fifo_clear.sv
	! cmp -s rtl/shell/async_fifo.sv $(UNIT_BUILD)/planted/async_fifo_clear.sv
	python3 tb/unit/plant_reload.py rtl/shell/async_fifo.sv $(UNIT_BUILD)/planted/async_fifo_reload.sv
	for bug in clear reload; do \
	  iverilog -g2012 -o $(UNIT_BUILD)/planted/$$bug.vvp rtl/shell/sync_bit.sv \
	    $(UNIT_BUILD)/planted/async_fifo_$$bug.sv tb/unit/async_fifo_tb.sv || exit 1; \
	  vvp -n $(UNIT_BUILD)/planted/$$bug.vvp +rounds=40 > $(UNIT_BUILD)/planted/$$bug.log; \
	  grep -m1 ERROR $(UNIT_BUILD)/planted/$$bug.log; \
	  grep -qx FAIL $(UNIT_BUILD)/planted/$$bug.log || exit 1; \
	done
	$(MAKE) --no-print-directory slice-planted
	$(MAKE) --no-print-directory port-planted
	$(MAKE) --no-print-directory mdio-planted

# Five broken packet ports that the port testbench must reject: the
# identification taken one byte late, the identification sent over the
# stepping field, a marker stamped a cycle early, RX_CONTROL acting a cycle
# early and TX_IDENT disabled after the device reset.
.PHONY: port-planted
port-planted:
	mkdir -p $(UNIT_BUILD)/planted
	for bug in $$(python3 tb/unit/plant_port.py); do \
	  unit=$$(python3 tb/unit/plant_port.py $$bug $(UNIT_BUILD)/planted/port_$$bug.sv) || exit 1; \
	  iverilog -g2012 -o $(UNIT_BUILD)/planted/port_$$bug.vvp \
	    $$(echo $(UNIT_PACKET_RTL) | sed "s|$$unit|$(UNIT_BUILD)/planted/port_$$bug.sv|") \
	    tb/unit/packet_port_tb.sv 2> /dev/null || exit 1; \
	  vvp -n $(UNIT_BUILD)/planted/port_$$bug.vvp +loss_frames=2 > $(UNIT_BUILD)/planted/port_$$bug.log; \
	  echo "$$bug: $$(grep -m1 "^ERROR" $(UNIT_BUILD)/planted/port_$$bug.log)"; \
	  grep -qx FAIL $(UNIT_BUILD)/planted/port_$$bug.log || exit 1; \
	done

# Three broken request slices that its testbench must reject: in_ready through
# the engine's ready, a register that loads while full, and a full flop
# that a reset leaves alone. The last one starts empty, so only the resets in
# mid-traffic can show it.
.PHONY: slice-planted
slice-planted:
	mkdir -p $(UNIT_BUILD)/planted
	sed 's/assign in_ready  = !full;/assign in_ready  = !full || out_ready;/' rtl/shell/request_slice.sv \
	  > $(UNIT_BUILD)/planted/request_slice_ready_path.sv
	sed 's/^    if (in_valid && !full)$$/    if (in_valid)/' rtl/shell/request_slice.sv \
	  > $(UNIT_BUILD)/planted/request_slice_overwrite.sv
	sed -e "0,/full <= 1'b0;/s//full <= full;/" -e "s/^  logic full;/  logic full = 1'b0;/" rtl/shell/request_slice.sv \
	  > $(UNIT_BUILD)/planted/request_slice_no_reset.sv
	for bug in ready_path overwrite no_reset; do \
	  ! cmp -s rtl/shell/request_slice.sv $(UNIT_BUILD)/planted/request_slice_$$bug.sv || exit 1; \
	  iverilog -g2012 -o $(UNIT_BUILD)/planted/slice_$$bug.vvp rtl/engine/engine_pkg.sv \
	    $(UNIT_BUILD)/planted/request_slice_$$bug.sv tb/unit/request_slice_tb.sv || exit 1; \
	  vvp -n $(UNIT_BUILD)/planted/slice_$$bug.vvp > $(UNIT_BUILD)/planted/slice_$$bug.log; \
	  echo "$$bug: $$(grep -m1 ERROR $(UNIT_BUILD)/planted/slice_$$bug.log)"; \
	  grep -qx FAIL $(UNIT_BUILD)/planted/slice_$$bug.log || exit 1; \
	done

unit-synth: $(ECP5_CELLS)
	mkdir -p $(PACKET_BUILD)
	TMPDIR=/tmp yosys -q -l $(PACKET_BUILD)/synth.log -p "\
	  read_verilog -lib +/ecp5/cells_ff.vh +/ecp5/cells_io.vh; \
	  read_slang -DFPGA_MACROS $(filter-out rtl/shell/clock_monitor.sv,$(UNIT_PACKET_RTL)) $(ECP5_CELLS) \
	    --top packet_port; \
	  synth_ecp5 -nowidelut -top packet_port -json $(PACKET_BUILD)/packet_port.json; \
	  tee -o $(PACKET_BUILD)/stat.txt stat"
	grep -E "LUT4|CCU2C|DPR16X4|TRELLIS_FF|DP16KD" $(PACKET_BUILD)/stat.txt

# TRANSMITTER AGAINST AN EARLIER REVISION
# The revision named by TX_REFERENCE is taken from git under another module
# name and run in lockstep with the working copy. Any difference on the pins,
# the template address, busy or the launch acknowledge fails.
TX_REFERENCE ?= 5f533af

tx-equiv:
	mkdir -p $(UNIT_BUILD)
	git show $(TX_REFERENCE):rtl/shell/rgmii_tx.sv \
	  | sed 's/^module rgmii_tx (/module rgmii_tx_reference (/' > $(UNIT_BUILD)/rgmii_tx_reference.sv
	grep -q '^module rgmii_tx_reference' $(UNIT_BUILD)/rgmii_tx_reference.sv
	iverilog -g2012 -o $(UNIT_BUILD)/tx_equiv_tb.vvp rtl/shell/sync_bit.sv rtl/shell/rgmii_tx.sv \
	  $(UNIT_BUILD)/rgmii_tx_reference.sv tb/unit/tx_equiv_tb.sv
	vvp -n $(UNIT_BUILD)/tx_equiv_tb.vvp > $(UNIT_BUILD)/tx_equiv.log
	tail -3 $(UNIT_BUILD)/tx_equiv.log
	grep -qx PASS $(UNIT_BUILD)/tx_equiv.log

# TRANSMITTER ALONE, OUT OF CONTEXT
# Placed and routed at 166 MHz, a third above clk_tx. nextpnr fails the run
# when the clock misses.
TX_OOC_BUILD := $(UNIT_BUILD)/tx_ooc
TX_OOC_SEED  ?= 1

tx-ooc: $(ECP5_CELLS)
	mkdir -p $(TX_OOC_BUILD)
	yosys -q -l $(TX_OOC_BUILD)/yosys.log -p "\
	  read_verilog -lib +/ecp5/cells_ff.vh +/ecp5/cells_io.vh; \
	  read_slang -DFPGA_MACROS --top rgmii_tx rtl/shell/sync_bit.sv rtl/shell/rgmii_tx.sv $(ECP5_CELLS); \
	  hierarchy -top rgmii_tx; techmap -autoproc -map tb/unit/oddr_ooc.v t:ODDRX1F; \
	  synth_ecp5 -nowidelut -top rgmii_tx -json $(TX_OOC_BUILD)/rgmii_tx.json"
	nextpnr-ecp5 -q --85k --package CABGA381 --speed 8 --out-of-context --freq 166 --seed $(TX_OOC_SEED) \
	  --json $(TX_OOC_BUILD)/rgmii_tx.json --report $(TX_OOC_BUILD)/report.json --log $(TX_OOC_BUILD)/nextpnr.log
	grep "Max frequency" $(TX_OOC_BUILD)/nextpnr.log | tail -1
