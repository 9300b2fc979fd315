#!/bin/sh
# Each case runs one section of flow/timing_report.py on a small routed block
# and must give the verdict named with it. Faults are planted in copies under
# build/flow_test, never in the committed inputs.
out=build/flow_test
cases=tests/cases/flow
mkdir -p $out
export TMPDIR=/tmp
failures=0

expect() {
  verdict=$1
  name=$2
  shift 2
  "$@" > $out/$name.txt 2>&1
  if grep -q "^RESULT $verdict" $out/$name.txt; then
    echo "PASS flow-test $name (report says $verdict)"
  else
    echo "FAIL flow-test $name (expected $verdict)"
    sed 's/^/  | /' $out/$name.txt | tail -15
    failures=$((failures + 1))
  fi
}

# SYNTHESIS
library="rtl/shell/sync_bit.sv rtl/shell/reset_sync.sv rtl/shell/async_fifo.sv rtl/shell/trace_handshake.sv"
yosys -q -p "read_slang --top cdc_top $library $cases/cdc_top.sv; synth_ecp5 -nowidelut -top cdc_top -json $out/cdc.json" || exit 1
yosys -q -p "read_slang -DPLANT_LOGIC --top cdc_top $library $cases/cdc_top.sv; synth_ecp5 -nowidelut -top cdc_top -json $out/planted.json" || exit 1
yosys -q -p "read_slang --top hold_top $cases/hold_top.sv; synth_ecp5 -nowidelut -top hold_top -json $out/hold.json" || exit 1

# PLACE AND ROUTE
# The options of flow/pnr.sh without the image's floorplan. nextpnr exits
# with an error on the hold design, which is the point of that case.
for design in cdc planted hold; do
  mkdir -p $out/$design
  lpf=$cases/cdc_top.lpf
  [ $design = hold ] && lpf=$cases/hold_top.lpf
  PAD_DELAYS_JSON=$out/$design/pads.json nextpnr-ecp5 -q --85k --package CABGA381 --speed 8 \
    --lpf $lpf --json $out/$design.json --placer static --router router1 --seed 1 \
    --post-route flow/dump_pads.py --report $out/$design/report.json --detailed-timing-report \
    --log $out/$design/nextpnr.log > /dev/null 2>&1
done
# The pad block has its FT232H and PHY reset flops in the I/O cells, and its
# planted copy takes TXE# past the delay line and the PHY reset into the fabric.
pads_library="rtl/shell/sync_bit.sv rtl/shell/reset_sync.sv rtl/shell/host_ft245.sv $ECP5_CELLS"
for design in pads pads_planted; do
  plant=""
  [ $design = pads_planted ] && plant=-DPLANT_PADS
  yosys -q -p "read_verilog -lib +/ecp5/cells_ff.vh +/ecp5/cells_io.vh; read_slang -DFPGA_MACROS $plant --top pads_top $pads_library $cases/pads_top.sv; synth_ecp5 -nowidelut -top pads_top -json $out/$design.json" || exit 1
  mkdir -p $out/$design
  PAD_DELAYS_JSON=$out/$design/pads.json nextpnr-ecp5 -q --85k --package CABGA381 --speed 8 \
    --lpf $cases/pads_top.lpf --json $out/$design.json --placer static --router router1 --seed 1 \
    --post-route flow/dump_pads.py --report $out/$design/report.json --detailed-timing-report \
    --write $out/$design/routed.json --log $out/$design/nextpnr.log > /dev/null 2>&1
done
mkdir -p $out/plain
nextpnr-ecp5 -q --85k --package CABGA381 --speed 8 --lpf $cases/cdc_top.lpf --json $out/cdc.json \
  --placer static --router router1 --seed 1 --report $out/plain/report.json \
  --log $out/plain/nextpnr.log > /dev/null 2>&1

