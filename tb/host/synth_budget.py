import re
import sys

report_path = sys.argv[1]
ebr_budget = int(sys.argv[2])

counts = {}
with open(report_path) as report:
    for line in report:
        match = re.match(r"\s*(\d+)\s+(\S+)\s*$", line)
        if match:
            counts[match.group(2)] = int(match.group(1))

if "DP16KD" not in counts and "LUT4" not in counts:
    sys.exit(f"{report_path}: no cell counts found")

ebr = counts.get("DP16KD", 0)
print(f"{report_path}: LUT4 {counts.get('LUT4', 0)}, CCU2C {counts.get('CCU2C', 0)}, "
      f"TRELLIS_DPR16X4 {counts.get('TRELLIS_DPR16X4', 0)}, TRELLIS_FF {counts.get('TRELLIS_FF', 0)}, "
      f"DP16KD {ebr} of {ebr_budget}")
if ebr > ebr_budget:
    sys.exit(f"{report_path}: {ebr} block RAMs, budget {ebr_budget}")
