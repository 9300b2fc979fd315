COVERAGE      := build/coverage
COVERAGE_DATA := $(COVERAGE)/data
COVERAGE_MIN  ?= 90

# The engine, top-level and sequencer benches never write their own counts, so
# a bound module writes them from the final blocks (verif/coverage/).
COVERAGE_SHIM     := verif/coverage/coverage_dump.sv
COVERAGE_SHIM_CPP := $(abspath verif/coverage/coverage_dump.cpp)
COVERAGE_DEPENDS  := $(COVERAGE_SHIM) verif/coverage/coverage_dump.cpp tb/coverage.mk

# EXPECTED COUNT FILES
COVERAGE_ENGINE_FILES := $(foreach run,$(ENGINE_CI_RUNS) xinit/0 xinit/1 xinit/2,$(COVERAGE_DATA)/engine/$(subst /,_,$(run))_0.dat)
COVERAGE_TOP_FILES    := $(foreach index,$(shell seq 0 $$(($(words $(TOP_CI_RUNS)) - 1))),$(COVERAGE_DATA)/top/runs_$(index).dat)
COVERAGE_HOST_FILES   := $(COVERAGE_DATA)/host/host_bridge.dat $(COVERAGE_DATA)/host/trace_store.dat
COVERAGE_SEQ_FILES    := $(foreach gate,asic fpga,$(foreach seed,$(SEQ_SEEDS),$(COVERAGE_DATA)/seq/$(gate)_$(seed)_0.dat))
COVERAGE_FILES        := $(COVERAGE_ENGINE_FILES) $(COVERAGE_TOP_FILES) $(COVERAGE_HOST_FILES) $(COVERAGE_SEQ_FILES)

.PHONY: coverage coverage-report coverage-engine coverage-top coverage-host coverage-seq coverage-every-line

coverage: coverage-engine coverage-top coverage-host coverage-seq
	@$(MAKE) --no-print-directory coverage-report
	@$(MAKE) --no-print-directory coverage-every-line

# ENGINE
$(COVERAGE)/engine/Vmap_engine: $(ENGINE_TB_DEPENDS) $(COVERAGE_DEPENDS)
	@mkdir -p $(@D)
	$(ENGINE_VERILATOR) --coverage-line -DCOVERAGE_TOP=map_engine --Mdir $(@D) $(ENGINE_RTL) $(ENGINE_PROBE) $(COVERAGE_SHIM) \
		$(ENGINE_TB_SOURCES) $(COVERAGE_SHIM_CPP) $(abspath build/model/libmapmodel.a) > $(@D)/build.log

coverage-engine: $(COVERAGE)/engine/Vmap_engine
	@rm -rf $(COVERAGE_DATA)/engine && mkdir -p $(COVERAGE_DATA)/engine
	@status=0; \
	for run in $(ENGINE_CI_RUNS); do \
	  set -- $$(echo $$run | tr / ' '); \
	  COVERAGE_FILE=$(COVERAGE_DATA)/engine/$$1_$$2_$$3 $< $$1 $$2 $$3 || status=1; \
	done; \
	for init in 0 1 2; do \
	  COVERAGE_FILE=$(COVERAGE_DATA)/engine/xinit_$$init $< mixed 8 20000 --dump $(COVERAGE)/engine/xinit_$$init.txt \
	    +verilator+rand+reset+$$init +verilator+seed+11 || status=1; \
	done; \
	$< compare $(COVERAGE)/engine/xinit_0.txt $(COVERAGE)/engine/xinit_1.txt || status=1; \
	$< compare $(COVERAGE)/engine/xinit_0.txt $(COVERAGE)/engine/xinit_2.txt || status=1; \
	if [ $$status = 0 ]; then echo "PASS coverage-engine"; else echo "FAIL coverage-engine"; exit 1; fi

# TOP LEVEL
# Every run of the list builds its own model, and each one writes a numbered file.
$(COVERAGE)/top/Vtop_harness: $(TOP_TB_DEPENDS) $(COVERAGE_DEPENDS)
	@mkdir -p $(@D)
	$(TOP_VERILATOR) --coverage-line -DCOVERAGE_TOP=top_harness --Mdir $(@D) $(TOP_TB_RTL) \
		tb/models/sdram_model.sv tb/top/top_harness.sv tb/top/host_probe.sv tb/top/engine_probe.sv tb/top/readout_probe.sv tb/top/boundary_probe.sv tb/top/marker_probe.sv \
		$(COVERAGE_SHIM) \
		$(TOP_TB_SOURCES) $(COVERAGE_SHIM_CPP) \
		$(abspath build/model/libmapmodel.a) > $(@D)/build.log

