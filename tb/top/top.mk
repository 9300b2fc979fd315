TOP_TB := build/top_tb
TOP_TB_RTL = $(RTL_FILES)
TOP_TB_SOURCES := tb/top/bench.cpp tb/top/frames.cpp tb/top/tests.cpp tb/top/host_probe.cpp tb/top/engine_probe.cpp \
	tb/top/readout_probe.cpp tb/top/boundary_probe.cpp tb/models/phy_mdio_model.cpp tb/top/marker_probe.cpp
TOP_TB_DEPENDS = $(TOP_TB_RTL) tb/top/top_harness.sv tb/models/sdram_model.sv $(TOP_TB_SOURCES) \
	tb/top/bench.h tb/top/frames.h tb/top/serve.h tb/top/host_probe.h tb/top/host_probe.sv tb/top/host_tests.h tb/top/top.mk \
	tb/top/engine_probe.h tb/top/engine_probe.sv tb/top/probe_tests.h tb/top/contention_tests.h tb/top/trace_tests.h \
	tb/top/sequencer_tests.h \
	tb/top/transmit_tests.h tb/top/receive_end_tests.h tb/top/host_reset_tests.h tb/top/readout_tests.h tb/top/readout_probe.h tb/top/readout_probe.sv \
	tb/top/boundary_probe.h tb/top/boundary_probe.sv tb/top/boundary_tests.h \
	tb/top/atomic_tests.h tb/top/counter_tests.h tb/top/management_tests.h tb/top/build_id_file.h tb/models/phy_mdio_model.h \
	tb/top/marker_tests.h tb/top/marker_probe.h tb/top/marker_probe.sv tb/top/status_tests.h \
	build/model/libmapmodel.a
TOP_TB_BIN := $(TOP_TB)/obj/Vtop_harness

# Verilator's own warnings are left to the lint target. The behavioural PLL
# needs --timing, and the harness checks reach into the top by hierarchical names.
TOP_VERILATOR = verilator --cc --exe --build -j 8 --timing --timescale 1ns/1ps --top-module top_harness \
	-Wno-fatal -Wno-lint -Wno-style --x-assign unique --x-initial unique -o Vtop_harness \
	-CFLAGS "-O2 -std=c++17 -I$(abspath model/include) -I$(abspath tb/top) -I$(abspath tb/models)" \
	-MAKEFLAGS "OPT_FAST=-O2 OPT_SLOW=-O1 OPT_GLOBAL=-O2"

.PHONY: top-tb top-test top-full top-xcheck mdio-model-check

# RUNS
# Each run is test/seed/length, with length in frames per port, or in calls
# for host_sequencer, sequencer_no_host, host_pipeline, host_late_result and
# host_engine_reset, in frames sent by each transmitter for transmit and
# transmit_reset, and in timed frames a port for rx_reset_end.
# The length of host_atomics is the host calls of its random mix, of
# sequencer_atomics the calls of each sequencer, of atomic_window the number
# of pre-trigger depths (2 or 6) and of hot_atomics and hot_flow_atomics
# frames per port (each sequencer runs four times as many calls).
# The length of trace_window is the number of pre-trigger depths (2 or 11),
# of window_reset the pre-trigger depth, of contention frames per port (the
# sequencers run four times as many calls), of sequencer_rate calls per
# RATE value and of sequencer_signature the two-bit errors drawn (2211 or
# more tries every pair). The length of hot_backlog is frames per port in
# each phase, of launch_frame the rounds in which every START point is
# reached on every port, and of window_arm and window_disarm the cases.
# The length of mdio_access is its random accesses, of mdio_engine_pulse
# its rounds (a write and a read each), of mdio_loopback the frames looped
# and of event_counters the frames per port in each interval. mdio_refusal,
# mdio_reset_edge and build_id ignore theirs. The length of
# rx_control_release is the most engine resets it tries, and of
# transmit_ident the frames a port in each of its two launches.
# The length of transmit_stop is its stop rounds, of readout_engine_reset
# frames per port before its four readouts, of sdram_hold_status the SDRAM
# holds, and of store_wrap_readout frames per port to fill the small store.
# loss_count_reset ignores its length.
# rx_control_release runs in the full set only. It fails on every run,
# because no host command reaches a packet port in the first cycle after an
# engine reset (README known issues).
TOP_CI_RUNS := frames/1/60 frames/21/60 min_rate/2/200 clock_stop/3/60 reset_rx0/4/60 reset_rx1/14/60 \
	reset_rx2/24/60 reset_rx3/34/60 reset_tx/5/60 reset_usb/6/60 r8_engine_reset/7/150 r4_sdram_reset/8/60 \
	host_sequencer/9/1500 host_port_rule/15/40 sequencer_no_host/16/600 host_pipeline/17/64 host_late_result/18/8 \
	trace_window/51/2 window_reset/52/137 trace_lossless/53/150 contention/54/60 sequencer_rate/55/300 \
	sequencer_signature/56/40 \
	transmit/41/200 transmit_reset/42/60 rx_reset_end/43/16 host_engine_reset/44/12 readout_flush/45/40 \
	hot_backlog/61/150 launch_frame/62/1 window_arm/63/2 window_disarm/64/2 \
	host_atomics/71/200 sequencer_atomics/72/2000 atomic_window/73/2 hot_atomics/74/60 hot_flow_atomics/75/60 \
	mdio_access/81/20 mdio_refusal/82/1 mdio_engine_pulse/83/2 mdio_reset_edge/84/1 mdio_loopback/85/40 \
	event_counters/86/60 event_counters/92/60 event_counters/5/60 build_id/87/1 \
	sdram_reset_marker/91/60 clock_loss_marker/92/60 frame_source/93/120 transmit_ident/95/40 \
	transmit_stop/96/6 loss_count_reset/97/1 readout_engine_reset/98/15 sdram_hold_status/99/16
