#!/bin/sh
set -e

yosys -q -l build/synth/yosys.log -s flow/synth.ys
python3 flow/synth_report.py build/synth/stat.json build/synth/top.json > build/synth/report.txt
