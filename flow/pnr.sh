#!/bin/sh
set -e
seed=$1
lpf=$2
out=build/pnr/seed$seed
mkdir -p $out

nextpnr-ecp5 -q --85k --package CABGA381 --speed 8 --lpf "$lpf" --json build/synth/top.json \
    --placer static --seed "$seed" \
    --textcfg $out/top.config --report $out/report.json --write $out/routed.json \
    --log $out/nextpnr.log

python3 flow/placement_png.py $out/routed.json $out/placement.png

python3 flow/timing_report.py --log $out/nextpnr.log --report $out/report.json \
    --routed $out/routed.json --lpf "$lpf" --iodb "$TRELLIS_DB/iodb.json" \
    --crossings doc/spec/crossings.rst > $out/timing.txt || true
cat $out/timing.txt
