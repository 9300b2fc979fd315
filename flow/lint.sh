#!/bin/sh
set -e
mkdir -p build/lint
rm -f build/lint/top.vvp

verilator --lint-only --quiet-stats -Wall --timing --timescale 1ns/1ps --top-module top flow/lint.vlt "$@"

# Icarus warns about modules without a time unit. Only pll_main carries one,
# because it is the only design file with delays.
# Icarus 13 answers a constant part-select inside an always_* block with a
# "sorry" and makes the block sensitive to the whole vector, which changes no
# result, so only those lines are dropped.
iverilog -g2012 -Wall -Wno-timescale -s top -o build/lint/top.vvp "$@" 2> build/lint/iverilog.raw || true
grep -v "sorry: constant selects in always_\* processes are not fully supported" \
    build/lint/iverilog.raw > build/lint/iverilog.log || true
if [ -s build/lint/iverilog.log ] || [ ! -f build/lint/top.vvp ]; then
    cat build/lint/iverilog.log
    exit 1
fi

printf '%s\n' "$@" "$ECP5_CELLS" > build/lint/files.f
yosys -q -l build/lint/yosys.log -p "read_verilog -lib +/ecp5/cells_ff.vh +/ecp5/cells_io.vh; read_slang -DFPGA_MACROS --top top -f build/lint/files.f; hierarchy -top top" || status=1
if [ -n "$status" ] || grep -q -E "^Warning:|: warning:" build/lint/yosys.log; then
    grep -E "^Warning:|: warning:|: error:" build/lint/yosys.log
    exit 1
fi
