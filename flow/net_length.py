import argparse
import collections
import json
import re
import statistics
import sys

parser = argparse.ArgumentParser(description="Placed half-perimeter of named nets, split by bit fields")
parser.add_argument("netlist", help="Yosys JSON netlist after synth_ecp5")
parser.add_argument("placement", help="cell locations written by flow/dump_placement.py")
parser.add_argument("--top", default="top")
parser.add_argument("--nets", action="append", required=True, metavar="LABEL=REGEX",
                    help="net names that make a group, matched whole")
parser.add_argument("--record", type=int, default=0,
                    help="bits of one record, so that fields repeat in wider nets (0: no repeat)")
parser.add_argument("--field", action="append", default=[], metavar="NAME=LSB:MSB[,LSB:MSB]",
                    help="bit range of a field inside the record, other bits count as 'other'")
parser.add_argument("--offset", metavar="GROUP=MULT/DIV",
                    help="nets that hold a slice of a record start at bit index*MULT//DIV, "
                         "index being the named group GROUP of their pattern")
parser.add_argument("--where", action="store_true", help="also print where the drivers of each group sit")
parser.add_argument("--long", type=int, default=30, help="half-perimeter above which a net counts as long")
args = parser.parse_args()


def fail(message):
    sys.exit("net_length: " + message)


# ARGUMENTS
groups = []
for text in args.nets:
    label, separator, pattern = text.partition("=")
    if not separator or not label or not pattern:
        fail(f"--nets wants LABEL=REGEX, got '{text}'")
    groups.append((label, re.compile(pattern)))

fields = []
for text in args.field:
    match = re.fullmatch(r"(\w+)=(\d+:\d+(?:,\d+:\d+)*)", text)
    if not match:
        fail(f"--field wants NAME=LSB:MSB[,LSB:MSB], got '{text}'")
    for span in match.group(2).split(","):
        low, high = (int(value) for value in span.split(":"))
        if low > high or (args.record and high >= args.record):
            fail(f"field range {span} does not fit a record of {args.record} bits")
        fields.append((match.group(1), low, high))
field_names = list(dict.fromkeys(name for name, _, _ in fields)) + ["other"]

slice_group = None
if args.offset:
    match = re.fullmatch(r"(\w+)=(\d+)/(\d+)", args.offset)
    if not match or not args.record or int(match.group(3)) == 0:
        fail(f"--offset wants GROUP=MULT/DIV and a --record, got '{args.offset}'")
    slice_group, slice_mult, slice_div = match.group(1), int(match.group(2)), int(match.group(3))


def field_of(index):
    offset = index % args.record if args.record else index
    for name, low, high in fields:
        if low <= offset <= high:
            return name
    return "other"


# NETLIST
try:
    module = json.load(open(args.netlist))["modules"][args.top]
    cells, netnames = module["cells"], module["netnames"]
except (OSError, ValueError, KeyError) as error:
    fail(f"cannot read module {args.top} of {args.netlist}: {error!r}")

# PLACEMENT
# Packing renames a few cell types: a carry becomes two COMB halves, a LUT RAM
# its COMB and RAMW cells, and wide multiplexers vanish into the slice of the
# LUTs that feed them.
try:
    placed = json.load(open(args.placement))["modules"]["top"]["cells"]
except (OSError, ValueError, KeyError) as error:
    fail(f"cannot read placed cells of {args.placement}: {error!r}")

BEL = re.compile(r"X(\d+)/Y(\d+)/")
location = {}
for name, cell in placed.items():
    bel = cell.get("attributes", {}).get("NEXTPNR_BEL", "")
    match = BEL.match(bel)
    if not match:
        fail(f"placed cell {name} has an unreadable BEL '{bel}'")
    location[name] = (int(match.group(1)), int(match.group(2)))

drivers = {}
for name, cell in cells.items():
    for pin, bits in cell["connections"].items():
        if cell["port_directions"].get(pin) == "output":
            for bit in bits:
                if isinstance(bit, int):
                    drivers[bit] = (name, pin)

FEEDING_PIN = {"PFUMX": "ALUT", "L6MUX21": "D0"}


def place_of(name, pin):
    cell = cells[name]
    kind = cell["type"]
    if name in location:
        return location[name]
    if kind == "CCU2C":
        return location.get(name + "$CCU2_COMB0")
    if kind == "TRELLIS_DPR16X4":
        suffix = "$DPRAM_COMB0" if pin.startswith(("DO", "RAD")) else "$RAMW_SLICE"
        return location.get(name + suffix)
    if kind in FEEDING_PIN:
        source = cell["connections"][FEEDING_PIN[kind]][0]
        if source in drivers:
            return place_of(*drivers[source])
    return None


