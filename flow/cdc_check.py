#!/usr/bin/env python3
import argparse
import csv
import json
import re
import sys
from collections import defaultdict

import clock_plan

ASYNC = "<async>"

# CELL TIMING CLASSES
# Clock port of each sequential cell type, with the input and output ports
# that it times. A block RAM with 36-bit ports runs as a pseudo dual port
# (write on A, read on B), so its ports are sorted by mode below.
SEQUENTIAL = {
    "TRELLIS_FF": {"CLK": (r"DI|CE|LSR|M", r"Q")},
    "DP16KD": {"CLKA": (r"(DI|AD|CS)A\d+|CEA|OCEA|WEA|RSTA", r"DOA\d+"),
               "CLKB": (r"(DI|AD|CS)B\d+|CEB|OCEB|WEB|RSTB", r"DOB\d+")},
    "DP16KD_PDP": {"CLKA": (r"DI[AB]\d+|(AD|CS)A\d+|CEA|WEA|RSTA", r"$^"),
                   "CLKB": (r"(AD|CS)B\d+|CEB|OCEB|RSTB", r"DO[AB]\d+")},
    "PDPW16KD": {"CLKW": (r"DI\d+|ADW\d+|BE\d+|CSW\d+|CEW", r"$^"),
                 "CLKR": (r"ADR\d+|CSR\d+|CER|OCER|RST", r"DO\d+")},
    "TRELLIS_DPR16X4": {"WCK": (r"DI|WAD|WRE", r"DO")},
    "IDDRX1F": {"SCLK": (r"D|RST", r"Q\d")},
    "ODDRX1F": {"SCLK": (r"D\d|RST", r"$^")},
}
# A DELAYG sits between a pad and its input flop, so it passes the pad's
# asynchronous launch on like a buffer.
COMBINATIONAL = {"LUT4", "PFUMX", "L6MUX21", "CCU2C", "$_TBUF_", "DELAYG"}
ASYNC_SOURCES = {"TRELLIS_IO": "O", "EHXPLLL": "LOCK"}
CLOCK_CELLS = {"EHXPLLL", "DCCA"}
SYNCHRONIZERS = ("sync_bit", "reset_sync")
BY_DESTINATION = SYNCHRONIZERS + ("reset_release",)
KINDS = BY_DESTINATION + ("async_fifo", "handshake", "quasi-static")


def table_rows(path, title):
    # Rows of the csv-table with the given caption in a reStructuredText file.
    lines = open(path).read().splitlines()
    for index, line in enumerate(lines):
        if re.match(r"\.\. csv-table::\s*" + re.escape(title) + r"\s*$", line):
            break
    else:
        raise ValueError(f"{path} has no csv-table '{title}'")
    header, body = None, []
    for line in lines[index + 1:]:
        if line.strip() == "":
            if body:
                break
            continue
        if not line.startswith("   "):
            break
        option = re.match(r"\s+:header:\s*(.*)", line)
        if option:
            header = next(csv.reader([option.group(1)], skipinitialspace=True))
        elif not re.match(r"\s+:\w", line):
            body.append(line.strip())
    if header is None:
        raise ValueError(f"csv-table '{title}' in {path} has no header")
    rows = []
    for fields in csv.reader(body, skipinitialspace=True):
        if len(fields) != len(header):
            raise ValueError(f"csv-table '{title}': row {fields} has {len(fields)} fields, not {len(header)}")
        rows.append(dict(zip(header, (f.strip().strip("`") for f in fields))))
    return rows


def read_crossings(path):
    entries = []
    for row in table_rows(path, "Crossing instances"):
        kind = row["Kind"]
        if kind not in KINDS:
            raise ValueError(f"crossing {row['Instance']}: unknown kind '{kind}'")
        entries.append({
            "instance": row["Instance"],
            "kind": kind,
            "from": row["From"].split(),
            "to": row["To"],
            "bound": float(row["Bound (ns)"]),
            "match": row["Match"].split(),
        })
    names = [e["instance"] for e in entries]
    doubles = sorted({n for n in names if names.count(n) > 1})
    if doubles:
        raise ValueError(f"crossings listed twice: {', '.join(doubles)}")
    return entries


