#!/bin/sh
set -e
mkdir -p build/pack

nextpnr-ecp5 -q --85k --package CABGA381 --speed 8 --lpf "$1" --json build/synth/top.json \
    --pack-only --log build/pack/nextpnr.log

if grep -q "^ERROR" build/pack/nextpnr.log; then
    grep "^ERROR" build/pack/nextpnr.log
    exit 1
fi

# Packing alone does not stop at a design that is larger than the device.
if grep -E "^Info:\s+\S+:\s+[0-9]+/\s*[0-9]+\s+[0-9]+%" build/pack/nextpnr.log | awk '$NF + 0 > 100' | grep .; then
    echo "pack: the design needs more of a resource than the device has"
    exit 1
fi
