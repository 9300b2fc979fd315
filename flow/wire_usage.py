import argparse
import collections
import json
import re

# General routing wires of an ECP5 tile, counted where each wire starts. A tile
# has 64 of them (16 H02, 16 V02, 8 H06, 8 V06 and 4 each of H00, V00, H01, V01).
GENERAL = re.compile(r"X(\d+)/Y(\d+)/([HV]0[0126])")
TILE_WIRES = 64
SUFFIX = re.compile(r"_(TRELLIS|LUT4|CCU2|DPR|L6MUX|PFUMX).*")


def unit_of(name, depth, indices):
    unit = ".".join(SUFFIX.sub("", name).split(".")[:depth])
    return unit if indices else re.sub(r"\[\d+\]", "[]", unit)


parser = argparse.ArgumentParser(description="Routed wire use by tile and by unit")
parser.add_argument("routed", help="routed.json written by nextpnr")
parser.add_argument("--depth", type=int, default=3, help="name levels that make a unit")
parser.add_argument("--hot", type=int, default=58, help="wires a tile must use to count as hot")
parser.add_argument("--indices", action="store_true", help="keep instance indices apart")
parser.add_argument("--top", type=int, default=25)
args = parser.parse_args()

netnames = json.load(open(args.routed))["modules"]["top"]["netnames"]

# WIRES OF EVERY NET
tiles = collections.Counter()
nets = []
for name, net in netnames.items():
    routing = net.get("attributes", {}).get("ROUTING")
    if not routing or name.startswith("$glbnet"):
        continue
    used = []
    for wire in routing.split(";")[0::3]:
        match = GENERAL.match(wire)
        if match:
            used.append((int(match.group(1)), int(match.group(2))))
    tiles.update(used)
    nets.append((name, used))

if not nets:
    raise SystemExit("wire_usage: no routed net in " + args.routed)

# TILES
width = max(x for x, _ in tiles) + 1
height = max(y for _, y in tiles) + 1
hot = {tile for tile, count in tiles.items() if count >= args.hot}
counts = sorted(tiles.values())
total = sum(counts)
print(f"general wires {total}, {len(tiles)} tiles used, mean {total / (width * height):.1f} "
      f"of {TILE_WIRES} a tile, 90th percentile {counts[int(len(counts) * 0.9)]}, "
      f"hot tiles (>= {args.hot}) {len(hot)}")

# UNITS
everywhere = collections.Counter()
in_hot = collections.Counter()
for name, used in nets:
    unit = unit_of(name, args.depth, args.indices)
    everywhere[unit] += len(used)
    in_hot[unit] += sum(1 for tile in used if tile in hot)
hot_total = max(sum(in_hot.values()), 1)
print(f"{'wires':>8} {'share':>6} {'in hot':>7} {'share':>6}  unit")
for unit, count in in_hot.most_common(args.top):
    print(f"{everywhere[unit]:8d} {100 * everywhere[unit] / total:5.1f}% {count:7d} "
          f"{100 * count / hot_total:5.1f}%  {unit}")

# MAP OF HOT TILES
# One character for two rows, top row first.
for y in range(0, height, 2):
    row = "".join("#" if (x, y) in hot or (x, y + 1) in hot else "." for x in range(width))
    print(f"{y:3d} {row}")