TOP_FULL_RUNS := frames/101/400 frames/102/400 min_rate/103/2000 clock_stop/104/400 reset_rx0/105/300 \
	reset_rx1/106/300 reset_rx2/107/300 reset_rx3/108/300 reset_tx/109/300 reset_usb/110/300 \
	r8_engine_reset/111/600 r4_sdram_reset/112/400 host_sequencer/113/20000 host_port_rule/118/300 \
	sequencer_no_host/119/3000 host_pipeline/120/200 host_late_result/121/200 trace_window/151/11 \
	window_reset/152/0 window_reset/153/511 trace_lossless/154/600 contention/155/400 sequencer_rate/156/2000 \
	sequencer_signature/157/2211 \
	transmit/141/2000 transmit_reset/142/400 rx_reset_end/143/48 host_engine_reset/144/100 readout_flush/145/300 \
	hot_backlog/161/600 launch_frame/162/3 window_arm/163/8 window_disarm/164/8 \
	host_atomics/171/2000 sequencer_atomics/172/20000 atomic_window/173/6 hot_atomics/174/400 hot_flow_atomics/175/400 \
	mdio_access/181/200 mdio_refusal/182/1 mdio_engine_pulse/183/12 mdio_reset_edge/184/1 mdio_loopback/185/400 \
	event_counters/186/400 event_counters/191/400 event_counters/189/60 build_id/187/1 \
	sdram_reset_marker/191/500 clock_loss_marker/192/400 frame_source/193/600 rx_control_release/194/40 \
	transmit_ident/195/2000 transmit_stop/196/24 loss_count_reset/197/1 readout_engine_reset/198/40 \
	sdram_hold_status/199/48

# SMALL STORE
# A second build with a trace store of 2^12 words (1,365 records), so that
# stop mode fills in a short run. Only the store-full and wrap tests run on it.
TOP_SMALL_TB := $(TOP_TB)/small
TOP_SMALL_BIN := $(TOP_SMALL_TB)/obj/Vtop_harness
TOP_SMALL_STORE := TRACE_STORE_WORDS_LOG2=12
TOP_SMALL_CI_RUNS := store_full/86/150 store_full_reset/87/150 store_wrap_readout/88/150
TOP_SMALL_FULL_RUNS := store_full/186/600 store_full_reset/187/600 store_wrap_readout/188/600

top-tb: $(TOP_TB_BIN) $(TOP_SMALL_BIN)

TOP_TB_SV := tb/models/sdram_model.sv tb/top/top_harness.sv tb/top/host_probe.sv tb/top/engine_probe.sv \
	tb/top/readout_probe.sv tb/top/boundary_probe.sv tb/top/marker_probe.sv

$(TOP_TB_BIN): $(TOP_TB_DEPENDS)
	@mkdir -p $(@D)
	$(TOP_VERILATOR) --Mdir $(TOP_TB)/obj $(TOP_TB_RTL) $(TOP_TB_SV) $(TOP_TB_SOURCES) $(abspath build/model/libmapmodel.a)

# PHY MODEL CHECK
# Good frames must pass the PHY register model and every planted master
# fault must be flagged, before the model is trusted in the runs.
$(TOP_TB)/mdio_model_check: tb/top/mdio_model_check.cpp tb/models/phy_mdio_model.cpp tb/models/phy_mdio_model.h
	@mkdir -p $(@D)
	@g++ -O2 -std=c++17 -Itb/models -o $@ tb/top/mdio_model_check.cpp tb/models/phy_mdio_model.cpp