# RGMII BLOCK
# The four ports' receive MACs and transmit DDR cells at the image's sites,
# clean and with one planted fault each: 1 the delay line of release 2.0
# (6 steps) in a copy of rgmii_rx, 2 port 2 clocked from port 3's RXC, 3 a
# transmit pin driven from the fabric.
grep -E '"(clk_osc|rgmii[0-3]_(rx|tx)[^"]*)"' constraints/top.lpf > $out/rgmii_top.lpf
[ "$(grep -c LOCATE $out/rgmii_top.lpf)" = 49 ] || { echo "FAIL flow-test: RGMII pins not found in constraints/top.lpf"; exit 1; }
sed 's/DATA_DELAY_STEPS = [0-9]*;/DATA_DELAY_STEPS = 6;/' rtl/shell/rgmii_rx.sv > $out/rgmii_rx_steps.sv
grep -q 'DATA_DELAY_STEPS = 6;' $out/rgmii_rx_steps.sv && ! cmp -s rtl/shell/rgmii_rx.sv $out/rgmii_rx_steps.sv \
  || { echo "FAIL flow-test: step count of rtl/shell/rgmii_rx.sv not planted"; exit 1; }
for plant in 0 1 2 3; do
  design=rgmii_plant$plant
  define=-DPLANT_RGMII=$plant
  receiver=rtl/shell/rgmii_rx.sv
  [ $plant = 0 ] && design=rgmii define=""
  [ $plant = 1 ] && receiver=$out/rgmii_rx_steps.sv
  yosys -q -p "read_verilog -lib +/ecp5/cells_ff.vh +/ecp5/cells_io.vh; read_slang -DFPGA_MACROS $define --top rgmii_top rtl/shell/pll_main.sv $receiver $ECP5_CELLS $cases/rgmii_top.sv; synth_ecp5 -nowidelut -top rgmii_top -json $out/$design.json" || exit 1
  mkdir -p $out/$design
  PAD_DELAYS_JSON=$out/$design/pads.json nextpnr-ecp5 -q --85k --package CABGA381 --speed 8 \
    --lpf $out/rgmii_top.lpf --json $out/$design.json --placer static --router router1 --seed 1 \
    --post-route flow/dump_pads.py --report $out/$design/report.json --detailed-timing-report \
    --log $out/$design/nextpnr.log > /dev/null 2>&1
done

report() {
  design=$1
  shift
  python3 flow/timing_report.py --log $out/$design/nextpnr.log --report $out/$design/report.json \
    --pads $out/$design/pads.json --netlist $out/$design.json "$@"
}

# HOLD
expect PASS hold_clean report cdc --only hold
expect FAIL hold_violation report hold --only hold
python3 - $out/cdc/report.json $out/untimed.json <<'PY'
import json, sys
timing = json.load(open(sys.argv[1]))
for net in timing["detailed_net_timings"]:
    for sink in net["endpoints"]:
        sink["delay"][0] = 2147483.647
json.dump(timing, open(sys.argv[2], "w"))
PY
expect FAIL hold_without_minimum report cdc --only hold --report $out/untimed.json
expect FAIL hold_without_detail python3 flow/timing_report.py --only hold \
  --log $out/plain/nextpnr.log --report $out/plain/report.json

# CROSSINGS
expect PASS crossings_clean report cdc --only crossings --crossings $cases/crossings.rst
expect FAIL crossings_gate report planted --only crossings --crossings $cases/crossings.rst
grep -v '"cdc_toggle"' $cases/crossings.rst > $out/unlisted.rst
expect FAIL crossings_unlisted report cdc --only crossings --crossings $out/unlisted.rst
sed 's/^   "cdc_toggle", .*/&\n   "cdc_missing", sync_bit, usb_clkout, clk_eng, 16.67, capture stable/' \
  $cases/crossings.rst > $out/missing.rst
expect FAIL crossings_not_found report cdc --only crossings --crossings $out/missing.rst
sed 's/^\(   "cdc_fifo.cdc_write_pointer", sync_bit, usb_clkout, clk_eng\), 16.67/\1, 0.30/' \
  $cases/crossings.rst > $out/tight.rst