class Netlist:
    def __init__(self, path, clock_aliases):
        data = json.load(open(path))
        tops = [m for m in data["modules"].values()
                if str(m.get("attributes", {}).get("top", "0")).strip("0") != ""]
        if len(tops) != 1:
            raise ValueError(f"{path}: expected one top module, found {len(tops)}")
        self.cells = tops[0]["cells"]
        self.names = defaultdict(list)
        for name, net in tops[0]["netnames"].items():
            for index, bit in enumerate(net["bits"]):
                self.names[bit].append(name if len(net["bits"]) == 1 else f"{name}[{index}]")
        self.driver = {}
        self.users = defaultdict(list)
        for cell_name, cell in self.cells.items():
            for port, bits in cell["connections"].items():
                for bit in bits:
                    if not isinstance(bit, int):
                        continue
                    if cell["port_directions"][port] == "output":
                        self.driver[bit] = (cell_name, port)
                    else:
                        self.users[bit].append((cell_name, port))
        self.clock_aliases = clock_aliases
        self.domains = {}

    def public_names(self, bit):
        return [n for n in self.names.get(bit, []) if not n.startswith("$")]

    def clock_of(self, bit):
        for name in self.names.get(bit, []):
            if name in self.clock_aliases:
                return self.clock_aliases[name]
        return None

    def timing_class(self, cell):
        kind = cell["type"]
        if kind == "DP16KD" and int(str(cell["parameters"].get("DATA_WIDTH_A", "0")), 2) == 36:
            return SEQUENTIAL["DP16KD_PDP"]
        return SEQUENTIAL.get(kind)

    def clocked_ports(self, cell_name):
        # (clock port, clock, input ports, output ports) of one sequential cell
        cell = self.cells[cell_name]
        result = []
        for clock_port, (inputs, outputs) in self.timing_class(cell).items():
            bits = cell["connections"].get(clock_port, [])
            clock = self.clock_of(bits[0]) if bits and isinstance(bits[0], int) else None
            if clock is None:
                raise ValueError(f"{cell_name}.{clock_port} is not on a clock of the clock plan")
            ports = cell["connections"]
            result.append((clock_port, clock,
                           [p for p in ports if re.fullmatch(inputs, p)],
                           [p for p in ports if re.fullmatch(outputs, p)]))
        return result

    def propagate(self):
        # Forward pass of launch clocks through the combinational cells.
        domains = defaultdict(set)
        work = []
        for cell_name, cell in self.cells.items():
            kind = cell["type"]
            if self.timing_class(cell):
                for _, clock, _, outputs in self.clocked_ports(cell_name):
                    for port in outputs:
                        for bit in cell["connections"][port]:
                            if isinstance(bit, int):
                                domains[bit].add(clock)
                                work.append(bit)
            elif kind in ASYNC_SOURCES:
                for bit in cell["connections"].get(ASYNC_SOURCES[kind], []):
                    if isinstance(bit, int):
                        domains[bit].add(ASYNC)
                        work.append(bit)
            elif kind not in COMBINATIONAL and kind not in CLOCK_CELLS:
                raise ValueError(f"{cell_name}: cell type {kind} has no timing class here")
        while work:
            bit = work.pop()
            for cell_name, port in self.users.get(bit, []):
                cell = self.cells[cell_name]
                if cell["type"] == "TRELLIS_DPR16X4" and port == "RAD":
                    outputs = ["DO"]
                elif cell["type"] in COMBINATIONAL:
                    outputs = [p for p, d in cell["port_directions"].items() if d == "output"]
                else:
                    continue
                for output in outputs:
                    for out_bit in cell["connections"][output]:
                        if isinstance(out_bit, int) and not domains[bit] <= domains[out_bit]:
                            domains[out_bit] |= domains[bit]
                            work.append(out_bit)
        self.domains = domains

    def sources(self, bit, limit=20000):
        # Registers, memories and pads in the fan-in cone of one bit.
        found, seen, work = set(), set(), [bit]
        while work:
            bit = work.pop()
            if bit in seen or not isinstance(bit, int):
                continue
            seen.add(bit)
            if len(seen) > limit:
                raise ValueError("fan-in cone too large")
            if bit not in self.driver:
                continue
            cell_name, port = self.driver[bit]
            cell = self.cells[cell_name]
            if cell["type"] == "TRELLIS_DPR16X4":
                found.add((cell_name, port, bit))
                work.extend(cell["connections"]["RAD"])
            elif cell["type"] in COMBINATIONAL:
                for input_port, direction in cell["port_directions"].items():
                    if direction == "input":
                        work.extend(cell["connections"][input_port])
            else:
                found.add((cell_name, port, bit))
        return found

    def source_name(self, cell_name, bit):
        if self.cells[cell_name]["type"] == "TRELLIS_FF":
            names = self.public_names(bit)
            if names:
                return names
        return [cell_name]

    def source_clock(self, cell_name, port):
        cell = self.cells[cell_name]
        if cell["type"] in ASYNC_SOURCES:
            return ASYNC
        for _, clock, _, outputs in self.clocked_ports(cell_name):
            if port in outputs:
                return clock
        return None


