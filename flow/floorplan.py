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
