#!/bin/sh
unit=$1
seed=$2
form=${3:-alone}

case "$unit" in
  bank0)            top=bank_controller;  parameter=BANK=0 ;;
  bank1)            top=bank_controller;  parameter=BANK=1 ;;
  hash)             top=hash_pipeline;    parameter=GROUP=0 ;;
  request_crossbar) top=request_crossbar; parameter= ;;
  counters)         top=event_counters;   parameter= ;;
  *) echo "FAIL ooc $unit: unknown unit (bank0, bank1, hash, request_crossbar or counters)"; exit 2 ;;
esac
case "$seed" in
  ''|*[!0-9]*) echo "FAIL ooc $unit: seed must be a number, got '$seed'"; exit 2 ;;
esac
case "$form" in
  alone) out=build/ooc/$unit/seed$seed; prefix= ;;
  ring)  out=build/ooc/$unit/seed$seed/ring; prefix='unit\.' ;;
  *) echo "FAIL ooc $unit: form must be alone or ring, got '$form'"; exit 2 ;;
esac
name="ooc $unit seed $seed $form"
mkdir -p $out
rm -f $out/*.json $out/*.log $out/*.sdf $out/*.txt $out/*.sv

# SYNTHESIS
packages=$(ls rtl/*/*_pkg.sv | tr "\n" " ")
sources=$(ls rtl/lib/*.sv rtl/engine/*.sv | grep -v "_pkg\.sv$" | tr "\n" " ")
yosys -q -l $out/synth.log -p "read_verilog -lib +/ecp5/cells_ff.vh +/ecp5/cells_io.vh; \
    read_slang -DFPGA_MACROS -DSYNTHESIS ${parameter:+-G$parameter} --top $top $packages $sources build/cells/ecp5_blackboxes.v; \
    hierarchy -top $top; synth_ecp5 -nowidelut -top $top -json $out/$unit.json; tee -q -o $out/stat.txt stat" \
  > /dev/null 2>&1 || { echo "FAIL $name: synthesis (see $out/synth.log)"; exit 1; }
netlist=$out/$unit.json

# The ring form puts a flop on every port, because nextpnr times no path from or to a port out of context.
if [ $form = ring ]; then
  python3 flow/ooc_paths.py ring --netlist $out/$unit.json --top $top ${parameter:+--parameter $parameter} \
      --out $out/ring.sv > /dev/null || { echo "FAIL $name: ring"; exit 1; }
  yosys -q -l $out/synth_ring.log -p "read_verilog -lib +/ecp5/cells_ff.vh +/ecp5/cells_io.vh; \
      read_slang -DFPGA_MACROS -DSYNTHESIS --top ooc_ring $packages $sources $out/ring.sv build/cells/ecp5_blackboxes.v; \
      hierarchy -top ooc_ring; synth_ecp5 -nowidelut -top ooc_ring -json $out/ring.json; tee -q -o $out/stat_ring.txt stat" \
    > /dev/null 2>&1 || { echo "FAIL $name: synthesis of the ring (see $out/synth_ring.log)"; exit 1; }
  netlist=$out/ring.json
fi

# PLACE AND ROUTE
# One thread, so a run gives the same result alone and beside three others. nextpnr exits with 1 when the
# clock misses 66.7 MHz, which is a figure here and not a failure, so that status is taken only from a run
# that routed, finished and wrote its files.
nextpnr-ecp5 --85k --package CABGA381 --speed 8 --out-of-context --placer static --freq 66.7 --seed $seed \
    --threads 1 --json $netlist --report $out/report.json --sdf $out/routed.sdf --log $out/pnr.log \
  > /dev/null 2>&1
status=$?
if [ $status -eq 1 ] && grep -q "^Info: Routing complete" $out/pnr.log \
    && grep -q "^Info: Program finished normally" $out/pnr.log \
    && tail -n 40 $out/pnr.log | grep -q "^ERROR: Max frequency for clock 'clk': .* (FAIL at 66.70 MHz)"; then
  status=0
fi
if [ $status -ne 0 ] || [ ! -s $out/report.json ] || [ ! -s $out/routed.sdf ]; then
  echo "FAIL $name: nextpnr (see $out/pnr.log)"; exit 1
fi

# FIGURES
# Utilization is the unit's own, without the ring.
echo "$name ($top ${parameter:-})"
python3 flow/ooc_paths.py summary --log $out/pnr.log --report $out/report.json --stat $out/stat.txt \
  || { echo "FAIL $name: report"; exit 1; }

# The accept path runs through a kept entry_part bit (one LUT4 each). The forwarding path starts at a
# write-back register flop and runs through the current value select in front of the ALU (two LUT4 a bit).
# The port legs of the ring form start at an input flop or end at an output flop.
set --
case "$unit" in
  bank*)
    set -- --path "Accept path" '' "^${prefix}entry_part_LUT4_Z(_[0-9]+)?\$" 8 \
           --path "Forwarding path" "^${prefix}wb_view_TRELLIS_FF" \
                  "^${prefix}current_select\\.bit_slice\\[[0-9]+\\]\\.(low|high)_select\$" 128 ;;
esac
if [ $form = ring ]; then
  set -- "$@" --path "Input leg" '' '^ring_q_TRELLIS_FF' '' --path "Output leg" '' '^ring_out_TRELLIS_FF' ''
fi
python3 flow/ooc_paths.py paths --sdf $out/routed.sdf --report $out/report.json "$@" \
  || { echo "FAIL $name: SDF paths"; exit 1; }
echo "PASS $name"
