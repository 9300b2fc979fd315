#!/usr/bin/env python3
import argparse
import json
import re
import sys
from collections import defaultdict

CLOCK_PORTS = {"CLK", "CLKA", "CLKB", "WCK"}
STRUCTURE = {"(DELAYFILE", "(SDFVERSION", "(DESIGN", "(VENDOR", "(PROGRAM", "(DIVIDER", "(TIMESCALE", "(CELL",
             "(DELAY", "(ABSOLUTE", "(TIMINGCHECK"}


def fail(message):
    print(f"FAIL {message}")
    sys.exit(1)


def unescape(name):
    return re.sub(r"\\(.)", r"\1", name)


def split_pin(text):
    # The divider is '/', and a '/' inside a cell name is escaped
    match = re.fullmatch(r"((?:\\.|[^\\])*)/([^/]+)", text)
    if not match:
        fail(f"SDF pin without a divider: {text}")
    return unescape(match.group(1)), match.group(2)


def worst_of(triples):
    # Maximum of every (min:typ:max) given, in ns
    values = []
    for triple in triples:
        parts = triple.split(":")
        if len(parts) != 3:
            fail(f"SDF delay not a triple: ({triple})")
        values.append(float(parts[2]) / 1000.0)
    return max(values)


# SDF READER
def read_sdf(path):
    edges = defaultdict(list)    # node -> [(node, delay, kind)]
    launches = {}                # output node of a clock-to-output arc -> delay
    setups = {}                  # input node with a setup check -> setup time
    cell_types = {}
    clock_refs = defaultdict(set)
    pending_launch = []
    cell = None
    timescale = None
    with open(path) as sdf:
        for number, line in enumerate(sdf, 1):
            text = line.strip()
            if text.startswith("(TIMESCALE"):
                timescale = text
            elif text.startswith("(CELLTYPE"):
                cell_type = text.split('"')[1]
            elif text.startswith("(INSTANCE"):
                cell = unescape(text[len("(INSTANCE"):-1].strip())
                cell_types[cell] = cell_type
            elif text.startswith("(IOPATH"):
                match = re.fullmatch(r"\(IOPATH (\S+) (\S+) \(([^)]*)\) \(([^)]*)\)\)", text)
                if not match:
                    fail(f"{path}:{number}: unparsed IOPATH")
                source, sink = match.group(1), match.group(2)
                delay = worst_of(match.group(3, 4))
                if source in CLOCK_PORTS:
                    pending_launch.append(((cell, source), (cell, sink), delay))
                else:
                    edges[(cell, source)].append(((cell, sink), delay, "logic"))
            elif text.startswith("(INTERCONNECT"):
                match = re.fullmatch(r"\(INTERCONNECT (\S+) (\S+) \(([^)]*)\) \(([^)]*)\)\)", text)
                if not match:
                    fail(f"{path}:{number}: unparsed INTERCONNECT")
                source = split_pin(match.group(1))
                sink = split_pin(match.group(2))
                edges[source].append((sink, worst_of(match.group(3, 4)), "routing"))
            elif text.startswith("(SETUPHOLD"):
                match = re.fullmatch(r"\(SETUPHOLD \((?:posedge|negedge) (\S+)\) \((?:posedge|negedge) (\S+)\) "
                                     r"\(([^)]*)\) \(([^)]*)\)\)", text)
                if not match:
                    fail(f"{path}:{number}: unparsed SETUPHOLD")
                node = (cell, match.group(1))
                setups[node] = max(setups.get(node, 0.0), worst_of([match.group(3)]))
                clock_refs[cell].add(match.group(2))
            elif text.startswith("(DIVIDER") and text != "(DIVIDER /)":
                fail(f"{path}:{number}: divider other than '/'")
            elif text != ")" and text.split(" ")[0].rstrip(")") not in STRUCTURE:
                fail(f"{path}:{number}: SDF statement this script does not read: {text[:60]}")
    if timescale != "(TIMESCALE 1ps)":
        fail(f"{path}: expected (TIMESCALE 1ps), found {timescale}")

    # A cell's clock-to-output arcs start paths, whether the clock is named above or checked against
    for (cell, source), sink, delay in pending_launch:
        launches[sink] = max(launches.get(sink, 0.0), delay)
    for cell, refs in clock_refs.items():
        for ref in refs - CLOCK_PORTS:
            fail(f"cell {cell} is checked against port {ref}, which this script does not take as a clock")
    return edges, launches, setups, cell_types


