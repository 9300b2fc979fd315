import os
import re

# BANK BLOCK RAM SITES
# Each bank's fifteen block RAMs take a run of fifteen sites in one RAM row, so
# that its logic gathers around them instead of spreading along the row.
PLAN = {
    5: (82, 0), 6: (82, 18), 0: (82, 37),
    4: (70, 0), 7: (70, 18), 1: (70, 37),
    2: (46, 10), 3: (46, 27),
}

rows = {}
for bel in ctx.getBels():
    if ctx.getBelType(bel) == "DP16KD":
        location = ctx.getBelLocation(bel)
        rows.setdefault(location.y, []).append((location.x, location.z, str(bel)))
for sites in rows.values():
    sites.sort()

BANK = re.compile(r"(?:engine\.)?bank\[(\d)\]\.")

banks = {}
for name, cell in ctx.cells:
    match = BANK.match(name)
    if match and cell.type == "DP16KD":
        banks.setdefault(int(match.group(1)), []).append((name, cell))

fixed_cells, fixed_sites = set(), set()
for bank, (row, first) in PLAN.items():
    cells = sorted(banks[bank])
    if len(cells) > 15:
        raise RuntimeError(f"bank {bank} has {len(cells)} block RAMs, the plan gives it 15")
    for (name, cell), site in zip(cells, rows[row][first:first + 15]):
        cell.setAttr("BEL", site[2])
        fixed_cells.add(name)
        fixed_sites.add(site[2])
    print(f"floorplan: bank {bank} on row {row}, sites {first} to {first + len(cells) - 1}")

# REORDER BLOCK RAMS
# Left free, the static placer put the reorder stores of all four lanes under
# the top edge beside the trace store, and the reorder logic followed them,
# far from the return crossbar and across the most congested part of the die.
# Each lane's two block RAMs take a pair of free sites between the bank runs
# instead.
LANE_PLAN = {0: (46, 25), 1: (70, 35), 2: (82, 33), 3: (82, 35)}
LANE = re.compile(r"(?:engine\.)?lane\[(\d)\]\.reorder\.")

lanes = {}
for name, cell in ctx.cells:
    match = LANE.match(name)
    if match and cell.type == "DP16KD":
        lanes.setdefault(int(match.group(1)), []).append((name, cell))
for lane, (row, first) in LANE_PLAN.items():
    cells = sorted(lanes.get(lane, []))
    if len(cells) != 2:
        raise RuntimeError(f"lane {lane} has {len(cells)} block RAMs, the plan gives it 2")
    for (name, cell), site in zip(cells, rows[row][first:first + 2]):
        if site[2] in fixed_sites:
            raise RuntimeError(f"floorplan: lane {lane} site {site[2]} is taken")
        cell.setAttr("BEL", site[2])
        fixed_cells.add(name)
        fixed_sites.add(site[2])
    print(f"floorplan: lane {lane} on row {row}, sites {first} to {first + 1}")

# SPEED BRIDGE BLOCK RAMS
# Left free, the right-hand ports' bridge RAMs went to the middle of row 46 and
# to row 22, some 85 columns from their pins, and seed 2's rgmii3_rxc fell to
# 125.33 MHz (runs/release_1.0.md). Each port's four RAMs take the sites at the
# end of row 46 beside its pins, which sit between rows 14 and 53 of the left
# and right edges, so banks 2 and 3 and lane 0 sit further left on that row.
# The right end of row 22 is left to the trace store, which lost its SDRAM
# timing when the bridges took it (runs/bridge_sites.md).
BRIDGE_PLAN = {0: (46, 4), 1: (46, 0), 2: (46, 44), 3: (46, 48)}
BRIDGE = re.compile(r"packet\[(\d)\]\.port\.bridge\.")

bridges = {}
for name, cell in ctx.cells:
    match = BRIDGE.match(name)
    if match and cell.type == "DP16KD":
        bridges.setdefault(int(match.group(1)), []).append((name, cell))
