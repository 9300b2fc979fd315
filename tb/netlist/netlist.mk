NETLIST_TB := build/netlist_tb
NETLIST_V  := $(NETLIST_TB)/top_netlist.v
NETLIST_TB_SOURCES := tb/top/bench.cpp tb/top/frames.cpp tb/netlist/smoke.cpp tb/models/phy_mdio_model.cpp
NETLIST_TB_MODELS := tb/netlist/ecp5_clock_io_sim.sv tb/netlist/ecp5_ram_sim.sv tb/models/sdram_model.sv tb/netlist/netlist_harness.sv
NETLIST_TB_BIN := $(NETLIST_TB)/obj/Vtop_harness
NETLIST_RTL_BIN := $(NETLIST_TB)/rtl/Vtop_harness
NETLIST_SMOKE_RUN ?= 1/6

.PHONY: netlist-tb netlist-smoke netlist-smoke-rtl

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
