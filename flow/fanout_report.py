import argparse
import collections
import json
import sys

parser = argparse.ArgumentParser(description="List the nets with the most loads in a Yosys JSON netlist.")
parser.add_argument("netlist")
parser.add_argument("--top", required=True)
parser.add_argument("--prefix", action="append", required=True, help="driver cell name prefix of a unit")
parser.add_argument("--limit", type=int, required=True, help="most loads allowed on a data, select or enable net")
parser.add_argument("--show", type=int, default=8)
args = parser.parse_args()

with open(args.netlist) as handle:
    module = json.load(handle)["modules"][args.top]

# Clock and reset pins are left out, because those nets are global by design.
SKIPPED_PINS = {"CLK", "LSR", "WCK", "CLKA", "CLKB", "CLKR", "CLKW", "RSTA", "RSTB", "RST"}

drivers, loads = {}, collections.Counter()
for name, cell in module["cells"].items():
    for pin, bits in cell["connections"].items():
        direction = cell["port_directions"].get(pin)
        for bit in bits:
            if not isinstance(bit, int):
                continue
            if direction == "output":
                drivers[bit] = name
            elif pin not in SKIPPED_PINS:
                loads[bit] += 1

status = 0
for prefix in args.prefix:
    nets = sorted(((count, drivers[bit]) for bit, count in loads.items()
                   if bit in drivers and drivers[bit].startswith(prefix)), reverse=True)
    if not nets:
        print(f"FAIL {prefix}: no cell of the netlist has this prefix")
        status = 1
        continue
    print(f"{prefix} {len(nets)} nets driven, highest fanout first")
    for count, name in nets[:args.show]:
        print(f"  {count:5d}  {name}")
    over = [net for net in nets if net[0] > args.limit]
    print(f"{'FAIL' if over else 'PASS'} {prefix}: {len(over)} nets above {args.limit} loads")
    status |= bool(over)

sys.exit(status)
