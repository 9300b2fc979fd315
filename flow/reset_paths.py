#!/usr/bin/env python3
import argparse
import re
import sys
import time
from collections import defaultdict

import clock_plan
from cdc_check import Netlist, live_inputs, stem

# SOFT RESET BITS
# Bit, domain name and the clock of the domain's reset synchronizer.
DOMAINS = [
    (0, "engine", "clk_eng"),
    (1, "SDRAM", "clk_sdram"),
    (2, "USB", "usb_clkout"),
    (3, "transmit", "clk_tx"),
    (4, "receive 0", "rgmii0_rxc"),
    (5, "receive 1", "rgmii1_rxc"),
    (6, "receive 2", "rgmii2_rxc"),
    (7, "receive 3", "rgmii3_rxc"),
]

SYNCHRONIZER_SOURCES = ("reset_sync.sv",)
# A soft reset enters its domain at a synchronizer or at the domain reset flop of the top level.
ENTRY_SOURCES = ("reset_sync.sv", "sync_bit.sv", "top.sv")
STAGE_SOURCES = ("reset_stage.sv",)
FIRST_FLOP_SOURCES = ("sync_bit.sv", "reset_sync.sv")

CATEGORIES = ("kept by another reset", "without a reset", "memory inputs")

TIMED = "timed"
UNTIMED = "untimed"

COMBINATIONAL = {"LUT4", "PFUMX", "L6MUX21", "CCU2C", "$_TBUF_", "DELAYG"}
CLOCK_CELLS = {"EHXPLLL", "DCCA"}
PADS = {"TRELLIS_IO"}
MEMORIES = {"DP16KD": "block RAM", "PDPW16KD": "block RAM", "TRELLIS_DPR16X4": "LUT RAM"}


def parameter(cell, name, default):
    return str(cell["parameters"].get(name, default)).strip()


def pseudo_dual_port(cell):
    width = str(cell["parameters"].get("DATA_WIDTH_A", "0")).strip()
    return int(width, 2 if set(width) <= {"0", "1"} and len(width) > 2 else 10) == 36


def ports_matching(cell, pattern):
    return [p for p in cell["connections"] if re.fullmatch(pattern, p)]


# PIN CLASSES
# For each sequential cell: its clock pins, the asynchronous reset pins with
# the outputs they change, and the pins read combinationally. Every other
# input is timed against a clock.
def pin_classes(cell):
    kind = cell["type"]
    if kind == "TRELLIS_FF":
        if parameter(cell, "SRMODE", "LSR_OVER_CE") == "ASYNC":
            return ["CLK"], {"LSR": ["Q"]}, {}
        return ["CLK"], {}, {}
    if kind == "DP16KD":
        asynchronous = {}
        if parameter(cell, "RESETMODE", "SYNC") == "ASYNC":
            # A 36-bit port pair reads both output halves on port B.
            if pseudo_dual_port(cell):
                asynchronous = {"RSTA": [], "RSTB": ports_matching(cell, r"DO[AB]\d+")}
            else:
                asynchronous = {"RSTA": ports_matching(cell, r"DOA\d+"), "RSTB": ports_matching(cell, r"DOB\d+")}
        return ["CLKA", "CLKB"], asynchronous, {}
    if kind == "PDPW16KD":
        asynchronous = {}
        if parameter(cell, "RESETMODE", "SYNC") == "ASYNC":
            asynchronous = {"RST": ports_matching(cell, r"DO\d+")}
        return ["CLKW", "CLKR"], asynchronous, {}
    if kind == "TRELLIS_DPR16X4":
        return ["WCK"], {}, {"RAD": ["DO"]}
    # The DDR cells' reset is taken as asynchronous, which is the worse case.
    if kind == "IDDRX1F":
        return ["SCLK"], {"RST": ["Q0", "Q1"]}, {}
    if kind == "ODDRX1F":
        return ["SCLK"], {"RST": ["Q"]}, {}
    return None


