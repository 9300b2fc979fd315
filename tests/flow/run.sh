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