expect FAIL crossings_bound report cdc --only crossings --crossings $out/tight.rst
expect FAIL crossings_without_pads report cdc --only crossings --crossings $cases/crossings.rst \
  --pads $out/absent.json

# BUDGETS
expect PASS budgets_clean report cdc --only budgets --sdram-doc $cases/budget.rst --usb-doc $cases/budget.rst
sed 's/"<= 8.00"$/"<= 0.50"/' $cases/budget.rst > $out/budget_tight.rst
expect FAIL budgets_exceeded report cdc --only budgets --sdram-doc $cases/budget.rst --usb-doc $out/budget_tight.rst
sed 's/``usb_wr_n``/``usb_absent``/' $cases/budget.rst > $out/budget_absent.rst
expect FAIL budgets_no_figure report cdc --only budgets --sdram-doc $cases/budget.rst --usb-doc $out/budget_absent.rst

# PIN FLOPS
pad_report() {
  design=$1
  shift
  report $design --routed $out/$design/routed.json --lpf $cases/pads_top.lpf --iodb "$TRELLIS_DB/iodb.json" "$@"
}
expect PASS pins_clean pad_report pads --only pins
expect FAIL pins_planted pad_report pads_planted --only pins
expect PASS pin_budget_clean report pads --only budgets --sdram-doc $cases/pads_budget.rst \
  --usb-doc doc/spec/host_bridge.rst
expect FAIL pin_budget_no_delay report pads_planted --only budgets --sdram-doc $cases/pads_budget.rst \
  --usb-doc doc/spec/host_bridge.rst

# SOFT RESET PATHS
# The clean block takes each soft reset into its domain's reset synchronizer
# at a clock edge and resets every unit synchronously. The planted blocks give
# the soft resets the synchronizers' asynchronous input as the image does,
# keep the units on an asynchronous reset below a clocked entry, or gate a
# divider's clock with a reset. Copies of the script that know no reset
# synchronizer or expect a clock that is absent must fail as well.
reset_cases=$cases/reset_paths
for design in clean async_soft async_units clock_gate; do
  files="$reset_cases/reset_sync.sv $reset_cases/reset_stage.sv"
  define=""
  case $design in
    async_soft)  files="rtl/shell/reset_sync.sv rtl/lib/reset_stage.sv"; define=-DPLANT_ASYNC_SOFT ;;
    async_units) files="$reset_cases/reset_sync.sv rtl/lib/reset_stage.sv"; define=-DPLANT_ASYNC_UNITS ;;
    clock_gate)  define=-DPLANT_CLOCK_GATE ;;
  esac
  yosys -q -p "read_slang $define --top reset_paths_top $files $reset_cases/reset_paths_top.sv; synth_ecp5 -nowidelut -top reset_paths_top -json $out/reset_$design.json" || exit 1
done
sed 's/^SYNCHRONIZER_SOURCES = ("reset_sync.sv",)/SYNCHRONIZER_SOURCES = ("absent.sv",)/' flow/reset_paths.py \
  > $out/reset_paths_no_sync.py
sed 's/^    (7, "receive 3", "rgmii3_rxc"),/    (7, "receive 3", "clk_absent"),/' flow/reset_paths.py \
  > $out/reset_paths_no_domain.py
grep -q '"absent.sv"' $out/reset_paths_no_sync.py && grep -q '"clk_absent"' $out/reset_paths_no_domain.py \
  || { echo "FAIL flow-test: reset path plants not made in flow/reset_paths.py"; exit 1; }