def crossing_endpoints(netlist):
    # Every clocked input whose fan-in holds a register of another clock, and
    # every block RAM written and read on different clocks.
    netlist.propagate()
    endpoints = []
    for cell_name, cell in netlist.cells.items():
        if not netlist.timing_class(cell):
            continue
        clocks = set()
        for _, clock, inputs, _ in netlist.clocked_ports(cell_name):
            clocks.add(clock)
            for port in inputs:
                for bit in cell["connections"][port]:
                    if not isinstance(bit, int):
                        continue
                    foreign = netlist.domains.get(bit, set()) - {clock, ASYNC}
                    if foreign:
                        endpoints.append({"cell": cell_name, "port": port, "bit": bit, "clock": clock,
                                          "from": sorted(foreign)})
        if cell["type"] in ("DP16KD", "PDPW16KD") and len(clocks) > 1:
            endpoints.append({"cell": cell_name, "port": "memory", "bit": None, "clock": None,
                              "from": sorted(clocks)})
    return endpoints


def under(name, instance, registers):
    for register in registers:
        stem = instance if register == "." else f"{instance}.{register}"
        if name == stem or name.startswith(stem + "[") or name.startswith(stem + "."):
            return True
    return False


def stem(name):
    # Yosys names a cell after a net it touches, so the part before the first
    # cell suffix still tells where the cell sits.
    return re.split(r"_(?:TRELLIS|LUT4|CCU2C|PFUMX|L6MUX|DP16KD|PDPW16KD)", name)[0]


def destination_names(netlist, endpoint):
    cell = netlist.cells[endpoint["cell"]]
    names = [stem(endpoint["cell"])]
    if cell["type"] == "TRELLIS_FF":
        names += netlist.public_names(cell["connections"]["Q"][0])
    return names


def source_names(netlist, endpoint):
    if "sources" not in endpoint:
        foreign = []
        for cell_name, port, bit in netlist.sources(endpoint["bit"]):
            clock = netlist.source_clock(cell_name, port)
            if clock not in (endpoint["clock"], ASYNC, None):
                foreign.append([stem(cell_name)] + netlist.source_name(cell_name, bit))
        endpoint["sources"] = foreign
    return endpoint["sources"]


def source_file(netlist, cell_name):
    source = netlist.cells[cell_name].get("attributes", {}).get("src", "")
    return source.split("|")[0].split(":")[0].split("/")[-1]