# LONGEST PATHS
def order_nodes(edges, launches, setups):
    nodes = set(edges) | set(launches) | set(setups)
    for targets in edges.values():
        nodes.update(target for target, _, _ in targets)
    indegree = dict.fromkeys(nodes, 0)
    for targets in edges.values():
        for target, _, _ in targets:
            indegree[target] += 1
    # Sorted, so a tie between two paths of equal delay goes the same way in every run
    ready = sorted(node for node in nodes if indegree[node] == 0)
    order = []
    while ready:
        node = ready.pop()
        order.append(node)
        for target, _, _ in edges.get(node, ()):
            indegree[target] -= 1
            if indegree[target] == 0:
                ready.append(target)
    if len(order) != len(nodes):
        fail(f"combinational loop in the SDF ({len(nodes) - len(order)} pins on or behind it)")
    return order


def longest_through(edges, launches, setups, order, start_cells, through_cells):
    # Arrival from a launch on one of start_cells (every launch when None)
    arrival, back = {}, {}
    for node in order:
        if node in launches and (start_cells is None or node[0] in start_cells):
            if launches[node] > arrival.get(node, float("-inf")):
                arrival[node] = launches[node]
                back[node] = None
        if node not in arrival:
            continue
        for target, delay, kind in edges.get(node, ()):
            if arrival[node] + delay > arrival.get(target, float("-inf")):
                arrival[target] = arrival[node] + delay
                back[target] = (node, delay, kind)

    # Remaining delay to the nearest capture, setup included
    remain, ahead = {}, {}
    for node in reversed(order):
        if node in setups:
            remain[node] = setups[node]
            ahead[node] = None
        for target, delay, kind in edges.get(node, ()):
            if target in remain and delay + remain[target] > remain.get(node, float("-inf")):
                remain[node] = delay + remain[target]
                ahead[node] = (target, delay, kind)

    best = None
    for node, value in arrival.items():
        if node in remain and (through_cells is None or node[0] in through_cells):
            if best is None or value + remain[node] > best[0]:
                best = (value + remain[node], node)
    if best is None:
        return None

    # Rebuild the path around the best pin
    total, node = best
    steps = []
    cursor = node
    while back[cursor] is not None:
        previous, delay, kind = back[cursor]
        steps.insert(0, (previous, cursor, delay, kind))
        cursor = previous
    source = cursor
    cursor = node
    while ahead[cursor] is not None:
        target, delay, kind = ahead[cursor]
        steps.append((cursor, target, delay, kind))
        cursor = target
    sink = cursor
    logic = launches[source] + setups[sink] + sum(delay for _, _, delay, kind in steps if kind == "logic")
    routing = sum(delay for _, _, delay, kind in steps if kind == "routing")
    levels = sum(1 for _, _, _, kind in steps if kind == "logic")
    return {"delay": total, "source": source, "sink": sink, "logic": logic, "routing": routing,
            "levels": levels, "steps": steps}


def describe(label, path):
    return (f"{label}: {path['delay']:.2f} ns ({path['logic']:.2f} ns logic, {path['routing']:.2f} ns routing, "
            f"{path['levels']} cell arcs) from {path['source'][0]}.{path['source'][1]} "
            f"to {path['sink'][0]}.{path['sink'][1]}")


