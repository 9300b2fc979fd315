HOST_E2E := build/host_e2e

# SMALL STORE SERVER
# The store-full and ring-wrap runs need a harness with a trace store of 2^12
# words. The top-level testbench builds one for its own store-full tests, and
# that build is shared when it exists.
ifndef TOP_SMALL_BIN
TOP_SMALL_BIN := $(HOST_E2E)/small/obj/Vtop_harness

$(TOP_SMALL_BIN): $(TOP_TB_DEPENDS)
	@mkdir -p $(@D)
	$(TOP_VERILATOR) +define+TRACE_STORE_WORDS_LOG2=12 -CFLAGS -DTRACE_STORE_WORDS_LOG2=12 --Mdir $(@D) \
		$(TOP_TB_RTL) tb/models/sdram_model.sv tb/top/top_harness.sv tb/top/host_probe.sv tb/top/engine_probe.sv \
		tb/top/readout_probe.sv tb/top/boundary_probe.sv $(TOP_TB_SOURCES) $(abspath build/model/libmapmodel.a)
endif

# LONG-RUN SERVER
# The harness's SDRAM model keeps 2^18 words (87,381 records), fewer than the
# long run stores, and returns 0xBAD0xxxx for a word that a later one has
# overwritten. The long run is built from a copy of the harness with a model
# of 2^20 words, and the build stops if the copy did not take the change.
HOST_E2E_LONG_BIN := $(HOST_E2E)/long_tb/obj/Vtop_harness
HOST_E2E_HARNESS_SV := $(filter-out tb/top/top_harness.sv,$(or $(TOP_TB_SV),tb/models/sdram_model.sv \
	tb/top/host_probe.sv tb/top/engine_probe.sv tb/top/readout_probe.sv tb/top/boundary_probe.sv))
HOST_E2E_LONG_WORDS := 20

$(HOST_E2E)/long_tb/top_harness.sv: tb/top/top_harness.sv tests/host/host_e2e.mk
	@mkdir -p $(@D)
	sed 's/sdram_model #(.MEMORY_WORDS_LOG2(18)/sdram_model #(.MEMORY_WORDS_LOG2($(HOST_E2E_LONG_WORDS))/' $< > $@
	@grep -q 'MEMORY_WORDS_LOG2($(HOST_E2E_LONG_WORDS))' $@ || { echo "FAIL host-e2e-long: SDRAM model size not found in $<"; exit 1; }

$(HOST_E2E_LONG_BIN): $(TOP_TB_DEPENDS) $(HOST_E2E)/long_tb/top_harness.sv
	@mkdir -p $(@D)
	$(TOP_VERILATOR) --Mdir $(@D) $(TOP_TB_RTL) $(HOST_E2E_HARNESS_SV) $(HOST_E2E)/long_tb/top_harness.sv \
		$(TOP_TB_SOURCES) $(abspath build/model/libmapmodel.a)

HOST_E2E_TOOLS := $(TOP_TB_BIN) $(TOP_SMALL_BIN) $(BENCH_BUILD)/mapbench
HOST_E2E_RUN = python3 tests/host/e2e.py --server $(TOP_TB_BIN) --small-server $(TOP_SMALL_BIN) \
	--mapbench $(BENCH_BUILD)/mapbench --work $(HOST_E2E)

.PHONY: host-e2e host-e2e-long host-e2e-planted ci-host-tools

# Nine scenarios, one server each, two at a time
host-e2e: $(HOST_E2E_TOOLS)
	@$(HOST_E2E_RUN) ci --jobs 2

# SHARED BUILDS IN CI
# top-test, host-prog-test and host-e2e run side by side in CI and need the
# same harness and program builds, so these are made once before all three.
# A failed build is left to each check to report.
ci-host-tools: ci-prep
	-@$(MAKE) --no-print-directory $(HOST_E2E_TOOLS) > build/ci-host-tools.log 2>&1

ci-top-test ci-host-prog-test ci-host-e2e: ci-host-tools

host-e2e-long: $(HOST_E2E_LONG_BIN) $(BENCH_BUILD)/mapbench
	@python3 tests/host/e2e.py --server $(HOST_E2E_LONG_BIN) --small-server $(TOP_SMALL_BIN) \
	    --mapbench $(BENCH_BUILD)/mapbench --work $(HOST_E2E) --model-words-log2 $(HOST_E2E_LONG_WORDS) long

# Each planted fault must turn its scenario into a failure
HOST_E2E_PLANTS := calls:calls bad-inputs:traffic usb-pulse:usb_pulse outage:outage sdram-reset:sdram_reset \
	selftest:selftest errors:errors

host-e2e-planted: $(HOST_E2E_TOOLS)
	@status=0; for item in $(HOST_E2E_PLANTS); do \
	  plant=$${item%%:*}; scenario=$${item##*:}; log=$(HOST_E2E)/planted/$$plant.log; mkdir -p $(HOST_E2E)/planted; \
	  if python3 tests/host/e2e.py --server $(TOP_TB_BIN) --small-server $(TOP_SMALL_BIN) \
	      --mapbench $(BENCH_BUILD)/mapbench --work $(HOST_E2E)/planted --plant $$plant $$scenario > $$log 2>&1; then \
	    echo "FAIL host-e2e-planted $$plant: $$scenario passed"; status=1; \
	  else echo "PASS host-e2e-planted $$plant: $$(grep -c '^  MISS' $$log) checks of $$scenario missed"; fi; \
	done; exit $$status