class Design:
    def __init__(self, path):
        self.netlist = Netlist(path, clock_plan.aliases())
        self.cells = self.netlist.cells
        self.classes = {}
        self.live = {}
        self.assigned_names = {}
        self.names = {}
        self.scopes = None
        for name, cell in self.cells.items():
            kind = cell["type"]
            classes = pin_classes(cell)
            if classes is not None:
                self.classes[name] = classes
            elif kind == "LUT4":
                self.live[name] = set(live_inputs(cell))
            elif kind not in COMBINATIONAL | CLOCK_CELLS | PADS:
                raise ValueError(f"{name}: cell type {kind} has no class here")

    def location(self, name):
        # The design file rather than a file of the Yosys cell library
        parts = [p for p in self.cells[name].get("attributes", {}).get("src", "").split("|") if p]
        part = next((p for p in parts if "/share/yosys/" not in p), parts[0] if parts else "")
        file, _, place = part.partition(":")
        return file, place.split(".")[0]

    def source(self, name):
        return self.location(name)[0].split("/")[-1]

    def clock(self, name, port=None):
        cell = self.cells[name]
        port = port or self.classes[name][0][0]
        bits = cell["connections"].get(port, [])
        if not bits or not isinstance(bits[0], int):
            return "none"
        clock = self.netlist.clock_of(bits[0])
        if clock:
            return clock
        names = self.netlist.public_names(bits[0])
        return min(names, key=len) if names else f"net {bits[0]}"

    def assigned(self, path):
        # Names written with a nonblocking assignment in one source file
        if path not in self.assigned_names:
            try:
                text = open(path).read()
            except OSError:
                text = ""
            self.assigned_names[path] = set(re.findall(r"\b([A-Za-z_]\w*)\s*(?:\[[^\]]*\]\s*)*<=", text))
        return self.assigned_names[path]

    def name_of(self, name):
        # Yosys names many nets after the cells that it made, and a flop's
        # output often carries the port names of its loads as well. A name
        # that the flop's own source file assigns is preferred, then the
        # deepest, then the flop's own cell name. Without a name from the
        # RTL the cell's name is given with its source line.
        if name in self.names:
            return self.names[name]
        cell = self.cells[name]
        kind = cell["type"]
        file, place = self.location(name)
        result = stem(name), f"{file.split('/')[-1]}:{place}" if place else "", False
        if kind in MEMORIES:
            result = re.sub(r"(\.\d+)+$", "", stem(name)), MEMORIES[kind], True
        elif kind != "TRELLIS_FF":
            result = stem(name), kind, True
        else:
            names = [n for n in self.netlist.public_names(cell["connections"]["Q"][0]) if stem(n) == n]
            assigned = self.assigned(file)
            leaf = lambda n: re.sub(r"\[\d+\]$", "", n.rsplit(".", 1)[-1])
            if names:
                best = min(names, key=lambda n: (leaf(n) not in assigned, -n.count("."),
                                                 re.sub(r"\[\d+\]$", "", n) != stem(name), len(n)))
                result = best, result[1], leaf(best) in assigned
        self.names[name] = result
        return result

    def scope(self, name):
        # Instance path with indices folded. Where the flop carries no name of
        # its own source file, the path of its name belongs to another
        # instance, and the one instance path that the file's named flops
        # share is taken instead.
        if self.scopes is None:
            self.scopes = defaultdict(set)
            for other, cell in self.cells.items():
                if cell["type"] == "TRELLIS_FF":
                    label, _, trusted = self.name_of(other)
                    if trusted:
                        self.scopes[self.source(other)].add(fold(parent(label)))
        label, _, trusted = self.name_of(name)
        path = fold(parent(label))
        known = self.scopes.get(self.source(name), set())
        if not trusted and len(known) == 1:
            return next(iter(known))
        return path

    def label(self, name):
        hierarchical, where, trusted = self.name_of(name)
        if self.cells[name]["type"] != "TRELLIS_FF":
            return f"{hierarchical} ({where})"
        return hierarchical if trusted or not where else f"{hierarchical} ({where})"

    def register(self, name):
        # Short name within its group: the register, or the line of its block
        # where synthesis kept no name of its own
        hierarchical, where, trusted = self.name_of(name)
        leaf = re.sub(r"\[\d+\]$", "", hierarchical.rsplit(".", 1)[-1])
        if self.cells[name]["type"] != "TRELLIS_FF":
            return f"{leaf} ({where})"
        return leaf if trusted or not where else where

    def clock_port(self, name, port):
        clocks = self.classes[name][0]
        if len(clocks) == 1:
            return clocks[0]
        kind = self.cells[name]["type"]
        if kind == "PDPW16KD":
            return "CLKW" if re.fullmatch(r"DI\d+|ADW\d+|BE\d+|CSW\d+|CEW", port) else "CLKR"
        if kind == "DP16KD":
            # A 36-bit pair writes both data halves on port A
            writes = r"(DI|AD|CS)A\d+|CEA|OCEA|WEA|RSTA" + (r"|DIB\d+" if pseudo_dual_port(self.cells[name]) else "")
            return "CLKA" if re.fullmatch(writes, port) else "CLKB"
        return clocks[0]

    def category(self, name):
        cell = self.cells[name]
        if cell["type"] in MEMORIES:
            return CATEGORIES[2]
        reset = cell["connections"].get("LSR", cell["connections"].get("RST", ["0"]))[0]
        return CATEGORIES[0] if isinstance(reset, int) else CATEGORIES[1]

    def follows_one_register(self, bit):
        # A data input that copies one net through buffers and inverters
        for _ in range(8):
            driver = self.netlist.driver.get(bit)
            if driver is None:
                return True
            cell_name, _ = driver
            kind = self.cells[cell_name]["type"]
            if kind == "LUT4":
                live = self.live[cell_name]
                if len(live) != 1:
                    return False
                bit = next(iter(live))
            else:
                return kind not in COMBINATIONAL
        return False

    def copies(self, name, port):
        # A flop that passes a reset on at a clock edge: the reset synchronizer
        # and stage flops, and any flop that copies a reset into its output.
        if self.source(name) in SYNCHRONIZER_SOURCES + STAGE_SOURCES:
            return True
        cell = self.cells[name]
        if cell["type"] != "TRELLIS_FF":
            return False
        data = cell["connections"]["DI"][0]
        if port == "LSR":
            return not isinstance(data, int)
        if port in ("DI", "M"):
            return self.follows_one_register(data)
        return False