def paths_command(args):
    edges, launches, setups, cell_types = read_sdf(args.sdf)
    order = order_nodes(edges, launches, setups)

    # The unfiltered longest path must be nextpnr's own critical path
    worst = longest_through(edges, launches, setups, order, None, None)
    if worst is None:
        fail(f"{args.sdf}: no timed path")
    if args.report:
        reported = critical_path(args.report)
        if abs(reported["delay"] - worst["delay"]) > args.tolerance:
            fail(f"SDF worst path {worst['delay']:.3f} ns differs from the report's {reported['delay']:.3f} ns")
    print(describe("SDF worst path", worst))

    status = 0
    for label, start_pattern, through_pattern, count in args.path:
        start_cells = None
        if start_pattern:
            start_cells = {cell for cell in cell_types if re.search(start_pattern, cell)}
            if not start_cells:
                fail(f"{label}: no cell matches /{start_pattern}/")
        through_cells = {cell for cell in cell_types if re.search(through_pattern, cell)}
        if count and len(through_cells) != int(count):
            fail(f"{label}: {len(through_cells)} cells match /{through_pattern}/, expected {count}")
        if not through_cells:
            fail(f"{label}: no cell matches /{through_pattern}/")
        path = longest_through(edges, launches, setups, order, start_cells, through_cells)
        if path is None:
            print(f"FAIL {label}: no timed path through /{through_pattern}/")
            status = 1
            continue
        print(describe(label, path) + f", {len(through_cells)} cells matched")
    return status


# REPORT SUMMARY
def critical_path(report_path):
    with open(report_path) as handle:
        report = json.load(handle)
    paths = [path for path in report.get("critical_paths", [])
             if path.get("from") == "posedge clk" and path.get("to") == "posedge clk"]
    if len(paths) != 1:
        fail(f"{report_path}: {len(paths)} critical paths from posedge clk to posedge clk, expected 1")
    steps = paths[0]["path"]
    if not steps or steps[0]["type"] != "clk-to-q" or steps[-1]["type"] != "setup":
        fail(f"{report_path}: critical path does not run from clk-to-q to setup")
    delay = sum(step["delay"] for step in steps)
    routing = sum(step["delay"] for step in steps if step["type"] == "routing")
    return {"delay": delay, "routing": routing, "logic": delay - routing,
            "source": f"{steps[0]['from']['cell']}.{steps[0]['from']['port']}",
            "sink": f"{steps[-1]['to']['cell']}.{steps[-1]['to']['port']}",
            "fmax": report.get("fmax", {}).get("clk", {}).get("achieved"),
            "comb": report.get("utilization", {}).get("TRELLIS_COMB", {}).get("used")}


def summary_command(args):
    # Only the figure after routing counts, the one after placement is an estimate
    fmax_lines, routed = [], False
    with open(args.log) as log:
        for line in log:
            if line.startswith("Info: Routing complete"):
                routed = True
            match = re.search(r"Max frequency for clock 'clk': ([0-9.]+) MHz \((PASS|FAIL) at ([0-9.]+) MHz\)", line)
            if match and routed:
                fmax_lines.append(match)
    if not fmax_lines:
        fail(f"{args.log}: no Fmax line for clock clk after routing")
    fmax = fmax_lines[-1]

    path = critical_path(args.report)
    if path["fmax"] is None or abs(path["fmax"] - float(fmax.group(1))) > 0.01:
        fail(f"{args.report}: Fmax {path['fmax']} differs from the log's {fmax.group(1)} MHz")
    if abs(1000.0 / path["delay"] - float(fmax.group(1))) > 0.05:
        fail(f"{args.report}: critical path of {path['delay']:.3f} ns does not give {fmax.group(1)} MHz")
    if path["comb"] is None:
        fail(f"{args.report}: no TRELLIS_COMB utilization")

    # Yosys omits a cell type that does not occur, so a missing row is a zero once the cell count is seen
    counts, cells_seen = {}, False
    with open(args.stat) as stat:
        for line in stat:
            match = re.fullmatch(r"\s*(\d+)\s+(\S+)\s*", line)
            if match and match.group(2) == "cells":
                cells_seen = True
            elif match and cells_seen:
                counts[match.group(2)] = int(match.group(1))
    if not cells_seen:
        fail(f"{args.stat}: no cell count")

    verdict = "meets" if fmax.group(2) == "PASS" else "misses"
    print(f"Fmax clk: {fmax.group(1)} MHz ({verdict} {fmax.group(3)} MHz)")
    print(f"Worst path: {path['delay']:.2f} ns ({path['logic']:.2f} ns logic, {path['routing']:.2f} ns routing) "
          f"from {path['source']} to {path['sink']}")
    block_ram = counts.get("DP16KD", 0) + counts.get("PDPW16KD", 0)
    print(f"Utilization: LUT4 {counts.get('LUT4', 0)}, CCU2C {counts.get('CCU2C', 0)}, "
          f"TRELLIS_DPR16X4 {counts.get('TRELLIS_DPR16X4', 0)}, TRELLIS_FF {counts.get('TRELLIS_FF', 0)}, "
          f"DP16KD {counts.get('DP16KD', 0)} (with PDPW16KD {block_ram}), "
          f"TRELLIS_COMB after packing {path['comb']}")
    return 0

