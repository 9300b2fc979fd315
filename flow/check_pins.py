#!/usr/bin/env python3
import argparse
import json
import re
import sys
from collections import Counter, defaultdict

PACKAGE = "CABGA381"

# BANK PLAN
VCCIO = {0: 3.3, 1: 3.3, 2: 2.5, 3: 3.3, 6: 2.5, 7: 2.5}
IO_TYPE_VOLTS = {"LVCMOS33": 3.3, "LVCMOS25": 2.5}
BANK_GROUPS = [
    ("0, 1", (0, 1), 59, "SDRAM, oscillator, reset button"),
    ("2", (2,), 30, "PHY 2 and 3"),
    ("3", (3,), 15, "USB FIFO bridge"),
    ("6", (6,), 15, "PHY 1"),
    ("7", (7,), 15, "PHY 0"),
]
PHY_BANK = {0: 7, 1: 6, 2: 2, 3: 2}

# CLOCK PINS
CLOCK_FUNCTION = {
    "rgmii0_rxc": "PCLKT7_0",
    "rgmii1_rxc": "PCLKT6_0",
    "rgmii2_rxc": "PCLKT2_0",
    "rgmii3_rxc": "PCLKT2_1",
    "usb_clkout": "PCLKT3_0",
}
PLL_INPUT = re.compile(r"^[UL][LR]C_GPLL\dT_IN$")

OPEN_SIGNALS = {}

# PULLS
# The RGMII receive pins carry the PHY strap levels while the PHY is in
# reset, so they must have no pull. MDIO and the button rely on a pull-up.
PULL_DEFAULT = "default"


def planned_pull(signal):
    if re.match(r"^rgmii\d_rx", signal):
        return "NONE"
    if re.match(r"^phy\d_mdio$", signal) or signal == "btn_reset_n":
        return "UP"
    return None


def expected_banks(signal):
    match = re.match(r"^(?:rgmii|phy)(\d)_", signal)
    if match:
        return (PHY_BANK[int(match.group(1))],)
    if signal.startswith("usb_"):
        return (3,)
    if signal.startswith("sdram_") or signal in ("clk_osc", "btn_reset_n"):
        return (0, 1)
    return None


def read_ports(path):
    text = open(path).read()
    header = re.search(r"\bmodule\s+top\b(?:\s+import\s+[\w:*]+\s*;)?\s*(?:#\s*\(.*?\)\s*)?\((.*?)\);", text, re.S)
    if not header:
        sys.exit(f"{path}: no module top header found")
    ports = {}
    for line in header.group(1).splitlines():
        line = re.sub(r"//.*", "", line).strip()
        if not line:
            continue
        match = re.match(r"^(input|output|inout)\s+(?:logic|wire)?\s*(?:\[(\d+):(\d+)\])?\s*(\w+)\s*,?$", line)
        if not match:
            sys.exit(f"{path}: cannot read port declaration '{line}'")
        direction, msb, lsb, name = match.groups()
        if msb is None:
            ports[name] = direction
        else:
            for bit in range(min(int(msb), int(lsb)), max(int(msb), int(lsb)) + 1):
                ports[f"{name}[{bit}]"] = direction
    return ports


def read_lpf(path):
    locates = defaultdict(list)
    io_types = defaultdict(list)
    pulls = {}
    frequencies = {}
    for number, raw in enumerate(open(path), 1):
        line = re.sub(r"(#|//).*", "", raw).strip()
        if not line:
            continue
        match = re.match(r'^LOCATE\s+COMP\s+"([^"]+)"\s+SITE\s+"([^"]+)"\s*;$', line)
        if match:
            locates[match.group(1)].append((match.group(2), number))
            continue
        match = re.match(r'^IOBUF\s+PORT\s+"([^"]+)"\s+(.*);$', line)
        if match:
            fields = dict(item.split("=", 1) for item in match.group(2).split())
            io_types[match.group(1)].append((fields.get("IO_TYPE"), number))
            if "PULLMODE" in fields:
                pulls[match.group(1)] = fields["PULLMODE"]
            continue
        match = re.match(r'^FREQUENCY\s+PORT\s+"([^"]+)"\s+([\d.]+)\s+MHZ\s*;$', line)
        if match:
            frequencies[match.group(1)] = float(match.group(2))
            continue
        sys.exit(f"{path}:{number}: statement not understood: {line}")
    return locates, io_types, pulls, frequencies


def read_sites(path):
    database = json.load(open(path))
    metadata = {(m["row"], m["col"], m["pio"]): m for m in database["pio_metadata"]}
    sites = {}
    for ball, location in database["packages"][PACKAGE].items():
        meta = metadata[(location["row"], location["col"], location["pio"])]
        sites[ball] = (meta["bank"], meta.get("function", ""))
    return sites