def covers(netlist, entry, endpoint):
    if endpoint["port"] == "memory":
        return (set(endpoint["from"]) == set(entry["from"] + [entry["to"]])
                and under(endpoint["cell"], entry["instance"], entry["match"]))
    if entry["to"] != endpoint["clock"] or not set(endpoint["from"]) <= set(entry["from"]):
        return False

    # Yosys may name a flop after a net of another instance, so a
    # synchronizer owns only flops that its own module assigns, and no other
    # crossing owns those.
    written_in = source_file(netlist, endpoint["cell"])
    if entry["kind"] in SYNCHRONIZERS and written_in != entry["kind"] + ".sv":
        return False
    if entry["kind"] not in SYNCHRONIZERS and written_in in {k + ".sv" for k in SYNCHRONIZERS}:
        return False
    if entry["kind"] in BY_DESTINATION:
        return any(under(n, entry["instance"], entry["match"]) for n in destination_names(netlist, endpoint))
    sources = source_names(netlist, endpoint)
    return bool(sources) and all(any(under(n, entry["instance"], entry["match"]) for n in names)
                                 for names in sources)


def assign(netlist, entries, endpoints):
    # Each endpoint goes to the innermost listed crossing of its clocks that
    # holds it: a synchronizer by its own flops, any other crossing by the
    # registers and memories that the endpoint's data comes from.
    owned, unlisted = defaultdict(list), []
    for endpoint in endpoints:
        owner = None
        for entry in entries:
            if (owner is None or len(entry["instance"]) > len(owner["instance"])) and covers(netlist, entry, endpoint):
                owner = entry
        if owner is None:
            unlisted.append(endpoint)
        else:
            owned[owner["instance"]].append(endpoint)
    return owned, unlisted


def live_inputs(cell):
    # Inputs of a LUT4 on whose value its output depends, with the constant
    # inputs folded into the table.
    table = int(str(cell["parameters"]["INIT"]), 2)
    pins = [cell["connections"][name][0] for name in "ABCD"]
    live = []
    for index, bit in enumerate(pins):
        if not isinstance(bit, int):
            continue
        for row in range(16):
            if row >> index & 1:
                continue
            fixed = all(isinstance(b, int) or (row >> i & 1) == int(b) for i, b in enumerate(pins) if i != index)
            if fixed and (row >> index & 1) == 0 and (table >> row & 1) != (table >> (row | 1 << index) & 1):
                live.append(bit)
                break
    return live


def synchronizer_check(netlist, entry):
    # The first flop of a synchronizer takes its input from one register of
    # the source clock, straight or through a LUT whose output follows that
    # register alone (an inverter or buffer, which cannot glitch). A reset
    # synchronizer's first flop takes a constant 0, because it holds the
    # reset active high.
    problems, flops = [], 0
    capture = f"{entry['instance']}.capture"
    own_name = re.compile(re.escape(capture) + r"_TRELLIS_FF_Q(_\d+)?")
    for cell_name, cell in netlist.cells.items():
        if cell["type"] != "TRELLIS_FF" or source_file(netlist, cell_name) != entry["kind"] + ".sv":
            continue
        names = netlist.public_names(cell["connections"]["Q"][0])
        if not (own_name.fullmatch(cell_name) or any(n == capture or n.startswith(capture + "[") for n in names)):
            continue
        flops += 1
        clock = netlist.clock_of(cell["connections"]["CLK"][0])
        if clock != entry["to"]:
            problems.append(f"{cell_name} is clocked by {clock}, listed {entry['to']}")
        data = cell["connections"]["DI"][0]
        if entry["kind"] == "reset_sync":
            if data != "0":
                problems.append(f"{cell_name} takes {data} instead of a constant 0")
            continue
        if not isinstance(data, int) or data not in netlist.driver:
            problems.append(f"{cell_name} has no driven input")
            continue
        source, port = netlist.driver[data]
        kind = netlist.cells[source]["type"]
        if entry["from"] == ["async"]:
            if ASYNC_SOURCES.get(kind) != port:
                problems.append(f"{cell_name} is fed by {kind} {source}, not straight from a pad or PLL output")
            continue
        if kind == "LUT4":
            live = live_inputs(netlist.cells[source])
            if len(live) != 1 or live[0] not in netlist.driver:
                problems.append(f"{cell_name} is fed by LUT4 {source} with {len(live)} live inputs, "
                                f"not by a register")
                continue
            source, port = netlist.driver[live[0]]
            kind = netlist.cells[source]["type"]
        if kind != "TRELLIS_FF":
            problems.append(f"{cell_name} is fed by {kind} {source}, not by a register")
            continue
        source_clock = netlist.clock_of(netlist.cells[source]["connections"]["CLK"][0])
        if [source_clock] != entry["from"]:
            problems.append(f"{cell_name} is fed by {source}, a register of {source_clock}, "
                            f"not of {' '.join(entry['from'])}")
    if flops == 0:
        problems.append(f"no flop drives {capture}")
    return flops, problems


