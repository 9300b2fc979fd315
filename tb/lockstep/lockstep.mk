REF              ?= 48bdf20
LOCKSTEP_RTL     ?= rtl
LOCKSTEP_SEEDS   := 1 2 3 4 5 6
LOCKSTEP_CYCLES  := 150000
LOCKSTEP_TIMEOUT := 600
NEW_CODES        ?= 0
LOCKSTEP         := build/lockstep$(if $(filter 1,$(NEW_CODES)),_new_codes)
LOCKSTEP_START   ?= zero
$(if $(filter-out zero random,$(LOCKSTEP_START)),$(error LOCKSTEP_START is zero or random, not $(LOCKSTEP_START)))
LOCKSTEP_FLAGS   := $(if $(filter 1,$(NEW_CODES)),--new-codes) $(if $(filter random,$(LOCKSTEP_START)),--random-start)
LOCKSTEP_SOURCES := tb/lockstep/lockstep.cpp tb/lockstep/signals.cpp tb/lockstep/traffic.cpp
LOCKSTEP_HEADERS := tb/lockstep/signals.h tb/lockstep/traffic.h

# Both models are verilated as the engine testbench builds its ASIC form. The C++ is compiled by a sub-make of
# this make, so the two models share its job slots.
LOCKSTEP_VERILATOR = verilator --cc --top-module map_engine -Wno-fatal --x-assign unique --x-initial unique \
	-CFLAGS "-O2 -std=c++17 -I$(abspath tb/lockstep) -I$(abspath $(LOCKSTEP)/ref)"
LOCKSTEP_OPT := OPT_FAST=-O2 OPT_SLOW=-O1 OPT_GLOBAL=-O2