reset_paths() {
  script=$1
  shift
  PYTHONPATH=flow python3 $script --register-source $reset_cases/reset_paths_top.sv --netlist "$@"
}
expect PASS reset_paths_clean reset_paths flow/reset_paths.py $out/reset_clean.json
expect FAIL reset_paths_async_soft reset_paths flow/reset_paths.py $out/reset_async_soft.json
expect FAIL reset_paths_async_units reset_paths flow/reset_paths.py $out/reset_async_units.json
expect FAIL reset_paths_clock_gate reset_paths flow/reset_paths.py $out/reset_clock_gate.json
expect FAIL reset_paths_no_register reset_paths flow/reset_paths.py $out/reset_clean.json --register status.absent
expect FAIL reset_paths_no_synchronizer reset_paths $out/reset_paths_no_sync.py $out/reset_clean.json
expect FAIL reset_paths_no_domain reset_paths $out/reset_paths_no_domain.py $out/reset_clean.json

# RGMII BUDGET
# The clean block is read against the document's own table, and each fault,
# planted in the block or in a copy of its pad delays or of the document,
# must fail with its own line.
expect_fault() {
  name=$1
  fault=$2
  shift 2
  "$@" > $out/$name.txt 2>&1
  line=$(grep "^FAIL " $out/$name.txt | grep -F -m1 "$fault")
  if grep -q "^RESULT FAIL" $out/$name.txt && [ -n "$line" ]; then
    echo "PASS flow-test $name (report says ${line#FAIL })"
  else
    echo "FAIL flow-test $name (expected a failure naming '$fault')"
    sed 's/^/  | /' $out/$name.txt | tail -15
    failures=$((failures + 1))
  fi
}
rgmii_report() {
  design=$1
  shift
  python3 flow/timing_report.py --only rgmii --log $out/$design/nextpnr.log --report $out/$design/report.json \
    --pads $out/$design/pads.json --lpf $out/rgmii_top.lpf "$@"
}
sed 's/csv-table:: RGMII routed figures/csv-table:: RGMII figures/' doc/spec/packet_path.rst > $out/rgmii_untitled.rst
python3 - $out <<'PY'
import copy, json, os, sys
out = sys.argv[1]
clean = json.load(open(os.path.join(out, "rgmii", "pads.json")))

def reader(pads, pin):
    pad = next(p for p in pads["pads"].values() if p["ports"].get("B", {}).get("net") == pin)
    return pad["ports"]["O"]["users"][0]

def write(name, pads):
    json.dump(pads, open(os.path.join(out, "rgmii", name + ".json"), "w"))

pads = copy.deepcopy(clean)
reader(pads, "rgmii1_rxd[2]")["delay_loop"] += 0.05
write("data_longer", pads)
pads = copy.deepcopy(clean)
reader(pads, "rgmii3_rxc")["delay"] += 0.05
write("clock_longer", pads)
pads = copy.deepcopy(clean)
pads["pads"] = {cell: p for cell, p in pads["pads"].items() if p["ports"].get("B", {}).get("net") != "rgmii2_rxd[1]"}
write("no_pad", pads)
pads = copy.deepcopy(clean)
for pins in pads["clock_pins"].values():
    for entry in pins.values():
        entry.pop("pip_delay", None)