mdio-model-check: $(TOP_TB)/mdio_model_check
	@$< > $(TOP_TB)/mdio_model_check.log 2>&1 || { grep -v '^PASS' $(TOP_TB)/mdio_model_check.log; \
	  echo "FAIL mdio-model-check"; exit 1; }
	@echo "PASS mdio-model-check: $$(tail -1 $(TOP_TB)/mdio_model_check.log)"

$(TOP_SMALL_BIN): $(TOP_TB_DEPENDS)
	@mkdir -p $(@D)
	$(TOP_VERILATOR) +define+$(TOP_SMALL_STORE) -CFLAGS -D$(TOP_SMALL_STORE) --Mdir $(TOP_SMALL_TB)/obj \
		$(TOP_TB_RTL) $(TOP_TB_SV) $(TOP_TB_SOURCES) $(abspath build/model/libmapmodel.a)

TOP_LOG_LINES := '^(PASS|FAIL|  |RATE|R4|R8|SEQ|USB|TX|PORT|PIPE|LATE|WINDOW|LOSSLESS|CONTENTION|SIGNATURE|RXEND|HOSTRESET|READOUT|BACKLOG|LAUNCH|HOSTATOMIC|HOTATOMIC|MDIO|PERF|BUILD_ID|STORE|STAMP|MARKER|SOURCE|RELEASE|IDENT|LOSS|HOLD)'

top-test: $(TOP_TB_BIN) $(TOP_SMALL_BIN) mdio-model-check
	@$(TOP_TB_BIN) $(TOP_CI_RUNS) > $(TOP_TB)/top_test.log 2>&1; status=$$?; \
	$(TOP_SMALL_BIN) $(TOP_SMALL_CI_RUNS) > $(TOP_TB)/top_test_small.log 2>&1 || status=1; \
	grep -hE $(TOP_LOG_LINES) $(TOP_TB)/top_test.log $(TOP_TB)/top_test_small.log; \
	tail -qn1 $(TOP_TB)/top_test.log $(TOP_TB)/top_test_small.log; exit $$status

top-full: $(TOP_TB_BIN) $(TOP_SMALL_BIN)
	@$(TOP_TB_BIN) $(TOP_FULL_RUNS) > $(TOP_TB)/top_full.log 2>&1; status=$$?; \
	$(TOP_SMALL_BIN) $(TOP_SMALL_FULL_RUNS) > $(TOP_TB)/top_full_small.log 2>&1 || status=1; \
	grep -hE $(TOP_LOG_LINES) $(TOP_TB)/top_full.log $(TOP_TB)/top_full_small.log; \
	tail -qn1 $(TOP_TB)/top_full.log $(TOP_TB)/top_full_small.log; exit $$status

# FOUR-STATE RUN
# Icarus reports every constant select inside an always_comb as a "sorry"
# note, so the compile messages go to a log and only errors are shown.
$(TOP_TB)/xcheck.vvp: $(TOP_TB_RTL) tb/top/xcheck_tb.sv tb/models/ft232h_model.sv tb/models/sdram_model.sv
	@mkdir -p $(@D)
	@iverilog -g2012 -Wno-timescale -o $@ -s xcheck_tb $(TOP_TB_RTL) tb/models/ft232h_model.sv \
		tb/models/sdram_model.sv tb/top/xcheck_tb.sv 2> $(TOP_TB)/xcheck_build.log \
		|| { grep -v sorry $(TOP_TB)/xcheck_build.log; echo "FAIL top-xcheck: Icarus compile"; exit 1; }

# Icarus prints $error and $fatal messages and runs on, so a run passes only
# when its log holds the PASS line and no error or fatal message.
top-xcheck: $(TOP_TB)/xcheck.vvp
	@vvp -n $< > $(TOP_TB)/xcheck.log 2>&1; \
	grep -iwE 'error|fatal' $(TOP_TB)/xcheck.log > $(TOP_TB)/xcheck_errors.log; \
	if [ -s $(TOP_TB)/xcheck_errors.log ]; then \
	  head -20 $(TOP_TB)/xcheck_errors.log; \
	  echo "FAIL top-xcheck: $$(wc -l < $(TOP_TB)/xcheck_errors.log) error lines in $(TOP_TB)/xcheck.log"; exit 1; \
	fi; \
	grep -E '^(PASS|FAIL) |unknown' $(TOP_TB)/xcheck.log | head -20; \
	grep -q '^PASS top-xcheck' $(TOP_TB)/xcheck.log || { \
	  grep -q '^FAIL top-xcheck' $(TOP_TB)/xcheck.log || echo "FAIL top-xcheck: the run ended without a verdict"; exit 1; }