for port, (row, first) in BRIDGE_PLAN.items():
    cells = sorted(bridges.get(port, []))
    if not cells:
        # the engine placed alone has no packet ports
        continue
    if len(cells) != 4:
        raise RuntimeError(f"packet port {port} has {len(cells)} bridge block RAMs, the plan gives it 4")
    for (name, cell), site in zip(cells, rows[row][first:first + 4]):
        if site[2] in fixed_sites:
            raise RuntimeError(f"floorplan: packet port {port} site {site[2]} is taken")
        cell.setAttr("BEL", site[2])
        fixed_cells.add(name)
        fixed_sites.add(site[2])
    print(f"floorplan: packet port {port} bridge on row {row}, sites {first} to {first + 3}")

# The engine placed alone has no shell and no engine prefix.
engine_alone = True
for name, _ in ctx.cells:
    if name.startswith("engine."):
        engine_alone = False
        break

# BANK REGIONS
# A bank's logic stays in a band around its run of RAM sites. The band of a
# row 82 bank reaches the bottom edge, and a row 70 bank takes the rows
# between 61 and 76. With FLOORPLAN_BANK_REGIONS=1 the request crossbar's bank
# input register and the return crossbar's bank stage of each bank go with
# the bank as well, which routed more slowly than free banks
# (runs/engine_floorplan.md). With FLOORPLAN_BANK_REGIONS=alone the engine
# placed alone gets regions that hold the bank's own cells only (controller
# and bank stage), in bands three rows wider on each side that overlap their
# neighbours, so that no region is much more than half full. This kept every
# bank path under 15 ns, but the return crossbar's round robin then crossed
# the die and set a lower Fmax than without regions (runs/engine_alone.md).
BANK_BANDS = {82: (77, 93), 70: (61, 76), 46: (37, 55)}
ALONE_BANDS = {82: (74, 93), 70: (58, 79), 46: (34, 58)}
BANK_MARGIN = 4
bank_setting = os.environ.get("FLOORPLAN_BANK_REGIONS", "0")
if bank_setting == "alone" and not engine_alone:
    print("floorplan: FLOORPLAN_BANK_REGIONS=alone applies to the engine placed alone, no bank regions")
bank_regions = bank_setting == "1" or (bank_setting == "alone" and engine_alone)
crossbar_regions = bank_setting == "1"
bands = BANK_BANDS if crossbar_regions else ALONE_BANDS

PLACEABLE = {"TRELLIS_COMB", "TRELLIS_FF", "TRELLIS_RAMW", "DP16KD"}
boxes = {}
for bank, (row, first) in PLAN.items():
    if not bank_regions:
        break
    left = rows[row][first][0] - BANK_MARGIN
    right = rows[row][first + 14][0] + BANK_MARGIN
    boxes[f"bank{bank}"] = (max(left, 2), bands[row][0], min(right, 124), bands[row][1])

# Cells of the crossbars that belong to one bank are told apart by the bank
# cells on their nets, because the flattened names of the bank input
# registers and stage registers carry no bank index.
CROSSBAR_BANK = re.compile(r"(?:engine\.)?(?:request_switch\.(?:input_call|bank_column\[)|"
                           r"return_switch\.(?:stage_|bank_stage\[))")

bank_nets = {}
owner = {}
for name, cell in ctx.cells:
    match = BANK.match(name)
    if match and bank_regions:
        owner[name] = int(match.group(1))
        for _, port in cell.ports:
            if port.net is not None:
                bank_nets.setdefault(port.net.name, set()).add(int(match.group(1)))

unresolved = 0
for name, cell in ctx.cells:
    if cell.type not in PLACEABLE or not CROSSBAR_BANK.match(name) or not crossbar_regions:
        continue
    near = set()
    for _, port in cell.ports:
        if port.net is not None and len(bank_nets.get(port.net.name, ())) == 1:
            near |= bank_nets[port.net.name]
    if len(near) == 1:
        owner[name] = near.pop()
    else:
        unresolved += 1
if crossbar_regions:
    print(f"floorplan: {unresolved} crossbar cells with no single bank left unconstrained")

