ENGINE_TB := build/engine_tb
ENGINE_RTL = rtl/engine/engine_pkg.sv $(sort $(wildcard rtl/lib/*.sv)) \
	$(filter-out rtl/engine/engine_pkg.sv,$(sort $(wildcard rtl/engine/*.sv)))
ENGINE_TB_SOURCES := tb/engine/bench.cpp tb/engine/tests.cpp tb/engine/monitor.cpp
ENGINE_PROBE := tb/engine/counter_probe.sv
ENGINE_TB_DEPENDS = $(ENGINE_RTL) $(ENGINE_TB_SOURCES) tb/engine/bench.h tb/engine/monitor.h $(ENGINE_PROBE) tb/engine/engine.mk build/model/libmapmodel.a

# Verilator's own warnings are left to the lint target, so they do not stop the testbench build.
ENGINE_VERILATOR = verilator --cc --exe --build -j 8 --top-module map_engine -Wno-fatal \
	--x-assign unique --x-initial unique -o Vmap_engine \
	-CFLAGS "-O2 -std=c++17 -I$(abspath model/include) -I$(abspath tb/engine)" \
	-MAKEFLAGS "OPT_FAST=-O2 OPT_SLOW=-O1 OPT_GLOBAL=-O2"

ENGINE_ASIC_BIN := $(ENGINE_TB)/asic/Vmap_engine
ENGINE_FPGA_BIN := $(ENGINE_TB)/fpga/Vmap_engine

.PHONY: engine-tb engine-test engine-rates engine-equiv engine-counter-plants

engine-tb: $(ENGINE_ASIC_BIN)

# BUILDS
$(ENGINE_ASIC_BIN): $(ENGINE_TB_DEPENDS)
	@mkdir -p $(@D)
	$(ENGINE_VERILATOR) --Mdir $(ENGINE_TB)/asic $(ENGINE_RTL) $(ENGINE_PROBE) $(ENGINE_TB_SOURCES) $(abspath build/model/libmapmodel.a)

# The installed Yosys gives only blackboxes for DP16KD and PDPW16KD, so the FPGA side runs on our own models.
$(ENGINE_FPGA_BIN): $(ENGINE_TB_DEPENDS) tb/engine/ecp5_ebr_sim.sv
	@mkdir -p $(@D)
	$(ENGINE_VERILATOR) -DFPGA_MACROS --Mdir $(ENGINE_TB)/fpga tb/engine/ecp5_ebr_sim.sv $(ENGINE_RTL) $(ENGINE_PROBE) \
		$(ENGINE_TB_SOURCES) $(abspath build/model/libmapmodel.a)

# CI SET
# Counterexamples of the bank pipeline model are replayed cycle for cycle, one run each.
MURPHI_REPLAYS := $(patsubst tests/cases/%.txt,%/1/0,$(sort $(wildcard tests/cases/murphi_bank_*.txt)))

# Each run is test/seed/length. The rate runs here only print their figure. The last runs start the engine
# from all-zero, all-one and random state, and any difference in the valid outputs fails.
ENGINE_CI_RUNS := regs/1/300 hash_vectors/1/0 uniform/1/200000 hotkey/2/200000 array/3/50000 lpm/4/50000 \
	badcall/5/50000 mixed/6/100000 mixed/16/100000 r1_latency/1/0 r6_forward/1/8 contention_codes/1/50000 \
	r7_write_lookup/1/100 r3_reuse/1/20 bucket_full/1/0 descriptor_copies/1/0 reset/7/30000 rate_uniform/1/100000 \
	rate_hotkey/1/100000 packet_priority/1/20000 port_wait/1/20000 reader_wait/1/200 counter_snapshots/21/60000 \
	counter_reset/22/6000 counter_device_reset/23/8000 counter_corners/31/20000 $(MURPHI_REPLAYS)

engine-test: $(ENGINE_ASIC_BIN)
	@status=0; \
	for run in $(ENGINE_CI_RUNS); do \
	  set -- $$(echo $$run | tr / ' '); \
	  $(ENGINE_ASIC_BIN) $$1 $$2 $$3 || status=1; \
	done; \
	for init in 0 1 2; do \
	  $(ENGINE_ASIC_BIN) mixed 8 20000 --dump $(ENGINE_TB)/xinit_$$init.txt +verilator+rand+reset+$$init +verilator+seed+11 \
	    || status=1; \
	done; \
	$(ENGINE_ASIC_BIN) compare $(ENGINE_TB)/xinit_0.txt $(ENGINE_TB)/xinit_1.txt || status=1; \
	$(ENGINE_ASIC_BIN) compare $(ENGINE_TB)/xinit_0.txt $(ENGINE_TB)/xinit_2.txt || status=1; \
	exit $$status

# FULL-LENGTH RATES
engine-rates: $(ENGINE_ASIC_BIN)
	@status=0; \
	$(ENGINE_ASIC_BIN) rate_uniform 1 1000000 --target || status=1; \
	$(ENGINE_ASIC_BIN) rate_hotkey 1 1000000 --target || status=1; \
	exit $$status

# WRAPPER EQUIVALENCE
engine-equiv: $(ENGINE_ASIC_BIN) $(ENGINE_FPGA_BIN)
	@status=0; \
	for test in mixed reset; do \
	  $(ENGINE_ASIC_BIN) $$test 9 20000 --dump $(ENGINE_TB)/equiv_asic_$$test.txt || status=1; \
	  $(ENGINE_FPGA_BIN) $$test 9 20000 --dump $(ENGINE_TB)/equiv_fpga_$$test.txt || status=1; \
	  $(ENGINE_ASIC_BIN) compare $(ENGINE_TB)/equiv_asic_$$test.txt $(ENGINE_TB)/equiv_fpga_$$test.txt || status=1; \
	done; \
	exit $$status

# PLANTED COUNTER FAULTS
# A copy of the counter block takes its fault from a plusarg: one counter adds its strobe twice, every snapshot
# takes the events of its own edge, PORT_WAITING[2] counts while the engine reset is asserted, the turn steps
# only every fourth cycle (the strobes-between-turns check must stop the run), or busy stays low so that a
# snapshot is taken while a copy goes round (the snapshot check must stop the run). The copy can
# also start CYCLE near 2^32 at the device reset, which carries into CYCLE_HIGH within a run. The copy is made at build time and must show every planted line, so it
# cannot fall behind the RTL unnoticed. The runs must fail, the unplanted run of the copy must pass.
ENGINE_PLANT_BIN := $(ENGINE_TB)/plant/Vmap_engine
ENGINE_PLANT_COPY := $(ENGINE_TB)/plant/event_counters.sv

$(ENGINE_PLANT_COPY): rtl/engine/event_counters.sv tb/engine/plant_counters.sed
	@mkdir -p $(@D)
	sed -f tb/engine/plant_counters.sed $< > $@
	@test $$(grep -c 'plant_twice\|plant_early\|plant_reset\|cycle_start\|plant_stall\|plant_no_wait' $@) -eq 18 || \
	  { echo "FAIL engine-counter-plants: plant_counters.sed no longer matches event_counters.sv"; rm -f $@; exit 1; }

$(ENGINE_PLANT_BIN): $(ENGINE_TB_DEPENDS) $(ENGINE_PLANT_COPY)
	$(ENGINE_VERILATOR) --Mdir $(ENGINE_TB)/plant $(filter-out rtl/engine/event_counters.sv,$(ENGINE_RTL)) \
		$(ENGINE_PLANT_COPY) $(ENGINE_PROBE) $(ENGINE_TB_SOURCES) $(abspath build/model/libmapmodel.a)

ENGINE_PLANTS := "$(ENGINE_PLANT_BIN) counter_snapshots 21 20000 +plant_twice=60" \
	"$(ENGINE_PLANT_BIN) counter_snapshots 21 20000 +plant_early" \
	"$(ENGINE_PLANT_BIN) counter_reset 22 6000 +plant_twice=33" \
	"$(ENGINE_PLANT_BIN) counter_reset 22 6000 +plant_reset" \
	"$(ENGINE_PLANT_BIN) counter_device_reset 23 8000 +plant_twice=81" \
	"$(ENGINE_PLANT_BIN) counter_snapshots 21 20000 +plant_stall" \
	"$(ENGINE_PLANT_BIN) counter_snapshots 21 20000 +plant_no_wait" \
	"$(ENGINE_ASIC_BIN) counter_snapshots 21 20000 --plant-count 60"

engine-counter-plants: $(ENGINE_ASIC_BIN) $(ENGINE_PLANT_BIN)
	@status=0; \
	$(ENGINE_PLANT_BIN) counter_snapshots 21 60000 || status=1; \
	$(ENGINE_PLANT_BIN) counter_snapshots 24 60000 +cycle_start=4294960000 || status=1; \
	$(ENGINE_PLANT_BIN) counter_device_reset 25 8000 +cycle_start=4294965000 || status=1; \
	for plant in $(ENGINE_PLANTS); do \
	  if output=$$($$plant 2>&1); then \
	    echo "FAIL engine-counter-plants: $$plant passed"; status=1; \
	  else \
	    echo "PASS planted: $$plant, $$(echo "$$output" | grep -m1 '^FAIL' | cut -c6-200)"; \
	  fi; \
	done; \
	exit $$status