coverage-top: $(COVERAGE)/top/Vtop_harness
	@rm -rf $(COVERAGE_DATA)/top && mkdir -p $(COVERAGE_DATA)/top
	@COVERAGE_FILE=$(COVERAGE_DATA)/top/runs $< $(TOP_CI_RUNS) > $(COVERAGE)/top/runs.log 2>&1; status=$$?; \
	grep -E '^(PASS|FAIL) ' $(COVERAGE)/top/runs.log; tail -1 $(COVERAGE)/top/runs.log; \
	if [ $$status = 0 ]; then echo "PASS coverage-top"; else echo "FAIL coverage-top"; exit 1; fi

# HOST BRIDGE AND TRACE STORE
# These benches run on Verilator's own main, which writes the counts itself.
$(COVERAGE)/host/bridge/Vhost_bridge_tb: $(HOST_BRIDGE_RTL) $(HOST_BRIDGE_TB) tb/coverage.mk
	@mkdir -p $(@D)
	$(HOST_VERILATOR) --coverage-line --top-module host_bridge_tb -Mdir $(@D) $(HOST_BRIDGE_RTL) $(HOST_BRIDGE_TB) > $(@D)/build.log

$(COVERAGE)/host/trace/Vtrace_store_tb: $(TRACE_STORE_RTL) $(TRACE_STORE_TB) tb/coverage.mk
	@mkdir -p $(@D)
	$(HOST_VERILATOR) --coverage-line --top-module trace_store_tb -Mdir $(@D) $(TRACE_STORE_RTL) $(TRACE_STORE_TB) > $(@D)/build.log

coverage-host: $(COVERAGE)/host/bridge/Vhost_bridge_tb $(COVERAGE)/host/trace/Vtrace_store_tb
	@rm -rf $(COVERAGE_DATA)/host && mkdir -p $(COVERAGE_DATA)/host
	@status=0; \
	$(COVERAGE)/host/bridge/Vhost_bridge_tb +verilator+coverage+file+$(COVERAGE_DATA)/host/host_bridge.dat \
	  > $(COVERAGE)/host/host_bridge.log 2>&1; \
	grep -q '^PASS host_bridge_tb' $(COVERAGE)/host/host_bridge.log || status=1; \
	$(COVERAGE)/host/trace/Vtrace_store_tb +verilator+coverage+file+$(COVERAGE_DATA)/host/trace_store.dat \
	  > $(COVERAGE)/host/trace_store.log 2>&1; \
	grep -q '^PASS trace_store_tb' $(COVERAGE)/host/trace_store.log || status=1; \
	if [ $$status = 0 ]; then echo "PASS coverage-host"; else echo "FAIL coverage-host"; exit 1; fi

# SEQUENCER
# seq_test.cpp never calls final(), so the model is renamed and wrapped by
# verif/coverage/Vseq_harness.h, whose destructor calls it.
COVERAGE_SEQ_FLAGS = $(SEQ_VERILATOR_FLAGS) --coverage-line -DCOVERAGE_TOP=port_sequencer \
	--prefix Vseq_harness_counted -o Vseq_harness -CFLAGS -I$(CURDIR)/verif/coverage

$(COVERAGE)/seq/asic/Vseq_harness: $(SEQ_RTL) $(SEQ_HARNESS) tb/seq/seq_test.cpp $(SEQ_MODEL) $(SEQ_MODEL_HEADERS) \
		$(COVERAGE_DEPENDS) verif/coverage/Vseq_harness.h
	@mkdir -p $(@D)
	verilator $(COVERAGE_SEQ_FLAGS) -Mdir $(@D) $(SEQ_RTL) $(SEQ_HARNESS) $(COVERAGE_SHIM) tb/seq/seq_test.cpp \
		$(COVERAGE_SHIM_CPP) $(addprefix $(CURDIR)/,$(SEQ_MODEL)) > $(@D)/build.log