LOCKSTEP_WORK_FILES := $(LOCKSTEP_RTL)/engine/engine_pkg.sv $(sort $(wildcard $(LOCKSTEP_RTL)/lib/*.sv)) \
	$(filter-out $(LOCKSTEP_RTL)/engine/engine_pkg.sv,$(sort $(wildcard $(LOCKSTEP_RTL)/engine/*.sv)))
LOCKSTEP_RUNS := $(foreach seed,$(LOCKSTEP_SEEDS),$(LOCKSTEP)/seed$(seed).log)

.PHONY: engine-lockstep engine-lockstep-new-codes

# The same check with codes 9 to 15 mixed in, in its own build folder so that
# CI can run both side by side.
engine-lockstep-new-codes:
	@$(MAKE) --no-print-directory engine-lockstep NEW_CODES=1

# REFERENCE MODEL
# The commit is resolved on every run, and its stamp changes only when the commit does.
$(LOCKSTEP)/ref.commit: FORCE
	@mkdir -p $(@D)
	@commit=$$(git rev-parse --verify --quiet '$(REF)^{commit}') \
	  || { echo "FAIL engine-lockstep: REF $(REF) is not a commit in this repository's history"; exit 1; }; \
	  echo $$commit > $@.new; if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(LOCKSTEP)/ref/Vref__ALL.a: $(LOCKSTEP)/ref.commit tb/lockstep/lockstep.mk
	@rm -rf $(LOCKSTEP)/ref-tree $(@D) && mkdir -p $(LOCKSTEP)/ref-tree $(@D)
	@git archive --output=$(LOCKSTEP)/ref-tree/rtl.tar $$(cat $<) rtl/engine rtl/lib \
	  && tar -xf $(LOCKSTEP)/ref-tree/rtl.tar -C $(LOCKSTEP)/ref-tree \
	  || { echo "FAIL engine-lockstep: cannot extract rtl/ of $$(cat $<)"; exit 1; }
	@tree=$(LOCKSTEP)/ref-tree/rtl; \
	  $(LOCKSTEP_VERILATOR) --prefix Vref --Mdir $(@D) $$tree/engine/engine_pkg.sv $$(ls $$tree/lib/*.sv | sort) \
	    $$(ls $$tree/engine/*.sv | grep -v /engine_pkg.sv | sort) > $(@D)/verilate.log 2>&1 \
	  || { tail -20 $(@D)/verilate.log; echo "FAIL engine-lockstep: Verilator on the reference RTL"; exit 1; }
	@$(MAKE) -C $(@D) -f Vref.mk $(LOCKSTEP_OPT) Vref__ALL.a > $(@D)/build.log 2>&1 \
	  || { tail -20 $(@D)/build.log; echo "FAIL engine-lockstep: build of the reference model"; exit 1; }

# WORKING MODEL
$(LOCKSTEP)/work.sha: FORCE
	@mkdir -p $(@D)
	@test -f $(LOCKSTEP_RTL)/engine/map_engine.sv \
	  || { echo "FAIL engine-lockstep: no map_engine.sv under $(LOCKSTEP_RTL)"; exit 1; }
	@{ echo $(LOCKSTEP_WORK_FILES); cat $(LOCKSTEP_WORK_FILES); } | sha256sum > $@.new; \
	  if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(LOCKSTEP)/work/Vwork__ALL.a: $(LOCKSTEP)/work.sha tb/lockstep/lockstep.mk
	@rm -rf $(@D) && mkdir -p $(@D)
	@$(LOCKSTEP_VERILATOR) --prefix Vwork --Mdir $(@D) --exe -o Vlockstep $(LOCKSTEP_WORK_FILES) \
	    $(abspath $(LOCKSTEP_SOURCES)) $(abspath $(LOCKSTEP)/ref/Vref__ALL.a) > $(@D)/verilate.log 2>&1 \
	  || { tail -20 $(@D)/verilate.log; echo "FAIL engine-lockstep: Verilator on the working RTL"; exit 1; }
	@$(MAKE) -C $(@D) -f Vwork.mk $(LOCKSTEP_OPT) Vwork__ALL.a libverilated.a > $(@D)/build.log 2>&1 \
	  || { tail -20 $(@D)/build.log; echo "FAIL engine-lockstep: build of the working model"; exit 1; }

# HARNESS
# Vwork.mk links the reference archive but does not depend on it, so the old executable is removed first.
$(LOCKSTEP)/work/Vlockstep: $(LOCKSTEP)/work/Vwork__ALL.a $(LOCKSTEP)/ref/Vref__ALL.a $(LOCKSTEP_SOURCES) \
                            $(LOCKSTEP_HEADERS)
	@rm -f $@
	@$(MAKE) -C $(@D) -f Vwork.mk $(LOCKSTEP_OPT) > $(@D)/link.log 2>&1 \
	  || { tail -20 $(@D)/link.log; echo "FAIL engine-lockstep: build of the harness"; exit 1; }

# RUNS
# Each seed leaves its exit status beside its log, so that a failing seed cannot stop the others.
$(LOCKSTEP)/seed%.log: $(LOCKSTEP)/work/Vlockstep FORCE
	@rm -f $(LOCKSTEP)/seed$*.status
	@timeout $(LOCKSTEP_TIMEOUT) $< $* $(LOCKSTEP_CYCLES) $(LOCKSTEP_FLAGS) > $@.run 2>&1; echo $$? > $(LOCKSTEP)/seed$*.status; \
	  mv $@.run $@

engine-lockstep: $(LOCKSTEP_RUNS)
	@cat $(LOCKSTEP_RUNS)
	@status=0; \
	for seed in $(LOCKSTEP_SEEDS); do \
	  code=$$(cat $(LOCKSTEP)/seed$$seed.status 2>/dev/null); \
	  test "$$code" = 0 && continue; \
	  status=1; \
	  grep -q '^FAIL' $(LOCKSTEP)/seed$$seed.log 2>/dev/null \
	    || echo "FAIL lockstep seed $$seed: exit status $${code:-unknown} (124 is the time-out of $(LOCKSTEP_TIMEOUT) s)"; \
	done; \
	if [ $$status = 0 ]; then \
	  echo "PASS engine-lockstep: $(LOCKSTEP_RTL) against $$(cut -c1-7 $(LOCKSTEP)/ref.commit), $(words $(LOCKSTEP_SEEDS)) seeds$(if $(filter 1,$(NEW_CODES)), with codes 9 to 15 on hash and array maps)$(if $(filter random,$(LOCKSTEP_START)), from a random start)"; \
	else echo "FAIL engine-lockstep: $(LOCKSTEP_RTL) against $$(cut -c1-7 $(LOCKSTEP)/ref.commit)"; exit 1; fi