def check(ports, locates, io_types, pulls, frequencies, sites):
    errors = []
    for name in sorted(set(locates) - set(ports)):
        errors.append(f"{name}: located but not a port of top")
    for name in sorted(set(io_types) - set(ports)):
        errors.append(f"{name}: I/O standard given but not a port of top")

    rows = []
    for name, direction in ports.items():
        placed = locates.get(name, [])
        if len(placed) != 1:
            errors.append(f"{name}: {len(placed)} sites given, exactly one needed")
            continue
        site = placed[0][0]
        if site not in sites:
            errors.append(f"{name}: site {site} is not a {PACKAGE} ball")
            continue
        bank, function = sites[site]
        wanted = expected_banks(name)
        if wanted is None:
            errors.append(f"{name}: no bank planned for this signal")
        elif bank not in wanted:
            errors.append(f"{name}: site {site} is in bank {bank}, planned bank {' or '.join(map(str, wanted))}")
        standards = io_types.get(name, [])
        if len(standards) != 1 or standards[0][0] is None:
            errors.append(f"{name}: {len(standards)} I/O standards given, exactly one needed")
            standard = "?"
        else:
            standard = standards[0][0]
            volts = IO_TYPE_VOLTS.get(standard)
            if volts is None:
                errors.append(f"{name}: I/O standard {standard} not used on this board")
            elif bank in VCCIO and volts != VCCIO[bank]:
                errors.append(f"{name}: {standard} in bank {bank} at VCCIO {VCCIO[bank]} V")
        pull = pulls.get(name, PULL_DEFAULT)
        if pull not in ("UP", "DOWN", "NONE", PULL_DEFAULT):
            errors.append(f"{name}: PULLMODE {pull} not used on this board")
        wanted_pull = planned_pull(name)
        if wanted_pull is not None and pull != wanted_pull:
            errors.append(f"{name}: pull {pull}, planned {wanted_pull}")
        if name in CLOCK_FUNCTION and function != CLOCK_FUNCTION[name]:
            errors.append(f"{name}: site {site} is {function or 'general I/O'}, needs {CLOCK_FUNCTION[name]}")
        if name == "clk_osc" and not PLL_INPUT.match(function):
            errors.append(f"{name}: site {site} is {function or 'general I/O'}, needs a PLL input")
        rows.append((name, direction, site, bank, standard, pull, function))

    for clock in list(CLOCK_FUNCTION) + ["clk_osc"]:
        if clock in ports and clock not in frequencies:
            errors.append(f"{clock}: no FREQUENCY constraint")

    use = Counter(placed[0][0] for placed in locates.values() if placed)
    for site, count in sorted(use.items()):
        if count > 1:
            owners = sorted(name for name, placed in locates.items() if placed and placed[0][0] == site)
            errors.append(f"site {site} used {count} times ({', '.join(owners)})")

    totals = []
    per_bank = Counter(row[3] for row in rows)
    for label, banks, planned, use_text in BANK_GROUPS:
        used = sum(per_bank[b] for b in banks)
        available = sum(1 for bank, _ in sites.values() if bank in banks)
        if used != planned:
            errors.append(f"bank {label}: {used} pins used, {planned} planned")
        totals.append((label, use_text, used, planned, available))
    return errors, rows, totals


def rst_table(header, rows):
    widths = [max(len(str(x)) for x in column) for column in zip(header, *rows)]
    rule = "  ".join("=" * w for w in widths)
    lines = [rule, "  ".join(str(h).ljust(w) for h, w in zip(header, widths)).rstrip(), rule]
    lines += ["  ".join(str(c).ljust(w) for c, w in zip(row, widths)).rstrip() for row in rows]
    lines.append(rule)
    return lines


def write_doc(path, rows, totals, sites):
    begin = ".. BEGIN GENERATED PIN TABLES"
    end = ".. END GENERATED PIN TABLES"
    text = open(path).read()
    if begin not in text or end not in text:
        sys.exit(f"{path}: generated-table markers missing")

    lines = [begin, "", "Bank totals", "~~~~~~~~~~~", ""]
    lines += rst_table(["Bank", "Use", "Used", "Planned", "Pins"],
                       [(label, use, used, planned, available) for label, use, used, planned, available in totals])

    lines += ["", "Signals", "~~~~~~~", ""]
    order = sorted(rows, key=lambda r: (r[3], r[0]))
    lines += rst_table(["Signal", "Dir", "Site", "Bank", "I/O standard", "Pull", "Pin function"],
                       [(f"``{n}``", d, s, b, t, u, f or "") for n, d, s, b, t, u, f in order])

    open_rows = [(f"``{n}``", s, OPEN_SIGNALS[n]) for n, _, s, _, _, _, _ in order if n in OPEN_SIGNALS]
    if open_rows:
        lines += ["", "Open signals", "~~~~~~~~~~~~", ""]
        lines += rst_table(["Signal", "Site", "State"], open_rows)

    used_sites = {row[2] for row in rows}
    spare = defaultdict(list)
    for site, (bank, function) in sites.items():
        if bank in VCCIO and site not in used_sites:
            spare[bank].append(f"{site} ({function})" if function else site)
    lines += ["", "Spare sites", "~~~~~~~~~~~", ""]
    lines += rst_table(["Bank", "Sites"], [(bank, ", ".join(sorted(spare[bank]))) for bank in sorted(spare)])
    lines += ["", end]

    head, rest = text.split(begin, 1)
    tail = rest.split(end, 1)[1]
    open(path, "w").write(head + "\n".join(lines) + tail)


def main():
    parser = argparse.ArgumentParser(description="Check the pin constraints against the bank plan and the device database.")
    parser.add_argument("--lpf", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--iodb", required=True)
    parser.add_argument("--doc", help="pin plan document whose generated tables are rewritten")
    args = parser.parse_args()

    ports = read_ports(args.top)
    locates, io_types, pulls, frequencies = read_lpf(args.lpf)
    sites = read_sites(args.iodb)
    errors, rows, totals = check(ports, locates, io_types, pulls, frequencies, sites)

    for error in errors:
        print(f"check_pins: {error}", file=sys.stderr)
    if errors:
        print(f"check_pins: FAIL, {len(errors)} errors in {args.lpf}", file=sys.stderr)
        sys.exit(1)

    if args.doc:
        write_doc(args.doc, rows, totals, sites)
    print(f"check_pins: PASS, {len(rows)} ports placed in {PACKAGE}")


if __name__ == "__main__":
    main()