def endpoint_label(netlist, endpoint):
    cell = netlist.cells[endpoint["cell"]]
    if cell["type"] == "TRELLIS_FF":
        names = netlist.public_names(cell["connections"]["Q"][0])
        if names:
            return min(names, key=lambda n: (-n.count("."), len(n)))
    return f"{endpoint['cell']}.{endpoint['port']}"


def group_label(label):
    # One line per register or memory, not per bit
    return re.sub(r"(\[\d+\])+$", "", stem(label))


def netlist_checks(netlist, entries, report):
    endpoints = crossing_endpoints(netlist)
    owned, unlisted = assign(netlist, entries, endpoints)

    report.add(f"{len(endpoints)} crossing endpoints in the netlist, {len(entries)} crossings listed")
    checked = 0
    for entry in entries:
        if entry["kind"] in SYNCHRONIZERS:
            flops, problems = synchronizer_check(netlist, entry)
            checked += flops
            for problem in problems:
                report.fail(f"{entry['instance']}: {problem}")
        elif not owned.get(entry["instance"]):
            report.fail(f"{entry['instance']} ({entry['kind']}): listed, but no crossing found in the netlist")
    report.add(f"{checked} synchronizer first flops checked for a feed from one register of their source")

    groups = defaultdict(list)
    for endpoint in unlisted:
        groups[(group_label(endpoint_label(netlist, endpoint)), endpoint["clock"], tuple(endpoint["from"]))].append(endpoint)
    for (label, clock, sources), members in sorted(groups.items()):
        origin = ""
        named = [s for e in members if e["bit"] is not None for s in source_names(netlist, e)]
        if named:
            origin = f", from {group_label(min(named[0], key=len))}"
        report.fail(f"unlisted crossing into {label} ({len(members)} inputs, "
                    f"{' '.join(sources)} -> {clock}{origin})")
    return owned, endpoints


# ROUTED DELAYS
# Yosys names a flop's data input DI; nextpnr moves it to M when the flop
# takes the net straight from routing.
ROUTED_PORTS = {"DI": ("DI", "M")}


def routed_index(timing):
    # Arrival at every timed input after routing, from the detailed report.
    index = defaultdict(list)
    for net in timing["detailed_net_timings"]:
        for sink in net["endpoints"]:
            index[(sink["cell"], sink["port"])].append({
                "launch": clock_plan.planned_clock(net["event"].split()[-1])[0] or net["event"],
                "capture": clock_plan.planned_clock(sink["event"].split()[-1])[0] or sink["event"],
                "delay": sink["delay"], "driver": net["driver"]})
    return index


def launch_insertion(clock_pins, driver):
    pins = clock_pins.get(driver, {})
    delays = [pin["delay"] for pin in pins.values() if pin.get("delay") is not None]
    return max(delays) if delays else 0.0


