#!/usr/bin/env python3
import json
import re
import sys
from collections import Counter, defaultdict

# Budgets of the architecture's resource table (LUTs, EBR).
UNITS = [
    ("banks", r"^engine\.bank\[", 17600, 96),
    ("engine datapath", r"^engine\.", 15600, 8),
    ("packet ports", r"^packet\[", 8800, 16),
    ("sequencers", r"^sequencer\[", 8400, 12),
    ("trace store", r"^trace\.", 3000, 8),
    ("host bridge", r"^bridge\.", 1500, 2),
    ("top and status", r"", 0, 0),
]

# LUT count as nextpnr gives it before packing: a carry cell holds two LUTs
# and a distributed RAM four LUTs and two RAMW slots.
LUT_WEIGHT = {"LUT4": 1, "CCU2C": 2, "TRELLIS_DPR16X4": 6}
EBR_TYPES = ("DP16KD", "PDPW16KD")


def unit_of(name):
    for unit, pattern, _, _ in UNITS:
        if re.match(pattern, name):
            return unit
    return UNITS[-1][0]


def main():
    stat_path, netlist_path = sys.argv[1], sys.argv[2]
    stat = json.load(open(stat_path))
    totals = Counter(stat["design"]["num_cells_by_type"])

    netlist = json.load(open(netlist_path))
    cells = netlist["modules"]["top"]["cells"]
    per_unit = defaultdict(Counter)
    for name, cell in cells.items():
        kind = cell["type"]
        unit = unit_of(name.lstrip("\\"))
        per_unit[unit]["LUT"] += LUT_WEIGHT.get(kind, 0)
        per_unit[unit]["FF"] += kind == "TRELLIS_FF"
        per_unit[unit]["EBR"] += kind in EBR_TYPES

    print("Synthesis utilization (synth_ecp5 -nowidelut, LFE5U-85F)")
    print()
    print(f"{'cell':<18}{'count':>8}")
    for kind in sorted(totals):
        print(f"{kind:<18}{totals[kind]:>8}")
    print()

    lut_total = sum(per_unit[u]["LUT"] for u in per_unit)
    ebr_total = sum(per_unit[u]["EBR"] for u in per_unit)
    print(f"{'unit':<18}{'LUT':>8}{'budget':>8}{'FF':>8}{'EBR':>6}{'budget':>8}")
    for unit, _, lut_budget, ebr_budget in UNITS:
        use = per_unit[unit]
        print(f"{unit:<18}{use['LUT']:>8}{lut_budget or '':>8}{use['FF']:>8}{use['EBR']:>6}{ebr_budget or '':>8}")
    lut_budget_total = sum(unit[2] for unit in UNITS)
    ebr_budget_total = sum(unit[3] for unit in UNITS)
    print(f"{'total':<18}{lut_total:>8}{lut_budget_total:>8}{sum(per_unit[u]['FF'] for u in per_unit):>8}"
          f"{ebr_total:>6}{ebr_budget_total:>8}")
    print(f"{'device':<18}{'83640':>8}{'':>8}{'83640':>8}{'208':>6}")


if __name__ == "__main__":
    main()
