#!/bin/sh
seed=$1
lpf=$2
out=build/pnr/seed$seed
mkdir -p $out
rm -f $out/placed.json $out/routed.json $out/report.json $out/pads.json

# Router1, because router2 stalls with thousands of overused wires on this
# design while router1 keeps going (runs/second_pnr.md). A run that has not
# routed after PNR_TIMEOUT seconds counts as failed. The floorplan fixes each
# bank's block RAMs to a run of sites and each reorder lane's block RAMs to a
# pair of sites, and puts the banks and shell units in regions only when asked
# (doc/floorplan.rst). The detailed
# timing report carries the minimum arrivals that show the hold analysis ran
# and the per-input arrivals of the crossing and I/O checks. The post-route
# dump adds the pad and clock pin delays.
PLACEMENT_JSON=$out/placed.json PAD_DELAYS_JSON=$out/pads.json timeout ${PNR_TIMEOUT:-14400} \
  nextpnr-ecp5 -q --85k --package CABGA381 --speed 8 --lpf "$lpf" --json build/synth/top.json \
    --placer static --router router1 --seed "$seed" \
    --pre-place flow/floorplan.py --pre-route flow/dump_placement.py --post-route flow/dump_pads.py \
    --textcfg $out/top.config --report $out/report.json --detailed-timing-report \
    --write $out/routed.json --log $out/nextpnr.log
echo "nextpnr exit status $?" >> $out/nextpnr.log

if [ -f $out/placed.json ]; then
  python3 flow/placement_png.py $out/placed.json $out/placement.png
fi

python3 flow/timing_report.py --log $out/nextpnr.log --report $out/report.json \
    --routed $out/routed.json --lpf "$lpf" --iodb "$TRELLIS_DB/iodb.json" \
    --crossings doc/spec/crossings.rst --netlist build/synth/top.json --pads $out/pads.json \
    > $out/timing.txt
cat $out/timing.txt