# PORT RING
def ring_command(args):
    # Every port of the unit but clk gets a flop of its own, so paths from and to the ports are timed
    with open(args.netlist) as handle:
        modules = json.load(handle)["modules"]
    if args.top not in modules:
        fail(f"{args.netlist}: no module {args.top}")
    ports = modules[args.top]["ports"]
    if ports.get("clk", {}).get("direction") != "input" or len(ports["clk"]["bits"]) != 1:
        fail(f"{args.top}: no one-bit input clk")

    connections, input_width, output_width = [], 0, 0
    for name, port in ports.items():
        width = len(port["bits"])
        if name == "clk":
            connections.append(".clk (clk)")
        elif port["direction"] == "input":
            connections.append(f".{name} (ring_q[{input_width + width - 1}:{input_width}])")
            input_width += width
        elif port["direction"] == "output":
            connections.append(f".{name} (unit_out[{output_width + width - 1}:{output_width}])")
            output_width += width
        else:
            fail(f"{args.top}: port {name} is {port['direction']}")
    if input_width == 0 or output_width == 0:
        fail(f"{args.top}: no input or no output besides clk")

    overrides = ", ".join(f".{name} ({value})" for name, value in
                          (parameter.split("=", 1) for parameter in args.parameter))
    instance = f"{args.top} #({overrides}) unit" if overrides else f"{args.top} unit"
    with open(args.out, "w") as out:
        out.write("// Unit with a flop on each port, generated by flow/ooc_paths.py ring.\n")
        out.write("module ooc_ring (\n  input  logic clk,\n"
                  f"  input  logic [{input_width - 1}:0] ring_in,\n"
                  f"  output logic [{output_width - 1}:0] ring_out\n);\n\n")
        out.write(f"  logic [{input_width - 1}:0] ring_q;\n  logic [{output_width - 1}:0] unit_out;\n\n")
        out.write("  always_ff @(posedge clk) begin\n    ring_q   <= ring_in;\n    ring_out <= unit_out;\n  end\n\n")
        out.write(f"  {instance} (\n    " + ",\n    ".join(connections) + "\n  );\n\nendmodule\n")
    print(f"ring of {input_width} input and {output_width} output flops around {args.top}")
    return 0


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)

    summary = commands.add_parser("summary")
    summary.add_argument("--log", required=True)
    summary.add_argument("--report", required=True)
    summary.add_argument("--stat", required=True)

    paths = commands.add_parser("paths")
    paths.add_argument("--sdf", required=True)
    paths.add_argument("--report")
    paths.add_argument("--tolerance", type=float, default=0.02)
    paths.add_argument("--path", nargs=4, action="append", default=[],
                       metavar=("LABEL", "FROM", "THROUGH", "COUNT"),
                       help="FROM and THROUGH are cell name patterns (FROM empty for any start), COUNT the cells "
                            "THROUGH must match (empty for any)")

    ring = commands.add_parser("ring")
    ring.add_argument("--netlist", required=True)
    ring.add_argument("--top", required=True)
    ring.add_argument("--parameter", action="append", default=[], help="NAME=VALUE")
    ring.add_argument("--out", required=True)

    args = parser.parse_args()
    handlers = {"summary": summary_command, "paths": paths_command, "ring": ring_command}
    try:
        status = handlers[args.command](args)
    except (OSError, ValueError, KeyError) as error:
        fail(f"{args.command}: {error}")
    sys.exit(status)


if __name__ == "__main__":
    main()