class Spread:
    # Everything that one soft reset bit reaches. A change launched by a clock
    # edge is timed until it passes a flop's asynchronous reset, after which
    # no arc of the timing analysis follows it.
    def __init__(self, design, starts, follow_copies=True):
        self.design = design
        self.follow_copies = follow_copies
        self.seen = defaultdict(set)
        self.asynchronous = defaultdict(set)  # cell -> states arriving at an asynchronous pin
        self.timed_inputs = defaultdict(lambda: defaultdict(set))  # cell -> port -> states
        self.clocks = defaultdict(set)
        self.pads = defaultdict(set)
        self.work = []
        for bit in starts:
            self.visit(bit, TIMED)
        self.run()

    def visit(self, bit, state):
        if isinstance(bit, int) and state not in self.seen[bit]:
            self.seen[bit].add(state)
            self.work.append((bit, state))

    def visit_ports(self, name, ports, state):
        for port in ports:
            for bit in self.design.cells[name]["connections"].get(port, []):
                self.visit(bit, state)

    def run(self):
        design = self.design
        while self.work:
            bit, state = self.work.pop()
            for name, port in design.netlist.users.get(bit, []):
                cell = design.cells[name]
                kind = cell["type"]
                if name in design.classes:
                    clocks, asynchronous, combinational = design.classes[name]
                    if port in clocks:
                        self.clocks[(name, port)].add(state)
                    elif port in asynchronous:
                        self.asynchronous[name].add(state)
                        self.visit_ports(name, asynchronous[port], UNTIMED)
                    elif port in combinational:
                        self.visit_ports(name, combinational[port], state)
                    else:
                        self.timed_inputs[name][port].add(state)
                        if self.follow_copies and design.copies(name, port):
                            self.visit_ports(name, ["Q"], TIMED)
                elif kind == "LUT4":
                    if bit in design.live[name]:
                        self.visit_ports(name, ["Z"], state)
                elif kind in COMBINATIONAL:
                    outputs = [p for p, d in cell["port_directions"].items() if d == "output"]
                    self.visit_ports(name, outputs, state)
                elif kind in CLOCK_CELLS:
                    self.clocks[(name, port)].add(state)
                elif kind in PADS:
                    self.pads[name].add(state)

    def untimed_nets(self):
        return sum(1 for states in self.seen.values() if UNTIMED in states)

    def cleared(self, name):
        # Cleared by this reset, at once or at the next edge
        if name in self.asynchronous:
            return True
        cell = self.design.cells[name]
        return cell["type"] == "TRELLIS_FF" and "LSR" in self.timed_inputs.get(name, {})


# SOFT RESET REGISTER
# Each bit is found by its name. Synthesis drops the name of a net that only
# LUTs read, and then the flops written by the register's own always_ff
# blocks are taken instead, each given the bit of the domain whose reset
# synchronizer it reaches.
def soft_reset_by_name(design, register):
    pattern = re.compile(re.escape(register) + r"\[(\d+)\]")
    found = defaultdict(set)
    for name, cell in design.cells.items():
        if cell["type"] != "TRELLIS_FF":
            continue
        for net in design.netlist.public_names(cell["connections"]["Q"][0]):
            match = pattern.fullmatch(net)
            if match:
                found[int(match.group(1))].add(name)
    return found


