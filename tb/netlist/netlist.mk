NETLIST_TB := build/netlist_tb
NETLIST_V  := $(NETLIST_TB)/top_netlist.v
NETLIST_TB_SOURCES := tb/top/bench.cpp tb/top/frames.cpp tb/netlist/smoke.cpp tb/models/phy_mdio_model.cpp
NETLIST_TB_MODELS := tb/netlist/ecp5_clock_io_sim.sv tb/netlist/ecp5_ram_sim.sv tb/models/sdram_model.sv tb/netlist/netlist_harness.sv
NETLIST_TB_BIN := $(NETLIST_TB)/obj/Vtop_harness
NETLIST_RTL_BIN := $(NETLIST_TB)/rtl/Vtop_harness
NETLIST_SMOKE_RUN ?= 1/6

.PHONY: netlist-tb netlist-smoke netlist-smoke-rtl netlist-xcheck

# NETLIST
$(NETLIST_V): build/synth/top.json
	@mkdir -p $(@D)
	@yosys -q -p "read_json $<; write_verilog -noattr $@"

# BUILD
# The netlist build takes about 20 minutes on three jobs, so the smoke test
# stays out of CI. Yosys's cell library is read as a library, so the
# testbench models, read as source, take the place of its empty DP16KD and of
# its TRELLIS_IO. The bench class keeps the name of the RTL harness, whose C++
# board model it shares.
NETLIST_VERILATOR = verilator --cc --exe --build -j 3 --timing --timescale 1ns/1ps \
	--top-module netlist_harness --prefix Vtop_harness -o Vtop_harness \
	-Wno-fatal -Wno-lint -Wno-style -Wno-MODDUP -Wno-SPECIFYIGN --x-assign unique --x-initial unique \
	+incdir+$(YOSYS_ECP5) -v $(YOSYS_ECP5)/cells_sim.v -v $(YOSYS_ECP5)/../simcells.v \
	-CFLAGS "-O1 -std=c++17 -I$(abspath model/include) -I$(abspath tb/top) -I$(abspath tb/models)" \
	-MAKEFLAGS "OPT_FAST=-O1 OPT_SLOW=-O1 OPT_GLOBAL=-O1"

netlist-tb: $(NETLIST_TB_BIN)

$(NETLIST_TB_BIN): $(NETLIST_V) $(NETLIST_TB_MODELS) $(NETLIST_TB_SOURCES) tb/top/bench.h tb/top/frames.h \
                   tb/top/build_id_file.h tb/models/phy_mdio_model.h tb/netlist/netlist.mk build/model/libmapmodel.a
	@mkdir -p $(@D)
	@$(NETLIST_VERILATOR) --Mdir $(NETLIST_TB)/obj $(NETLIST_TB_MODELS) $(NETLIST_V) $(NETLIST_TB_SOURCES) \
		$(abspath build/model/libmapmodel.a) > $(NETLIST_TB)/build.log 2>&1 \
		|| { tail -30 $(NETLIST_TB)/build.log; echo "FAIL netlist-smoke: Verilator build"; exit 1; }

# The same bench on the RTL with the FPGA macros and the same cell models,
# to tell a netlist fault from a fault of the bench.
$(NETLIST_RTL_BIN): $(RTL_FILES) $(NETLIST_TB_MODELS) $(NETLIST_TB_SOURCES) tb/top/bench.h tb/top/frames.h \
                    tb/top/build_id_file.h tb/models/phy_mdio_model.h tb/netlist/netlist.mk build/model/libmapmodel.a
	@mkdir -p $(@D)
	@$(NETLIST_VERILATOR) -DFPGA_MACROS --Mdir $(@D) $(NETLIST_TB_MODELS) $(RTL_FILES) $(NETLIST_TB_SOURCES) \
		$(abspath build/model/libmapmodel.a) > $(NETLIST_TB)/build_rtl.log 2>&1 \
		|| { tail -30 $(NETLIST_TB)/build_rtl.log; echo "FAIL netlist-smoke-rtl: Verilator build"; exit 1; }

# RUN
# A run is seed/frames, with frames the good IPv4 frames sent on each port.
netlist-smoke: $(NETLIST_TB_BIN)
	@$(call netlist_run,$<,smoke,netlist-smoke)

netlist-smoke-rtl: $(NETLIST_RTL_BIN)
	@$(call netlist_run,$<,smoke_rtl,netlist-smoke-rtl)

# binary, log name, check name
define netlist_run
$(1) $(NETLIST_SMOKE_RUN) > $(NETLIST_TB)/$(2).log 2>&1; status=$$?; \
	sed 's/netlist-smoke$$/$(3)/; s/netlist-smoke:/$(3):/' $(NETLIST_TB)/$(2).log | grep -E '^(PASS|FAIL|  |SMOKE)'; \
	if [ $$status = 0 ] && grep -q '^PASS netlist-smoke' $(NETLIST_TB)/$(2).log; then exit 0; fi; \
	grep -q '^FAIL netlist-smoke' $(NETLIST_TB)/$(2).log || echo "FAIL $(3): run ended with status $$status"; \
	exit 1