def routed_checks(netlist, entries, owned, endpoints, timing, clock_pins, report):
    # Each listed crossing against its own bound, over every input it owns.
    index = routed_index(timing)
    crossing_inputs = {(e["cell"], p) for e in endpoints for p in ROUTED_PORTS.get(e["port"], (e["port"],))}
    report.add(f"{'crossing':<52}{'inputs':>7}{'worst ns':>10}{'bound':>8}  result")
    for entry in entries:
        worst, count, missing, internal = None, 0, [], 0
        for endpoint in owned.get(entry["instance"], []):
            if endpoint["port"] == "memory":
                internal += 1
                continue
            figures = []
            for port in ROUTED_PORTS.get(endpoint["port"], (endpoint["port"],)):
                for arrival in index.get((endpoint["cell"], port), []):
                    if arrival["capture"] == endpoint["clock"]:
                        figures.append(arrival["delay"][1] - launch_insertion(clock_pins, arrival["driver"]))
            if not figures:
                missing.append(f"{endpoint['cell']}.{endpoint['port']}")
                continue
            count += 1
            worst = max(figures) if worst is None else max(worst, max(figures))
        name = entry["instance"]
        if missing:
            report.fail(f"{name}: no routed delay for {len(missing)} crossing inputs, e.g. {missing[0]}")
        if worst is None:
            note = "inside the block RAM" if internal else "no routed path"
            report.add(f"{name:<52}{count:>7}{'-':>10}{entry['bound']:>8.2f}  {note}")
            continue
        verdict = "PASS" if worst < entry["bound"] else "FAIL"
        report.add(f"{name:<52}{count:>7}{worst:>10.2f}{entry['bound']:>8.2f}  {verdict}")
        if verdict == "FAIL":
            report.fail(f"{name}: routed delay {worst:.2f} ns, bound {entry['bound']:.2f} ns")

    # Every path that nextpnr timed between two clocks must be one of the
    # crossing inputs found in the netlist.
    strays = defaultdict(int)
    for (cell, port), arrivals in index.items():
        for arrival in arrivals:
            if ASYNC in (arrival["launch"], arrival["capture"]) or arrival["launch"] == arrival["capture"]:
                continue
            if (cell, port) not in crossing_inputs:
                strays[(stem(cell), arrival["launch"], arrival["capture"])] += 1
    for (cell, launch, capture), number in sorted(strays.items()):
        report.fail(f"routed path {launch} -> {capture} into {cell} ({number} inputs) is not a crossing of the netlist")


class Report:
    def __init__(self):
        self.lines = []
        self.failures = []

    def add(self, text):
        self.lines.append(text)

    def fail(self, text):
        self.failures.append(text)
        self.lines.append("FAIL " + text)


def main():
    parser = argparse.ArgumentParser(description="Check the clock crossings of a synthesized netlist against their list.")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--crossings", required=True)
    parser.add_argument("--report", help="nextpnr report with detailed net timings")
    parser.add_argument("--pads", help="pad and clock pin delays from flow/dump_pads.py")
    args = parser.parse_args()

    report = Report()
    try:
        entries = read_crossings(args.crossings)
        netlist = Netlist(args.netlist, clock_plan.aliases())
        owned, endpoints = netlist_checks(netlist, entries, report)
        if args.report:
            timing = json.load(open(args.report))
            if "detailed_net_timings" not in timing:
                raise ValueError(f"{args.report} has no detailed net timings")
            clock_pins = json.load(open(args.pads))["clock_pins"] if args.pads else {}
            routed_checks(netlist, entries, owned, endpoints, timing, clock_pins, report)
    except (OSError, ValueError, KeyError) as error:
        report.fail(f"crossing check could not run: {error}")
    print("\n".join(report.lines))
    print(f"{'FAIL' if report.failures else 'PASS'} crossings ({len(report.failures)} failures)")
    sys.exit(1 if report.failures else 0)


if __name__ == "__main__":
    main()
