SEQ_BUILD := build/seq
SEQ_RTL := rtl/engine/engine_pkg.sv rtl/lib/clock_gate.sv rtl/shell/port_sequencer.sv
SEQ_HARNESS := rtl/shell/request_slice.sv tb/seq/seq_harness.sv
SEQ_MODEL := $(wildcard model/src/*.cpp)
SEQ_MODEL_HEADERS := model/include/mapmodel.h model/include/sequencer_model.h
SEQ_SEEDS := 1 2 3
SEQ_VERILATOR_FLAGS := --cc --exe --build -j 4 -Wno-fatal --top-module seq_harness -GINDEX=5 \
	-CFLAGS "-O1 -std=c++17 -I$(CURDIR)/model/include" -LDFLAGS "-O1"

.PHONY: seq-test seq-lint seq-icarus seq-synth seq-sim seq-signature

seq-test: seq-lint seq-icarus seq-synth seq-signature seq-sim seq-plant

# LINT
seq-lint: $(SEQ_RTL)
	@mkdir -p $(SEQ_BUILD)
	verilator --lint-only -Wall flow/lint.vlt --top-module port_sequencer $(SEQ_RTL) || { echo "FAIL seq-lint"; exit 1; }
	verilator --lint-only -Wall -DFPGA_MACROS flow/lint.vlt --top-module port_sequencer $(SEQ_RTL) || { echo "FAIL seq-lint"; exit 1; }
	@echo "PASS seq-lint"

seq-icarus: $(SEQ_RTL)
	@mkdir -p $(SEQ_BUILD)
	iverilog -g2012 -Wall -Wno-timescale -s port_sequencer -o $(SEQ_BUILD)/icarus.vvp $(SEQ_RTL) 2> $(SEQ_BUILD)/icarus.log
	iverilog -g2012 -Wall -Wno-timescale -DFPGA_MACROS -s port_sequencer -o $(SEQ_BUILD)/icarus_fpga.vvp $(SEQ_RTL) 2>> $(SEQ_BUILD)/icarus.log
	@if [ -s $(SEQ_BUILD)/icarus.log ]; then cat $(SEQ_BUILD)/icarus.log; echo "FAIL seq-icarus"; exit 1; fi
	@echo "PASS seq-icarus"

# SYNTHESIS
# Sequencer 0 is built with host mode and the other eleven without it.
$(SEQ_BUILD)/stat.txt: $(SEQ_RTL)
	@mkdir -p $(SEQ_BUILD)
	TMPDIR=/tmp yosys -q -l $(SEQ_BUILD)/synth.log -p "read_slang -DFPGA_MACROS --top port_sequencer $(SEQ_RTL); \
		synth_ecp5 -nowidelut -top port_sequencer -json $(SEQ_BUILD)/port_sequencer.json; tee -o $@ stat" \
		|| { echo "FAIL seq-synth"; exit 1; }

$(SEQ_BUILD)/plain/stat.txt: $(SEQ_RTL)
	@mkdir -p $(@D)
	TMPDIR=/tmp yosys -q -l $(@D)/synth.log -p "read_slang -DFPGA_MACROS -G HOST_CALLS=0 --top port_sequencer $(SEQ_RTL); \
		synth_ecp5 -nowidelut -top port_sequencer -json $(@D)/port_sequencer.json; tee -o $@ stat" \
		|| { echo "FAIL seq-synth"; exit 1; }

seq-synth: $(SEQ_BUILD)/stat.txt $(SEQ_BUILD)/plain/stat.txt
	@for variant in $^; do echo "$$variant"; grep -E "LUT4|CCU2C|DP16KD|TRELLIS_DPR16X4|TRELLIS_FF" $$variant; \
		if [ "$$(awk '/DP16KD/ {print $$1}' $$variant)" != 1 ]; then echo "FAIL seq-synth: the call table is not one EBR"; exit 1; fi; done
	@echo "PASS seq-synth"

# SIGNATURE
# Every one- and two-bit error of one result must change the model's signature.
SEQ_CHECK_FLAGS := -std=c++17 -O2 -Wall -Wextra -Imodel/include

$(SEQ_BUILD)/signature_check: tb/seq/signature_check.cpp $(SEQ_MODEL) $(SEQ_MODEL_HEADERS)
	@mkdir -p $(@D)
	$(CXX) $(SEQ_CHECK_FLAGS) tb/seq/signature_check.cpp $(SEQ_MODEL) -o $@ || { echo "FAIL seq-signature: build"; exit 1; }

seq-signature: $(SEQ_BUILD)/signature_check
	@$< > $(SEQ_BUILD)/signature_check.log; status=$$?; sed "s/^/    /" $(SEQ_BUILD)/signature_check.log; \
		tail -n 1 $(SEQ_BUILD)/signature_check.log | grep -q '^PASS signature check' || status=1; \
		if [ $$status = 0 ]; then echo "PASS seq-signature"; else echo "FAIL seq-signature"; exit 1; fi

# SIMULATION
# One build keeps the ASIC clock gate model (latch and gated clock), the other
# the FPGA clock enable, so a missing term in the gate enable fails either way.
$(SEQ_BUILD)/asic/Vseq_harness: $(SEQ_RTL) $(SEQ_HARNESS) tb/seq/seq_test.cpp $(SEQ_MODEL) $(SEQ_MODEL_HEADERS)
	verilator $(SEQ_VERILATOR_FLAGS) -Mdir $(SEQ_BUILD)/asic $(SEQ_RTL) $(SEQ_HARNESS) tb/seq/seq_test.cpp $(addprefix $(CURDIR)/,$(SEQ_MODEL)) > $(SEQ_BUILD)/asic.log \
		|| { echo "FAIL seq-sim: asic build"; exit 1; }

$(SEQ_BUILD)/fpga/Vseq_harness: $(SEQ_RTL) $(SEQ_HARNESS) tb/seq/seq_test.cpp $(SEQ_MODEL) $(SEQ_MODEL_HEADERS)
	verilator $(SEQ_VERILATOR_FLAGS) -DFPGA_MACROS -Mdir $(SEQ_BUILD)/fpga $(SEQ_RTL) $(SEQ_HARNESS) tb/seq/seq_test.cpp $(addprefix $(CURDIR)/,$(SEQ_MODEL)) > $(SEQ_BUILD)/fpga.log \
		|| { echo "FAIL seq-sim: fpga build"; exit 1; }

# The build without host mode keeps the ASIC gate model and runs its own
# set of tests.
$(SEQ_BUILD)/plain/Vseq_harness: $(SEQ_RTL) $(SEQ_HARNESS) tb/seq/seq_test.cpp $(SEQ_MODEL) $(SEQ_MODEL_HEADERS)
	verilator $(SEQ_VERILATOR_FLAGS) -GHOST_CALLS=0 -Mdir $(SEQ_BUILD)/plain $(SEQ_RTL) $(SEQ_HARNESS) tb/seq/seq_test.cpp $(addprefix $(CURDIR)/,$(SEQ_MODEL)) > $(SEQ_BUILD)/plain.log \
		|| { echo "FAIL seq-sim: plain build"; exit 1; }

seq-sim: $(SEQ_BUILD)/asic/Vseq_harness $(SEQ_BUILD)/fpga/Vseq_harness $(SEQ_BUILD)/plain/Vseq_harness
	@status=0; for gate in asic fpga plain; do for seed in $(SEQ_SEEDS); do \
		if $(SEQ_BUILD)/$$gate/Vseq_harness $$seed $$gate > $(SEQ_BUILD)/$$gate-$$seed.log; then \
			echo "PASS seq-sim $$gate seed $$seed"; \
		else \
			grep -E "^(BAD|FAIL)" $(SEQ_BUILD)/$$gate-$$seed.log | head -20 | sed "s/^/    /"; \
			echo "FAIL seq-sim $$gate seed $$seed"; status=1; \
		fi; done; done; exit $$status

# PLANTED BUGS
# Each copy of the sequencer carries one fault, and the check passes only if the
# test fails on it: a wrong key constant, a clock gate enable that misses
# host calls, a mode change that does not wait for an empty port, a generator
# that does not wait for the key-space mask to fill, a gate that stays shut
# through reset, so the counts keep their old values, the two operand words
# read in each other's slot, an operand index that is never cleared, RESULTS
# that counts host calls as outstanding, read data left on the bus outside
# the acknowledge, an unexpected count that wraps, a key-space mask that a
# reset leaves open, an order count that wraps, host key words taken in the
# wrong order, a withdrawn host call that leaves its key half loaded, a gate
# that closes on a half loaded host key, a rate credit that drops its
# remainder when it reaches a full call, a credit that grows while no call is
# built, the earlier credit that stops while a call is held off, a credit
# that wraps past a second whole call, the earlier signature fold that
# lets two-bit errors cancel, a sequencer without host mode that still
# takes the mode request, a port that offers a 17th call to the request
# slice while 16 are outstanding, and one that does so in host mode only.
SEQ_PLANTS := key_offset gate_enable mode_switch mask_wait count_clear \
	operand_slot operand_index results_mode read_idle error_wrap mask_reset \
	order_wrap host_word_order host_withdraw host_step_gate credit_remainder credit_hold credit_stop \
	credit_wrap signature_fold host_absent issue_limit host_limit
SEQ_PLANT_key_offset := s/32'h85A308D3/32'h85A308D2/
SEQ_PLANT_gate_enable := s/ || (HOST_CALLS \&\& host_call_valid)//
SEQ_PLANT_mode_switch := s/gated_enable \&\& mode_pending \&\& idle/gated_enable \&\& mode_pending/
SEQ_PLANT_mask_wait := s/mask_ready \&\& (step/(step/
SEQ_PLANT_count_clear := s/ || clear_counts;/;/
SEQ_PLANT_operand_slot := s/7'(REG_OPERAND_LO >> 2)/7'(REG_OPERAND_HI >> 2)/
SEQ_PLANT_operand_index := s/build_last \&\& !store_data\[8\])/build_last \&\& 1'b0)/
SEQ_PLANT_results_mode := s/REG_RESULTS \&\& !host_mode;/REG_RESULTS;/
SEQ_PLANT_read_idle := s/assign read_ack    = bus_ack \&\& !bus_write;/assign read_ack    = !bus_write;/
SEQ_PLANT_error_wrap := s/unexpected \&\& !unexpected_next\[8\])/unexpected)/
SEQ_PLANT_mask_reset := s/if (clear_counts || (gated_enable \&\& key_space_write))/if (gated_enable \&\& key_space_write)/
SEQ_PLANT_order_wrap := s/order_error \&\& !order_errors_next\[8\])/order_error)/
SEQ_PLANT_host_word_order := s/host_key_words\[step\]/host_key_words[~step]/
SEQ_PLANT_host_withdraw := s/(stop \&\& !host_word)/(stop \&\& !host_mode \&\& !host_word)/
SEQ_PLANT_host_step_gate := s/ || (host_mode \&\& step != 2'd0)//
SEQ_PLANT_credit_remainder := s/credit_part <= credit_sum\[7:0\];/credit_part <= (credit_sum[8] \&\& !credit_wait) ? 8'd0 : credit_sum[7:0];/
SEQ_PLANT_credit_hold := s/assign credit_update = gated_enable \&\& (!credit_full || call_full)/assign credit_update = gated_enable/
SEQ_PLANT_credit_stop := s/assign credit_update = gated_enable \&\& (!credit_full || call_full)/assign credit_update = gated_enable \&\& (!credit_full || issue)/
SEQ_PLANT_credit_wrap := s/ \&\& !(credit_wait \&\& credit_sum\[8\]);/;/
SEQ_PLANT_signature_fold := s/assign result_fold = fold_result(rsp_value, rsp_status);/assign result_fold = rsp_value[31:0] ^ rotl32(rsp_value[63:32], 8) ^ {29'd0, rsp_status};/
SEQ_PLANT_host_absent := s/HOST_CALLS \&\& bus_wdata\[CONTROL_HOST\]/bus_wdata[CONTROL_HOST]/
SEQ_PLANT_issue_limit := s/ \&\& outstanding != 5'd16;/;/
SEQ_PLANT_host_limit := s/ \&\& outstanding != 5'd16;/ \&\& (host_mode || outstanding != 5'd16);/
SEQ_PLANT_FLAGS_host_absent := -GHOST_CALLS=0
SEQ_PLANT_ARGS_host_absent := plain

.PHONY: seq-plant $(addprefix seq-plant-,$(SEQ_PLANTS))

seq-plant: $(addprefix seq-plant-,$(SEQ_PLANTS))

$(addprefix seq-plant-,$(SEQ_PLANTS)): seq-plant-%: $(SEQ_RTL) $(SEQ_HARNESS) tb/seq/seq_test.cpp $(SEQ_MODEL) $(SEQ_MODEL_HEADERS)
	@mkdir -p $(SEQ_BUILD)/plant/$*
	sed -e "$(SEQ_PLANT_$*)" rtl/shell/port_sequencer.sv > $(SEQ_BUILD)/plant/$*/port_sequencer.sv
	@if cmp -s rtl/shell/port_sequencer.sv $(SEQ_BUILD)/plant/$*/port_sequencer.sv; then \
		echo "FAIL seq-plant $*: the fault was not planted"; exit 1; fi
	verilator $(SEQ_VERILATOR_FLAGS) $(SEQ_PLANT_FLAGS_$*) -Mdir $(SEQ_BUILD)/plant/$*/obj rtl/engine/engine_pkg.sv rtl/lib/clock_gate.sv \
		$(SEQ_BUILD)/plant/$*/port_sequencer.sv $(SEQ_HARNESS) tb/seq/seq_test.cpp $(addprefix $(CURDIR)/,$(SEQ_MODEL)) > $(SEQ_BUILD)/plant/$*/build.log \
		|| { echo "FAIL seq-plant $*: build"; exit 1; }
	@if $(SEQ_BUILD)/plant/$*/obj/Vseq_harness 1 $(SEQ_PLANT_ARGS_$*) > $(SEQ_BUILD)/plant/$*/run.log; then \
		echo "FAIL seq-plant $*: the test passed on a planted fault"; exit 1; fi
	@grep -m 3 -E "^(BAD|FAIL)" $(SEQ_BUILD)/plant/$*/run.log | sed "s/^/    /"
	@echo "PASS seq-plant $*"

# The proof check must fail on the earlier fold, in which bit n of the low
# word and bit n - 8 of the high word cancel.
.PHONY: seq-plant-signature_model
seq-plant: seq-plant-signature_model

seq-plant-signature_model: tb/seq/signature_check.cpp $(SEQ_MODEL) $(SEQ_MODEL_HEADERS)
	@mkdir -p $(SEQ_BUILD)/plant/signature_model
	sed -e 's/uint32_t(result.value) ^ high ^ status << 29 ^ status << 18;/uint32_t(result.value) ^ (high << 8 | high >> 24) ^ status;/' \
		-e 's/fold ^= parity << nibble_parity_bits\[j\];/(void)parity;/' \
		model/src/sequencer_model.cpp > $(SEQ_BUILD)/plant/signature_model/sequencer_model.cpp
	@if cmp -s model/src/sequencer_model.cpp $(SEQ_BUILD)/plant/signature_model/sequencer_model.cpp; then \
		echo "FAIL seq-plant signature_model: the fault was not planted"; exit 1; fi
	$(CXX) $(SEQ_CHECK_FLAGS) -Wno-unused tb/seq/signature_check.cpp $(SEQ_BUILD)/plant/signature_model/sequencer_model.cpp \
		$(filter-out model/src/sequencer_model.cpp,$(SEQ_MODEL)) -o $(SEQ_BUILD)/plant/signature_model/signature_check \
		|| { echo "FAIL seq-plant signature_model: build"; exit 1; }
	@if $(SEQ_BUILD)/plant/signature_model/signature_check > $(SEQ_BUILD)/plant/signature_model/run.log; then \
		echo "FAIL seq-plant signature_model: the check passed on the earlier fold"; exit 1; fi
	@grep -m 2 "^     " $(SEQ_BUILD)/plant/signature_model/run.log | sed "s/^/    /"
	@grep -E "^(BAD|FAIL)" $(SEQ_BUILD)/plant/signature_model/run.log | sed "s/^/    /"
	@echo "PASS seq-plant signature_model"