# UNIT REGIONS
# The shell units keep to the band above RAM row 46, each near its pins, so
# that no sequencer or packet port spreads into the bank rows. The reorder
# lanes stay in the middle of the die with the crossbars, away from the trace
# store under the top edge. Regions are (x0, y0, x1, y1) in tiles, inclusive.
# Only logic and block RAM cells are constrained, because the I/O cells of a
# unit are fixed at its pins and a region that misses them stalls legalisation.
# They are off unless FLOORPLAN_SHELL_REGIONS=1, because no whole image has
# been routed with them yet and the static placer's strict legalisation took
# more than fifteen minutes with them.
REGIONS = {
    "sequencers": ((4, 2, 70, 40), r"sequencer\["),
    "trace": ((40, 0, 126, 30), r"trace\."),
    "bridge": ((76, 10, 126, 60), r"bridge\."),
    "ports_left": ((0, 2, 44, 60), r"packet\[[01]\]\."),
    "ports_right": ((76, 2, 126, 50), r"packet\[[23]\]\."),
    "lanes": ((24, 40, 104, 80), r"engine\.lane\["),
}
WHOLE_IMAGE = {"sequencers", "trace", "bridge", "ports_left", "ports_right", "lanes", "counters"}
if os.environ.get("FLOORPLAN_SHELL_REGIONS", "0") != "1":
    REGIONS = {}

# COUNTER REGION
# Left free, the event counter block spread over some 40 by 40 tiles under
# the top edge, and the accumulator and snapshot part of each event, 14 wires,
# ran across that spread to the turn select (about 24,000 of the block's
# 29,000 tiles of placed wire on seed 4). In a box beside the register block
# and its two block RAM sites on row 22 only the 76 strobes travel. Off
# unless FLOORPLAN_COUNTER_REGION=1, because with it the static placer's
# strict legalisation of the whole image ran for more than 20 minutes
# (runs/bench_kit_pnr.md).
if os.environ.get("FLOORPLAN_COUNTER_REGION", "0") == "1":
    REGIONS["counters"] = ((34, 4, 60, 24), r"engine\.counters\.")

for region, box in boxes.items():
    ctx.createRectangularRegion(region, *box)
for region, (box, _) in REGIONS.items():
    ctx.createRectangularRegion(region, *box)
    boxes[region] = box

# Fixed cells are left out of every region, because a region need not hold
# their sites (lanes 2 and 3 sit on row 82, below the lanes region).
members = {region: {} for region in boxes}
for name, cell in ctx.cells:
    if cell.type not in PLACEABLE or name in fixed_cells:
        continue
    if name in owner:
        region = f"bank{owner[name]}"
    else:
        region = next((region for region, (_, pattern) in REGIONS.items() if re.match(pattern, name)), None)
        if region is None:
            continue
    ctx.constrainCellToRegion(name, region)
    members[region][cell.type] = members[region].get(cell.type, 0) + 1

# CAPACITY
# The fixed sites are left out of the counts, so a region is checked against
# the sites that are still free.
capacity = {region: {} for region in boxes}
union = {}
for bel in ctx.getBels():
    kind = ctx.getBelType(bel)
    if kind not in PLACEABLE or str(bel) in fixed_sites:
        continue
    location = ctx.getBelLocation(bel)
    inside = False
    for region, (x0, y0, x1, y1) in boxes.items():
        if x0 <= location.x <= x1 and y0 <= location.y <= y1 and members[region]:
            capacity[region][kind] = capacity[region].get(kind, 0) + 1
            inside = True
    if inside:
        union[kind] = union.get(kind, 0) + 1

# The regions of the whole image stay empty in the engine placed alone.
for region, box in boxes.items():
    if not members[region]:
        if engine_alone and region in WHOLE_IMAGE:
            print(f"floorplan: region {region} {box} skipped in the engine alone")
            continue
        raise RuntimeError(f"floorplan: no cell matches region {region}")
    usage = ", ".join(f"{kind} {count}/{capacity[region].get(kind, 0)}"
                      for kind, count in sorted(members[region].items()))
    print(f"floorplan: region {region} {box}: {usage}")
    for kind, count in members[region].items():
        if count > capacity[region].get(kind, 0):
            raise RuntimeError(f"floorplan: region {region} holds {count} {kind} cells in "
                               f"{capacity[region].get(kind, 0)} sites")

# Regions may overlap, so the cells of all regions are also checked against
# the sites of their union.
total = {}
for region in boxes:
    for kind, count in members[region].items():
        total[kind] = total.get(kind, 0) + count
print("floorplan: all regions: " + ", ".join(f"{kind} {count}/{union.get(kind, 0)}"
                                            for kind, count in sorted(total.items())))
for kind, count in total.items():
    if count > union.get(kind, 0):
        raise RuntimeError(f"floorplan: regions hold {count} {kind} cells in {union.get(kind, 0)} sites")