def register_blocks(path, register):
    leaf = re.escape(register.rsplit(".", 1)[-1])
    blocks, block = set(), None
    for number, line in enumerate(open(path).read().splitlines(), 1):
        if re.search(r"\balways_ff\b", line):
            block = number
        if block and re.match(rf"\s*{leaf}\s*(\[[^\]]*\])?\s*<=", line):
            blocks.add(block)
    if not blocks:
        raise ValueError(f"{path} has no always_ff block that assigns {register}")
    return blocks


def soft_reset_by_source(design, path, register, entries, report):
    blocks = register_blocks(path, register)
    candidates = []
    for name, cell in design.cells.items():
        file, place = design.location(name)
        if (cell["type"] == "TRELLIS_FF" and file.split("/")[-1] == path.split("/")[-1]
                and place.isdigit() and int(place) in blocks):
            candidates.append(name)
    report.add(f"{register}: no net of that name, {len(candidates)} flops of "
               f"{path.split('/')[-1]} lines {', '.join(map(str, sorted(blocks)))} taken instead")
    found = defaultdict(set)
    for name in candidates:
        spread = Spread(design, design.cells[name]["connections"]["Q"], follow_copies=False)
        clocks = {design.clock(n) for n in spread.asynchronous.keys() | spread.timed_inputs.keys()
                  if n in entries}
        bits = [bit for bit, _, clock in DOMAINS if clock in clocks]
        if len(bits) == 1:
            found[bits[0]].add(name)
        else:
            report.add(f"  {design.label(name)} reaches entry flops on {len(clocks)} clocks "
                       f"({' '.join(sorted(clocks)) or 'none'}), so its bit is not known")
    return found


# GROUPS
def parent(label):
    return label.rsplit(".", 1)[0] if "." in label else "(top)"


def fold(path):
    return re.sub(r"\[\d+\]", "[*]", path)


def group_key(design, name):
    return design.scope(name), design.source(name) or design.cells[name]["type"]


def grouped(design, names, heading, report, limit, clocks=None, shown=3):
    groups = defaultdict(list)
    for name in names:
        clock = clocks[name] if clocks else design.clock(name)
        groups[(clock,) + group_key(design, name)].append(design.register(name))
    ordered = sorted(groups.items(), key=lambda item: (item[0][0], -len(item[1]), item[0][1]))
    report.add(f"  {heading}: {len(names)} in {len(groups)} groups")
    for index, ((clock, path, source), labels) in enumerate(ordered):
        if limit and index == limit:
            rest = sum(len(members) for _, members in ordered[limit:])
            report.add(f"    ... {len(ordered) - limit} more groups, {rest} cells")
            break
        registers = sorted(set(labels), key=lambda r: (":" in r, r))
        first = ", ".join(registers[:shown]) + (", ..." if len(registers) > shown else "")
        report.add(f"    {clock:<11} {path} ({source}): {len(labels)}, {first}")


class Report:
    def __init__(self):
        self.lines = []
        self.faults = 0
        self.errors = 0

    def add(self, text):
        self.lines.append(text)

    def fault(self, text):
        self.faults += 1
        self.lines.append("FAULT " + text)

    def error(self, text):
        self.errors += 1
        self.lines.append("ERROR " + text)


