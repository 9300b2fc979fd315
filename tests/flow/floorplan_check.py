"""Checks the block RAM sites that flow/floorplan.py gave a placed design."""
import json
import re
import sys

# Rows and first site (counted from the left within the row) of each group,
# as doc/floorplan.rst gives them
BANKS = {5: (82, 0), 6: (82, 18), 0: (82, 37), 4: (70, 0), 7: (70, 18), 1: (70, 37), 2: (46, 10), 3: (46, 27)}
LANES = {0: (46, 25), 1: (70, 35), 2: (82, 33), 3: (82, 35)}
BRIDGES = {0: (46, 4), 1: (46, 0), 2: (46, 44), 3: (46, 48)}
GROUPS = [
    ("bank", re.compile(r"(?:engine\.)?bank\[(\d)\]\."), BANKS, 15),
    ("lane", re.compile(r"(?:engine\.)?lane\[(\d)\]\.reorder\."), LANES, 2),
    ("bridge", re.compile(r"packet\[(\d)\]\.port\.bridge\."), BRIDGES, 4),
]

# The counter block's block RAMs are not fixed, but stay in its region (x0, y0, x1, y1)
COUNTER_REGION = (34, 4, 60, 24)
COUNTERS = re.compile(r"(?:engine\.)?counters\.")

dump = json.load(open(sys.argv[1]))
rows = {}
for x, y, z in dump["sites"]:
    rows.setdefault(y, []).append((x, z))
for sites in rows.values():
    sites.sort()

errors = []
members = {}
counter_rams = 0
for name, location in dump["cells"].items():
    if COUNTERS.match(name):
        counter_rams += 1
        x0, y0, x1, y1 = COUNTER_REGION
        if not (x0 <= location[0] <= x1 and y0 <= location[1] <= y1):
            errors.append(f"{name} placed at {tuple(location)}, outside the counter region {COUNTER_REGION}")
        continue
    for kind, pattern, _, _ in GROUPS:
        match = pattern.match(name)
        if match:
            members.setdefault((kind, int(match.group(1))), []).append(tuple(location))
            break
    else:
        errors.append(f"{name} belongs to no planned group")

for kind, _, plan, count in GROUPS:
    for index, (row, first) in plan.items():
        placed = sorted(members.get((kind, index), []))
        if len(placed) != count:
            errors.append(f"{kind} {index}: {len(placed)} block RAMs, expected {count}")
            continue
        expected = sorted((x, row, z) for x, z in rows[row][first:first + count])
        if placed != expected:
            errors.append(f"{kind} {index}: placed at {placed[0]} to {placed[-1]}, "
                          f"planned row {row} sites {first} to {first + count - 1}")
        else:
            print(f"{kind} {index}: row {row}, sites {first} to {first + count - 1}")

if counter_rams != 2:
    errors.append(f"counter block: {counter_rams} block RAMs, expected 2")
else:
    print(f"counters: 2 block RAMs inside {COUNTER_REGION}")

used = [tuple(location) for location in dump["cells"].values()]
if len(set(used)) != len(used):
    errors.append("two block RAMs share a site")

for error in errors:
    print(f"error: {error}")
print("RESULT FAIL" if errors else "RESULT PASS")
sys.exit(1 if errors else 0)