# CONNECTIONS
# Clock pins are left out, because those nets run on the global network.
CLOCK_PINS = {"CLK", "WCK", "CLKA", "CLKB", "CLKR", "CLKW"}
pins_of = collections.defaultdict(list)
clocked = set()
for name, cell in cells.items():
    for pin, bits in cell["connections"].items():
        for bit in bits:
            if isinstance(bit, int):
                if pin in CLOCK_PINS:
                    clocked.add(bit)
                pins_of[bit].append((name, pin))


def half_perimeter(bit):
    points = []
    for name, pin in pins_of[bit]:
        point = place_of(name, pin)
        if point is None:
            return None, name
        points.append(point)
    if len(points) < 2:
        return 0, None
    xs, ys = [x for x, _ in points], [y for _, y in points]
    return max(xs) - min(xs) + max(ys) - min(ys), None


# WHOLE DESIGN
# Cells packed into I/O logic get new names, so a net that reaches one has no
# length. Such nets are left out of the totals and counted, and a group that
# holds one fails.
lengths, unplaced = {}, {}
for bit in pins_of:
    if bit not in clocked:
        lengths[bit], unplaced_cell = half_perimeter(bit)
        if unplaced_cell:
            unplaced[bit] = unplaced_cell
total = sum(length for length in lengths.values() if length)
total_long = sum(length for length in lengths.values() if length and length > args.long)
print(f"nets {len(lengths)}, half-perimeter {total} tiles, in nets above {args.long} tiles {total_long}")
if unplaced:
    kinds = collections.Counter(cells[name]["type"] for name in set(unplaced.values()))
    print(f"left out {len(unplaced)} nets that reach {sum(kinds.values())} cells without a placement: "
          + ", ".join(f"{kind} {count}" for kind, count in sorted(kinds.items())))

# GROUPS
# A bit is counted once in the first group that names it, whatever aliases it has.
seen = set()
dangling = collections.Counter()     # named bits that no cell pin uses
rows = []
places = []
for label, pattern in groups:
    names = [name for name in netnames if pattern.fullmatch(name)]
    if not names:
        fail(f"no net name matches '{pattern.pattern}' of group {label}")
    tally = {field: [0, 0, 0, 0] for field in field_names}
    sources = []
    for name in names:
        bits = netnames[name]["bits"]
        start = 0
        sliced = slice_group and slice_group in pattern.groupindex
        if sliced:
            start = int(pattern.fullmatch(name).group(slice_group)) * slice_mult // slice_div
            if start + len(bits) > args.record:
                fail(f"net {name} of {len(bits)} bits from bit {start} runs past the record ({args.record})")
        elif args.record and len(bits) % args.record:
            fail(f"net {name} has {len(bits)} bits, not a multiple of the record ({args.record})")
        for index, bit in enumerate(bits, start):
            if not isinstance(bit, int) or bit in seen or bit in clocked:
                continue
            seen.add(bit)
            if bit not in lengths:
                dangling[label] += 1
                continue
            if bit in unplaced:
                fail(f"cell {unplaced[bit]} on net {name}[{index}] has no placement")
            length = lengths[bit]
            if bit in drivers:
                sources.append(place_of(*drivers[bit]))
            entry = tally[field_of(index)]
            entry[0] += 1
            entry[1] += length
            if length > args.long:
                entry[2] += 1
                entry[3] += length
    if not any(entry[0] for entry in tally.values()):
        fail(f"group {label} has no net that reaches a placed cell")
    rows.append((label, tally))
    if args.where and sources:
        xs, ys = [x for x, _ in sources], [y for _, y in sources]
        places.append(f"{label}: {len(sources)} drivers, median X{statistics.median_low(xs)}/Y{statistics.median_low(ys)}, "
                      f"box X{min(xs)}..{max(xs)} Y{min(ys)}..{max(ys)}")

# REPORT
# Columns: nets, their half-perimeter, its mean, the nets above --long and their
# half-perimeter, then both sums as shares of the whole design's.
if len(rows) > 1:
    summed = {field: [sum(tally[field][i] for _, tally in rows) for i in range(4)] for field in field_names}
    rows.append(("all groups", summed))

print(f"{'group':<16} {'field':<9} {'nets':>6} {'tiles':>8} {'mean':>6} {'long':>6} "
      f"{'tiles':>8} {'share':>6} {'long share':>10}")
for label, tally in rows:
    for field in field_names + ["all"]:
        if field == "all":
            entry = [sum(values[i] for values in tally.values()) for i in range(4)]
        else:
            entry = tally[field]
        if not entry[0]:
            continue
        print(f"{label:<16} {field:<9} {entry[0]:6d} {entry[1]:8d} {entry[1] / entry[0]:6.1f} {entry[2]:6d} "
              f"{entry[3]:8d} {100 * entry[1] / total:5.2f}% {100 * entry[3] / max(total_long, 1):9.2f}%")
for label, count in dangling.items():
    print(f"{label}: {count} named bits reach no cell and are not counted")
for line in places:
    print(line)
