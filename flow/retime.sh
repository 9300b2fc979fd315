#!/bin/sh
# Time a routed design again, for a run made before flow/pnr.sh wrote the
# detailed timing report and pads.json. nextpnr reads the placement and
# routing back from the run's folder, routes the global clocks again and
# writes its report, pad delays and log into a new folder. The FREQUENCY
# constraints are applied during packing, which is skipped here, so this
# log's Fmax lines are against nextpnr's default target and the run's own
# log stays the reference for them.
run=$1
lpf=$2
out=$3
mkdir -p $out

PAD_DELAYS_JSON=$out/pads.json nextpnr-ecp5 -q --85k --package CABGA381 --speed 8 --lpf "$lpf" \
  --json $run/routed.json --no-pack --no-place --router router1 \
  --pre-route flow/ripup_globals.py --post-route flow/dump_pads.py \
  --report $out/report.json --detailed-timing-report --log $out/nextpnr.log