endef

# FOUR-STATE NETLIST RUN
# The design as Yosys elaborates it for synthesis (SYNTHESIS and FPGA_MACROS
# defined, processes lowered, flattened), so no initial block of the RTL is
# in it and every flop starts unknown. The I/O cell flops take the models of
# ecp5_io_flop_xsim.sv, which have no power-up value either. LUT4, PFUMX,
# L6MUX21 and BB come from Yosys's cell library, extracted into the build
# folder because the library's other cells would clash with the models.
NETLIST_XCHECK := build/netlist_xcheck
NETLIST_XCHECK_MODELS := tb/netlist/ecp5_io_flop_xsim.sv tb/netlist/ecp5_clock_io_sim.sv tb/netlist/ecp5_ram_sim.sv \
                         tb/models/ft232h_model.sv tb/models/sdram_model.sv tb/netlist/netlist_xcheck_tb.sv

$(NETLIST_XCHECK)/top_flat.v: $(RTL_FILES) $(ECP5_CELLS) tb/netlist/netlist.mk
	@mkdir -p $(@D)
	@printf '%s\n' $(RTL_FILES) $(ECP5_CELLS) > $(@D)/files.f
	@yosys -q -l $(@D)/yosys.log -p "read_verilog -lib +/ecp5/cells_ff.vh +/ecp5/cells_io.vh; \
	    read_slang -DFPGA_MACROS --top top -f $(@D)/files.f; hierarchy -top top; proc; flatten; bwmuxmap; \
	    opt_clean; write_verilog -noattr $@.tmp" > /dev/null && mv $@.tmp $@ \
	    || { echo "FAIL netlist-xcheck: Yosys"; exit 1; }
	@! grep -nE '^\s*initial\b' $@ | head -5 | grep . || { echo "FAIL netlist-xcheck: initial block in the netlist"; exit 1; }

$(NETLIST_XCHECK)/cells.v: $(YOSYS_ECP5)/common_sim.vh $(YOSYS_ECP5)/cells_io.vh
	@mkdir -p $(@D)
	@awk '/^module (LUT4|PFUMX|L6MUX21) *\(/ { keep = 1 } keep { print } /^endmodule/ { keep = 0 }' \
	    $(YOSYS_ECP5)/common_sim.vh > $@.tmp
	@grep '^module BB ' $(YOSYS_ECP5)/cells_io.vh >> $@.tmp
	@test "$$(grep -c '^module' $@.tmp)" = 4 || { echo "FAIL netlist-xcheck: cell models not found in $(YOSYS_ECP5)"; exit 1; }
	@mv $@.tmp $@

$(NETLIST_XCHECK)/xcheck.vvp: $(NETLIST_XCHECK)/top_flat.v $(NETLIST_XCHECK)/cells.v $(NETLIST_XCHECK_MODELS) rtl/shell/host_pkg.sv
	@iverilog -g2012 -Wno-timescale -o $@ -s netlist_xcheck_tb rtl/shell/host_pkg.sv $(NETLIST_XCHECK)/top_flat.v \
	    $(NETLIST_XCHECK_MODELS) $(NETLIST_XCHECK)/cells.v 2> $(NETLIST_XCHECK)/build.log \
	    || { grep -v sorry $(NETLIST_XCHECK)/build.log | head -20; echo "FAIL netlist-xcheck: Icarus compile"; exit 1; }

# Icarus prints $error and $fatal messages and runs on, so a run passes only
# when its log holds the PASS line and no error or fatal message.
netlist-xcheck: $(NETLIST_XCHECK)/xcheck.vvp
	@timeout 1800 vvp -n $< > $(NETLIST_XCHECK)/xcheck.log 2>&1; status=$$?; \
	grep -iwE 'error|fatal' $(NETLIST_XCHECK)/xcheck.log > $(NETLIST_XCHECK)/errors.log; \
	grep -E '^(PASS|FAIL) |^unknown |STATUS|COUNT|POINTER|trace read|SDRAM:' $(NETLIST_XCHECK)/xcheck.log | head -40; \
	if [ -s $(NETLIST_XCHECK)/errors.log ]; then \
	  echo "FAIL netlist-xcheck: $$(wc -l < $(NETLIST_XCHECK)/errors.log) error lines in $(NETLIST_XCHECK)/xcheck.log"; exit 1; fi; \
	if [ $$status != 0 ]; then echo "FAIL netlist-xcheck: vvp ended with status $$status"; exit 1; fi; \
	grep -q '^PASS netlist-xcheck' $(NETLIST_XCHECK)/xcheck.log || { \
	  grep -q '^FAIL netlist-xcheck' $(NETLIST_XCHECK)/xcheck.log || echo "FAIL netlist-xcheck: the run ended without a verdict"; exit 1; }