def check(design, register, register_source, report, groups_shown, names_shown):
    synchronizers = {n for n in design.cells if design.source(n) in SYNCHRONIZER_SOURCES}
    if not synchronizers:
        report.error("no reset_sync flop in the netlist")
    entries = {n for n, c in design.cells.items() if c["type"] == "TRELLIS_FF" and design.source(n) in ENTRY_SOURCES}
    flops = soft_reset_by_name(design, register)
    if len(flops) < len(DOMAINS):
        by_source = soft_reset_by_source(design, register_source, register, entries, report)
        for bit, found in by_source.items():
            flops.setdefault(bit, found)
    missing = [bit for bit, _, _ in DOMAINS if bit not in flops]
    if missing:
        report.error(f"no flop of {register} found for bits {' '.join(map(str, missing))}")

    summary = []
    for bit, domain, expected in DOMAINS:
        if bit not in flops:
            continue
        report.add("")
        report.add(f"SOFT RESET {bit} ({domain}, {expected})")
        spread = Spread(design, [design.cells[f]["connections"]["Q"][0] for f in sorted(flops[bit])])

        entered = sorted({design.label(n) for n in spread.asynchronous.keys() | spread.timed_inputs.keys()
                          if n in entries and design.clock(n) == expected})
        if entered:
            report.add(f"  enters its domain at {len(entered)} flops, {', '.join(entered[:4])}"
                       + (", ..." if len(entered) > 4 else ""))
        else:
            report.error(f"soft reset {bit} ({domain}) reaches no synchronizer or domain reset flop on {expected}")

        # Flops whose asynchronous reset the soft reset reaches
        at_synchronizer = sorted(n for n in spread.asynchronous if n in synchronizers)
        below = sorted(n for n in spread.asynchronous if n not in synchronizers)
        report.add(f"  {spread.untimed_nets()} nets reached through an asynchronous reset")
        if at_synchronizer:
            report.fault(f"soft reset {bit} ({domain}) enters {len(at_synchronizer)} reset_sync flops "
                         f"on their asynchronous reset")
        if below:
            report.fault(f"soft reset {bit} ({domain}) reaches the asynchronous reset of {len(below)} flops "
                         f"below the reset synchronizers")
            grouped(design, below, "asynchronous reset reached", report, groups_shown, shown=names_shown or 3)

        # Clocks and pads
        for (name, port), states in sorted(spread.clocks.items()):
            how = "through an asynchronous reset" if UNTIMED in states else "through logic"
            report.fault(f"soft reset {bit} ({domain}) reaches clock pin {design.label(name)}.{port} {how}")
        pads = sorted(stem(p) for p, states in spread.pads.items() if UNTIMED in states)
        if pads:
            report.add(f"  pads driven through an asynchronous reset: {len(pads)}, {', '.join(pads[:4])}"
                       + (", ..." if len(pads) > 4 else ""))

        # Registers outside the reset that take a change launched by an
        # asynchronous reset on a timed input
        exposed, clocks, first_flops = defaultdict(list), {}, 0
        for name, ports in spread.timed_inputs.items():
            reached = [p for p, states in ports.items() if UNTIMED in states]
            if not reached or spread.cleared(name):
                continue
            if design.source(name) in FIRST_FLOP_SOURCES:
                first_flops += 1
                continue
            reached_clocks = sorted({design.clock(name, design.clock_port(name, p)) for p in reached})
            clocks[name] = expected if expected in reached_clocks else reached_clocks[0]
            exposed[expected in reached_clocks, design.category(name)].append(name)
        report.add(f"  registers on {expected} outside this reset with a timed input reached through an "
                   f"asynchronous reset: {sum(len(exposed[True, c]) for c in CATEGORIES)}")
        for category in CATEGORIES:
            if exposed[True, category]:
                grouped(design, exposed[True, category], category, report, groups_shown, clocks,
                        shown=names_shown or 12)
        other = [n for c in CATEGORIES for n in exposed[False, c]]
        if other:
            grouped(design, other, "on other clocks", report, groups_shown, clocks, shown=names_shown or 3)
        if first_flops:
            report.add(f"  synchronizer first flops reached: {first_flops}")
        entry = "async" if at_synchronizer else "clocked" if entered else "none"
        summary.append((bit, domain, entry, len(below), len(spread.clocks),
                        *(len(exposed[True, c]) for c in CATEGORIES), len(other)))

    # The tally comes last so that the tail of a log shows it
    report.add("")
    report.add("SUMMARY")
    report.add(f"{'bit':<4}{'domain':<11}{'entry':<8}{'async below':>12}{'clock pins':>11}"
               f"{'kept':>7}{'no reset':>10}{'memory':>8}{'other clock':>13}")
    for bit, domain, entry, below, clock_pins, kept, unreset, memory, other in summary:
        report.add(f"{bit:<4}{domain:<11}{entry:<8}{below:>12}{clock_pins:>11}{kept:>7}{unreset:>10}"
                   f"{memory:>8}{other:>13}")


def main():
    parser = argparse.ArgumentParser(description="Check that no soft reset acts on a flop through an asynchronous reset.")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--register", default="status.soft_reset", help="instance path of the soft reset register")
    parser.add_argument("--register-source", default="rtl/shell/shell_status.sv",
                        help="file of the always_ff blocks that write the register")
    parser.add_argument("--groups", type=int, default=0, help="groups listed per list, 0 for all")
    parser.add_argument("--names", type=int, default=0, help="names listed per group, 0 for the default")
    args = parser.parse_args()

    started = time.time()
    report = Report()
    try:
        design = Design(args.netlist)
        check(design, args.register, args.register_source, report, args.groups, args.names)
    except (OSError, ValueError, KeyError) as error:
        report.error(f"reset path check could not run: {error}")
    print("\n".join(report.lines))
    print(f"{time.time() - started:.1f} s")
    verdict = "FAIL" if report.faults or report.errors else "PASS"
    print(f"RESULT {verdict} reset paths ({report.faults} faults, {report.errors} errors)")
    sys.exit(1 if verdict == "FAIL" else 0)


if __name__ == "__main__":
    main()
