# OUT-OF-CONTEXT UNITS
# Each unit, seed and form runs in its own process, at most OOC_JOBS at once, with its output kept apart and
# printed in order when all have ended.
OOC_UNITS ?= bank0 bank1 hash request_crossbar
OOC_SEEDS ?= 1 2
OOC_FORMS ?= alone ring
OOC_JOBS  ?= 4

.PHONY: ooc-units

ooc-units: $(ECP5_CELLS)
	@mkdir -p build/ooc
	@for unit in $(OOC_UNITS); do for seed in $(OOC_SEEDS); do for form in $(OOC_FORMS); do \
	    rm -f build/ooc/$$unit-seed$$seed-$$form.txt; echo $$unit $$seed $$form; done; done; done \
	  | xargs -n 3 -P $(OOC_JOBS) sh -c 'flow/ooc_units.sh $$0 $$1 $$2 > build/ooc/$$0-seed$$1-$$2.txt 2>&1'; \
	  status=0; \
	  for unit in $(OOC_UNITS); do for seed in $(OOC_SEEDS); do for form in $(OOC_FORMS); do \
	    cat build/ooc/$$unit-seed$$seed-$$form.txt || status=1; \
	    grep -q "^PASS ooc $$unit seed $$seed $$form$$" build/ooc/$$unit-seed$$seed-$$form.txt || status=1; \
	  done; done; done; \
	  if [ $$status -eq 0 ]; then echo "PASS ooc-units"; else echo "FAIL ooc-units"; exit 1; fi