$(COVERAGE)/seq/fpga/Vseq_harness: $(SEQ_RTL) $(SEQ_HARNESS) tb/seq/seq_test.cpp $(SEQ_MODEL) $(SEQ_MODEL_HEADERS) \
		$(COVERAGE_DEPENDS) verif/coverage/Vseq_harness.h
	@mkdir -p $(@D)
	verilator $(COVERAGE_SEQ_FLAGS) -DFPGA_MACROS -Mdir $(@D) $(SEQ_RTL) $(SEQ_HARNESS) $(COVERAGE_SHIM) tb/seq/seq_test.cpp \
		$(COVERAGE_SHIM_CPP) $(addprefix $(CURDIR)/,$(SEQ_MODEL)) > $(@D)/build.log

coverage-seq: $(COVERAGE)/seq/asic/Vseq_harness $(COVERAGE)/seq/fpga/Vseq_harness
	@rm -rf $(COVERAGE_DATA)/seq && mkdir -p $(COVERAGE_DATA)/seq
	@status=0; \
	for gate in asic fpga; do for seed in $(SEQ_SEEDS); do \
	  COVERAGE_FILE=$(COVERAGE_DATA)/seq/$${gate}_$$seed $(COVERAGE)/seq/$$gate/Vseq_harness $$seed \
	    > $(COVERAGE)/seq/$$gate-$$seed.log || status=1; \
	done; done; \
	if [ $$status = 0 ]; then echo "PASS coverage-seq"; else echo "FAIL coverage-seq"; exit 1; fi

# MERGE AND REPORT
# A run that wrote no counts fails the report rather than lowering the figures.
# The release rule is 90 % of the lines, and COVERAGE_MIN=0 only reports.
coverage-report:
	@missing=0; for file in $(COVERAGE_FILES); do \
	  [ -s $$file ] || { echo "missing $$file"; missing=1; }; \
	done; \
	if [ $$missing = 1 ]; then echo "FAIL coverage: a run wrote no counts"; exit 1; fi
	@ls $(COVERAGE_DATA)/*/*.dat | sort > $(COVERAGE)/found.txt
	@printf '%s\n' $(COVERAGE_FILES) | sort | diff - $(COVERAGE)/found.txt > /dev/null \
	  || { echo "FAIL coverage: unexpected count files in $(COVERAGE_DATA)"; exit 1; }
	@rm -rf $(COVERAGE)/annotated
	@verilator_coverage --write $(COVERAGE)/merged.dat --write-info $(COVERAGE)/merged.info $(COVERAGE_FILES)
	@verilator_coverage --annotate $(COVERAGE)/annotated --annotate-min 1 $(COVERAGE)/merged.dat > /dev/null
	@python3 verif/coverage/summary.py --info $(COVERAGE)/merged.info --output $(COVERAGE)/summary.txt \
	  --minimum $(COVERAGE_MIN) rtl/top.sv $(sort $(wildcard rtl/*/*.sv))

# FILES COVERED IN FULL
# Every counted line of these files must run at least once, and a file with
# no counts at all fails too. A line listed in several records keeps its
# highest count, as in the summary.
COVERAGE_EVERY_LINE ?= rtl/engine/bank_alu.sv
COVERAGE_INFO       ?= $(COVERAGE)/merged.info

coverage-every-line:
	@[ -s $(COVERAGE_INFO) ] || { echo "FAIL coverage: $(COVERAGE_INFO) is missing"; exit 1; }
	@status=0; for file in $(COVERAGE_EVERY_LINE); do \
	  awk -F'[:,]' -v file=$$file ' \
	    $$1 == "SF" { name = $$2; sub(/^\.\//, "", name); keep = name == file } \
	    keep && $$1 == "DA" { seen[$$2] = 1; if ($$3 > count[$$2]) count[$$2] = $$3 } \
	    END { \
	      for (line in seen) { lines++; if (count[line] == 0) { missed++; print "  never run: " file " line " line } } \
	      if (!lines) { print "FAIL coverage: no counts for " file; exit 1 } \
	      if (missed) { print "FAIL coverage: " missed " of " lines " lines of " file " never run"; exit 1 } \
	      print "PASS coverage of every line of " file " (" lines " lines)" }' $(COVERAGE_INFO) || status=1; \
	done; exit $$status
