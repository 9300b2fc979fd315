import re

# BANK BLOCK RAM SITES
# Each bank's fifteen block RAMs take a run of fifteen sites in one RAM row, so
# that its logic gathers around them instead of spreading along the row.
PLAN = {
    5: (82, 0), 6: (82, 18), 0: (82, 37),
    4: (70, 0), 7: (70, 18), 1: (70, 37),
    2: (46, 18), 3: (46, 37),
}

rows = {}
for bel in ctx.getBels():
    if ctx.getBelType(bel) == "DP16KD":
        location = ctx.getBelLocation(bel)
        rows.setdefault(location.y, []).append((location.x, location.z, str(bel)))
for sites in rows.values():
    sites.sort()

banks = {}
for name, cell in ctx.cells:
    match = re.match(r"(?:engine\.)?bank\[(\d)\]\.", name)
    if match and cell.type == "DP16KD":
        banks.setdefault(int(match.group(1)), []).append((name, cell))

for bank, (row, first) in PLAN.items():
    cells = sorted(banks[bank])
    if len(cells) > 15:
        raise RuntimeError(f"bank {bank} has {len(cells)} block RAMs, the plan gives it 15")
    for (name, cell), site in zip(cells, rows[row][first:first + 15]):
        cell.setAttr("BEL", site[2])
    print(f"floorplan: bank {bank} on row {row}, sites {first} to {first + len(cells) - 1}")

# UNIT REGIONS
# The shell units keep to the band above RAM row 46, each near its pins, so
# that no sequencer or packet port spreads into the bank rows. The reorder
# lanes stay in the middle of the die with the crossbars, away from the trace
# store under the top edge. Regions are (x0, y0, x1, y1) in tiles, inclusive.
# Only logic and block RAM cells are constrained, because the I/O cells of a
# unit are fixed at its pins and a region that misses them stalls legalisation.
REGIONS = {
    "sequencers": ((4, 2, 62, 40), r"sequencer\["),
    "trace": ((48, 0, 126, 30), r"trace\."),
    "bridge": ((80, 10, 126, 60), r"bridge\."),
    "ports_left": ((0, 2, 44, 60), r"packet\[[01]\]\."),
    "ports_right": ((78, 2, 126, 50), r"packet\[[23]\]\."),
    "lanes": ((24, 40, 104, 80), r"engine\.lane\["),
}

counts = {}
for region, (box, _) in REGIONS.items():
    ctx.createRectangularRegion(region, *box)
PLACEABLE = {"TRELLIS_COMB", "TRELLIS_FF", "TRELLIS_RAMW", "DP16KD"}
for name, cell in ctx.cells:
    if cell.type not in PLACEABLE:
        continue
    for region, (_, pattern) in REGIONS.items():
        if re.match(pattern, name):
            ctx.constrainCellToRegion(name, region)
            counts[region] = counts.get(region, 0) + 1
            break
for region in REGIONS:
    if not counts.get(region):
        raise RuntimeError(f"floorplan: no cell matches region {region}")
    print(f"floorplan: {counts[region]} cells in region {region} {REGIONS[region][0]}")
