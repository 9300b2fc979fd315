.DEFAULT_GOAL := all
.DELETE_ON_ERROR:

# BUILD IDENTIFICATION
# The package is brought up to date whenever make reads this file, so every
# target sees the value of the files as they are now. The script rewrites it
# only when the value changes, so a change to documents alone rebuilds nothing.
BUILD_ID_PKG := build/gen/build_id_pkg.sv
BUILD_ID     := $(shell python3 flow/build_id.py --out $(BUILD_ID_PKG))
ifneq ($(.SHELLSTATUS),0)
  $(error flow/build_id.py could not write $(BUILD_ID_PKG))
endif

# DESIGN FILES
# Packages come first because the other files import them.
RTL_PACKAGES := $(BUILD_ID_PKG) $(sort $(wildcard rtl/*/*_pkg.sv))
RTL_FILES    := $(RTL_PACKAGES) \
                $(filter-out $(RTL_PACKAGES),$(sort $(wildcard rtl/lib/*.sv rtl/engine/*.sv rtl/shell/*.sv))) \
                rtl/top.sv
LPF          := constraints/top.lpf
TRELLIS_DB   ?= /usr/local/share/trellis/database/ECP5/LFE5U-85F
export TRELLIS_DB

# Slang must read the primitive black boxes as source to know their
# parameters. DP16KD is declared in the simulation library rather than with
# the other black boxes, so its declaration is taken from there. The
# parameterless I/O flops and buffers come from Yosys's own library. LUT4,
# PFUMX and L6MUX21 have simulation models only, so they are declared here.
YOSYS_ECP5   := $(shell yosys-config --datdir)/ecp5
ECP5_CELLS   := build/cells/ecp5_blackboxes.v
export ECP5_CELLS

$(ECP5_CELLS): $(YOSYS_ECP5)/cells_sim.v $(YOSYS_ECP5)/cells_bb.v
	@mkdir -p $(@D)
	@awk '/^\(\* blackbox \*\)/ { keep = 1 } keep { print } /^endmodule/ { keep = 0 }' $< > $@
	@cat $(YOSYS_ECP5)/cells_bb.v >> $@
	@printf '%s\n' '(* blackbox *) module LUT4 (input A, B, C, D, output Z); parameter [15:0] INIT = 16'"'"'h0000; endmodule' \
	  '(* blackbox *) module PFUMX (input ALUT, BLUT, C0, output Z); endmodule' \
	  '(* blackbox *) module L6MUX21 (input D0, D1, SD, output Z); endmodule' >> $@

export TMPDIR := /tmp

# FRAGMENTS OF THE UNIT CHECKS
FRAGMENTS := model/model.mk model/murphi/murphi.mk tests/model/model_tests.mk \
             tb/engine/engine.mk tb/unit/unit.mk tb/host/host.mk tb/seq/seq.mk tb/top/top.mk tb/netlist/netlist.mk \
             tb/coverage.mk tests/flow/flow.mk tests/flow/ooc.mk tb/lockstep/lockstep.mk verif/formal/formal.mk host/host.mk \
             tests/host/host_e2e.mk
include $(FRAGMENTS)

.PHONY: all ci ci-prep deps docs lint elab-xcheck pins synth pack reset-paths pnr pnr-all bitstream bitstream-seed planted-bugs full clean

all: lint pins synth pack

# LINT
lint: $(ECP5_CELLS)
	@flow/lint.sh $(RTL_FILES) && echo "PASS lint" || { echo "FAIL lint"; exit 1; }

# UNKNOWN CONSTANTS AFTER ELABORATION
# read_slang gives an out-of-range select the value x, and synthesis may then
# pick any value for it, so the elaborated design is checked before synthesis.
elab-xcheck: $(ECP5_CELLS)
	@mkdir -p build/xcheck
	@printf '%s\n' $(RTL_FILES) $(ECP5_CELLS) > build/xcheck/files.f
	@yosys -q -l build/xcheck/yosys.log -p "read_verilog -lib +/ecp5/cells_ff.vh +/ecp5/cells_io.vh; \
	    read_slang -DFPGA_MACROS --top top -f build/xcheck/files.f; hierarchy -top top; proc; \
	    write_verilog -noattr build/xcheck/proc.v" > /dev/null || { echo "FAIL elab-xcheck: Yosys"; exit 1; }
	@python3 flow/elab_xcheck.py build/xcheck/proc.v

# PINS
pins:
	@python3 flow/check_pins.py --lpf $(LPF) --top rtl/top.sv --iodb $(TRELLIS_DB)/iodb.json \
	    --doc doc/pin_plan.rst && echo "PASS pins" || { echo "FAIL pins"; exit 1; }

# SYNTHESIS
# The netlist is rebuilt only when the content of a design file, the file
# list or the synthesis script changes, never because of a newer date.
build/synth/inputs.sha: $(ECP5_CELLS) FORCE
	@mkdir -p $(@D)
	@printf '%s\n' $(RTL_FILES) $(ECP5_CELLS) > $(@D)/files.f.$$$$ && mv $(@D)/files.f.$$$$ $(@D)/files.f
	@cat $(@D)/files.f $(RTL_FILES) $(ECP5_CELLS) flow/synth.ys | sha256sum > $@.new.$$$$ && \
	  if cmp -s $@.new.$$$$ $@; then rm $@.new.$$$$; else mv $@.new.$$$$ $@; fi

build/synth/top.json: build/synth/inputs.sha
	@flow/synth.sh || { echo "FAIL synth"; exit 1; }

synth: build/synth/top.json
	@cat build/synth/report.txt
	@echo "PASS synth"

# PACK
pack: build/synth/top.json
	@mkdir -p build/pack
	@flow/pack.sh $(LPF) && echo "PASS pack" || { echo "FAIL pack"; exit 1; }

# SOFT RESET PATHS
# No soft reset may reach a flop through its asynchronous reset. The report
# also lists the registers outside each reset that such a path reaches.
reset-paths: build/synth/top.json
	@python3 flow/reset_paths.py --netlist $< > build/synth/reset_paths.txt; status=$$?; \
	  cat build/synth/reset_paths.txt; \
	  if [ $$status = 0 ] && grep -q "^RESULT PASS" build/synth/reset_paths.txt; then echo "PASS reset-paths"; \
	  else echo "FAIL reset-paths: $$(grep -m1 '^RESULT' build/synth/reset_paths.txt || echo 'no result')"; exit 1; fi

# PLACE AND ROUTE
SEED        ?= $(shell cat flow/seed.txt)
OTHER_SEEDS := $(filter-out $(SEED),2 3 4 5)
PNR_SEEDS   := $(SEED) $(wordlist 1,3,$(OTHER_SEEDS))

build/pnr/seed%/timing.txt: build/synth/top.json $(LPF) flow/pnr.sh flow/timing_report.py flow/cdc_check.py \
                            flow/io_budget.py flow/clock_plan.py flow/dump_pads.py flow/floorplan.py \
                            flow/dump_placement.py
	flow/pnr.sh $* $(LPF)

pnr: build/pnr/seed$(SEED)/timing.txt
	@grep -q "^RESULT PASS" $< && echo "PASS pnr seed $(SEED)" || { echo "FAIL pnr seed $(SEED)"; exit 1; }

pnr-all:
	-@$(MAKE) --no-print-directory -k -j4 $(foreach s,$(PNR_SEEDS),build/pnr/seed$(s)/timing.txt)
	@python3 flow/timing_report.py --summary $(SEED) $(foreach s,$(PNR_SEEDS),build/pnr/seed$(s))

# BUILD_ID digests flow/seed.txt, so an image of another seed would carry the
# committed seed's identification.
bitstream-seed:
	@test "$(SEED)" = "$$(cat flow/seed.txt)" || { echo "FAIL bitstream: SEED=$(SEED) is not the committed seed $$(cat flow/seed.txt)"; exit 1; }

bitstream: bitstream-seed
	@$(MAKE) --no-print-directory pnr
	@mkdir -p build/bitstream
	ecppack --compress build/pnr/seed$(SEED)/top.config build/bitstream/top.bit

# PLANTED BUGS
planted-bugs:
	@python3 verif/plant.py run

# DOCUMENTS
docs:
	@for f in doc/*.rst; do python3 -m docutils --halt=warning $$f /dev/null || exit 1; done \
	    && echo "PASS docs" || { echo "FAIL docs"; exit 1; }

# CONTINUOUS INTEGRATION
# Synthesis runs beside the simulations, and each check prints its own
# PASS or FAIL line for the tally in .ci/run.
CI_CHECKS := lint elab-xcheck pins docs model-test engine-test engine-lockstep engine-lockstep-new-codes unit-test host-test seq-test \
             top-test top-xcheck netlist-xcheck pack reset-paths planted-bugs flow-test alu-proof alu-proof-planted host-prog-test \
             host-e2e

ci: $(addprefix ci-,$(CI_CHECKS))

# The reset path check reads the netlist that the pack check synthesizes, so
# it waits for it rather than start a second synthesis beside it.
ci-reset-paths: ci-pack

# Shared products are built once before the checks run side by side.
ci-prep: $(ECP5_CELLS)
	@mkdir -p build
	@$(MAKE) --no-print-directory model-lib > build/ci-prep.log 2>&1 || { tail -20 build/ci-prep.log; echo "FAIL make model-lib"; exit 1; }

ci-%: ci-prep
	@$(MAKE) --no-print-directory $* > build/ci-$*.log 2>&1; status=$$?; \
	    grep -E '^(PASS|FAIL) ' build/ci-$*.log; \
	    if [ $$status = 0 ]; then echo "PASS make $*"; \
	    else tail -20 build/ci-$*.log | sed 's/^/  | /'; echo "FAIL make $*"; exit 1; fi

# FULL-SIZE RUNS
# Everything that is too long for CI, rebuilt from committed files. The
# netlist is built first, beside the Murphi models and the ALU proofs, so that
# no two makes build it at once. The simulations then run at a lower priority
# beside place and route, whose limit counts wall-clock time. The bitstream
# waits for the place-and-route runs.
full: deps
	@$(MAKE) --no-print-directory -k -j2 model alu-proof alu-proof-planted synth; status=$$?; \
	$(MAKE) --no-print-directory pnr-all > build/pnr-all.log 2>&1 & pnr=$$!; \
	nice -n 10 $(MAKE) --no-print-directory -k -j4 engine-rates engine-equiv top-full top-xcheck netlist-xcheck coverage \
	    host-e2e-long netlist-smoke || status=1; \
	wait $$pnr || status=1; cat build/pnr-all.log; \
	$(MAKE) --no-print-directory bitstream || status=1; \
	exit $$status

# The Murphi models need Debian's rumur, which the machine image lacks.
deps:
	@command -v rumur >/dev/null || { apt-get update -qq && apt-get install -y -qq rumur; }

clean:
	rm -rf build/lint build/synth build/pack build/pnr build/bitstream

FORCE:
