#!/usr/bin/env python3
import argparse
import collections
import json
import sys

DEVICE_SLICES = 41820

parser = argparse.ArgumentParser()
parser.add_argument("netlist", help="Yosys JSON netlist after synth_ecp5")
args = parser.parse_args()

design = json.load(open(args.netlist))
tops = [m for m in design["modules"].values() if m.get("attributes", {}).get("top")]
if len(tops) != 1:
    sys.exit("control_sets: no single top module in " + args.netlist)
top = tops[0]

# GROUP FLOPS
# Two slices of a tile share clock and reset, the two flops of a slice also
# share the clock enable.
groups = collections.defaultdict(collections.Counter)
control_sets = collections.Counter()
flops = 0
for cell in top["cells"].values():
    if cell["type"] != "TRELLIS_FF":
        continue
    flops += 1
    pins = cell["connections"]
    modes = cell["parameters"]
    shared = (tuple(pins.get("CLK", [])), tuple(pins.get("LSR", [])),
              modes.get("SRMODE", ""), modes.get("LSRMUX", ""), modes.get("CLKMUX", ""))
    enable = (tuple(pins.get("CE", [])), modes.get("CEMUX", ""))
    groups[shared][enable] += 1
    control_sets[shared + enable] += 1

slices = 0
half_tiles = 0
for enables in groups.values():
    group_slices = sum((count + 1) // 2 for count in enables.values())
    slices += group_slices
    half_tiles += (group_slices + 1) // 2

single = sum(1 for count in control_sets.values() if count == 1)
print(f"flops {flops}")
print(f"control sets {len(control_sets)}, of one flop {single}")
print(f"clock and reset groups {len(groups)}")
print(f"slices needed by flops {slices} of {DEVICE_SLICES}")
print(f"half-tiles needed by flops {half_tiles} of {DEVICE_SLICES // 2}")