write("no_pip_sum", pads)
pads = copy.deepcopy(clean)
del reader(pads, "rgmii0_rxd[3]")["delay_loop"]
write("no_loop", pads)
pads = copy.deepcopy(clean)
reader(pads, "rgmii0_rxc")["delay"] = "0.25 ns"
write("unreadable", pads)
PY
expect PASS rgmii_clean rgmii_report rgmii
expect_fault rgmii_release_steps "smallest: -0.05 ns" rgmii_report rgmii_plant1
expect_fault rgmii_wrong_clock "is clocked from rgmii3_rxc, not rgmii2_rxc" rgmii_report rgmii_plant2
expect_fault rgmii_fabric_output "rgmii0_txd[1] driven by TRELLIS_FF" rgmii_report rgmii_plant3
expect_fault rgmii_data_longer "smallest: -0.05 ns at rgmii1_rxd[2]" rgmii_report rgmii --pads $out/rgmii/data_longer.json
expect_fault rgmii_clock_longer "largest: 0.15 ns at rgmii3_" rgmii_report rgmii --pads $out/rgmii/clock_longer.json
expect_fault rgmii_no_pad "no pad for 1 of 44 pins, e.g. rgmii2_rxd[1]" rgmii_report rgmii --pads $out/rgmii/no_pad.json
expect_fault rgmii_no_table "has no csv-table 'RGMII routed figures'" rgmii_report rgmii --rgmii-doc $out/rgmii_untitled.rst
expect_fault rgmii_no_document "No such file" rgmii_report rgmii --rgmii-doc $out/absent.rst
expect_fault rgmii_no_pip_sum "has no pip sum" rgmii_report rgmii --pads $out/rgmii/no_pip_sum.json
expect_fault rgmii_no_loop "no delay line loop figure" rgmii_report rgmii --pads $out/rgmii/no_loop.json
expect_fault rgmii_unreadable "figure not readable" rgmii_report rgmii --pads $out/rgmii/unreadable.json
expect_fault rgmii_no_constraints "no constraint file" python3 flow/timing_report.py --only rgmii \
  --log $out/rgmii/nextpnr.log --report $out/rgmii/report.json --pads $out/rgmii/pads.json

# FLOORPLAN
# The floorplan script runs before placement of a design that has the image's
# block RAM names only. A floorplan error stops nextpnr, and the checker reads
# the sites of the placed block RAMs.
yosys -q -p "read_slang --top floorplan_top $cases/floorplan_top.sv $ECP5_CELLS; synth_ecp5 -nowidelut -top floorplan_top -json $out/floorplan.json" || exit 1
yosys -q -p "read_slang -DPLANT_BANK_RAMS --top floorplan_top $cases/floorplan_top.sv $ECP5_CELLS; synth_ecp5 -nowidelut -top floorplan_top -json $out/floorplan_extra.json" || exit 1
sed 's/^LANE_PLAN = {0: (46, 25)/LANE_PLAN = {0: (46, 10)/' flow/floorplan.py > $out/floorplan_overlap.py
sed 's/REGIONS\["counters"\] = ((34, 4, 60, 24)/REGIONS["counters"] = ((80, 60, 110, 80)/' flow/floorplan.py \
  > $out/floorplan_counters_moved.py
grep -q '(80, 60, 110, 80)' $out/floorplan_counters_moved.py || { echo "FAIL flow-test: counter region not found in flow/floorplan.py"; exit 1; }
floorplan() {
  design=$1
  script=$2
  refusal=$3
  place=""
  [ "$script" != none ] && place="--pre-place $script"
  if ! FLOORPLAN_DUMP=$out/$design.dump.json nextpnr-ecp5 --85k --package CABGA381 --speed 8 \
      --json $out/$design.json --placer static --seed 1 $place --pre-route tests/flow/floorplan_dump.py \
      --log $out/$design.log > $out/$design.out 2>&1; then
    reason=$(grep -m1 "^RuntimeError" $out/$design.out)
    echo "$reason"
    if [ -n "$refusal" ] && echo "$reason" | grep -q "$refusal"; then
      echo "RESULT FAIL floorplan refused the design"
    else
      echo "RESULT ERROR nextpnr stopped for another reason"
    fi
    return
  fi
  python3 tests/flow/floorplan_check.py $out/$design.dump.json
}
export FLOORPLAN_COUNTER_REGION=1
expect PASS floorplan_sites floorplan floorplan flow/floorplan.py
expect FAIL floorplan_unplanned floorplan floorplan none
expect FAIL floorplan_extra_ram floorplan floorplan_extra flow/floorplan.py "bank 3 has 16 block RAMs"
expect FAIL floorplan_overlap floorplan floorplan $out/floorplan_overlap.py "site .* is taken"
expect FAIL floorplan_counters_moved floorplan floorplan $out/floorplan_counters_moved.py
unset FLOORPLAN_COUNTER_REGION

[ $failures = 0 ] && echo "PASS flow-test" || { echo "FAIL flow-test ($failures cases)"; exit 1; }
