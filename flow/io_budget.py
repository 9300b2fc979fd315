#!/usr/bin/env python3
import argparse
import json
import re
import sys

import clock_plan
from cdc_check import ASYNC, Report, table_rows

IO_LOGIC = ("IOLOGIC", "SIOLOGIC")

# Step of the I/O cell's input delay line, an assumed figure of the FT232H
# and RGMII budgets
DELAY_TAP_NS = 0.025


def pin_of(pad):
    bidirectional = pad["ports"].get("B", {})
    return bidirectional.get("net")


def pads_by_pin(pads, pattern):
    found = {}
    for cell, pad in pads["pads"].items():
        pin = pin_of(pad)
        if pin and re.fullmatch(pattern, pin):
            found[pin] = (cell, pad)
    return found


def route_into(pad, ports):
    # Routed delay of the net that enters the pad on one of the given ports
    for port in ports:
        entry = pad["ports"].get(port)
        if entry and "driver" in entry:
            for user in entry["users"]:
                if user["type"] == "TRELLIS_IO" and user["port"] == port:
                    return user["delay"], entry["driver"]
    return None, None


def route_out_of(pad):
    entry = pad["ports"].get("O")
    if not entry or not entry.get("users"):
        return []
    return entry["users"]


def arrivals(timing, launch_test, capture_test, cell_test=lambda cell, port: True):
    found = []
    for net in timing["detailed_net_timings"]:
        launch = clock_plan.planned_clock(net["event"].split()[-1])[0] or net["event"]
        if not launch_test(launch):
            continue
        for sink in net["endpoints"]:
            capture = clock_plan.planned_clock(sink["event"].split()[-1])[0] or sink["event"]
            if capture_test(capture) and cell_test(sink["cell"], sink["port"]):
                found.append((sink["cell"], sink["port"], sink["delay"]))
    return found


def pad_arrivals(timing, clock):
    # Arrival from a pad at each input of the clock. The report names the
    # launch clock once per net, so an input that a net also feeds from a
    # register is left out: its two arrivals cannot be told apart.
    found = []
    for net in timing["detailed_net_timings"]:
        if net["event"] != ASYNC:
            continue
        by_input = {}
        for sink in net["endpoints"]:
            capture = clock_plan.planned_clock(sink["event"].split()[-1])[0]
            if capture == clock:
                by_input.setdefault((sink["cell"], sink["port"]), []).append(sink["delay"])
        for (cell, port), delays in by_input.items():
            if len(delays) == 1:
                found.append((cell, port, delays[0][1], delays[0][0]))
    return found


def critical_delay(timing, launch, capture):
    # Worst path between two clock events from the critical path list, setup left out
    for path in timing.get("critical_paths", []):
        start = ASYNC if path["from"] == ASYNC else clock_plan.planned_clock(path["from"].split()[-1])[0]
        end = ASYNC if path["to"] == ASYNC else clock_plan.planned_clock(path["to"].split()[-1])[0]
        if (start, end) == (launch, capture) and path["path"]:
            delay = sum(step["delay"] for step in path["path"] if step["type"] != "setup")
            last = path["path"][-1]["to"]
            return delay, f"{last['cell']}.{last['port']}"
    return None


def lpf_pins(path):
    # Every port that the constraints place on a site
    pins = set()
    for line in open(path):
        match = re.match(r'\s*LOCATE\s+COMP\s+"([^"]+)"\s+SITE', line)
        if match:
            pins.add(match.group(1))
    return pins


def input_cell(pin, pad):
    # The I/O logic that reads the pad, with the routed delay into it
    cells = [user for user in route_out_of(pad) if user["type"] in IO_LOGIC]
    if len(cells) != 1:
        raise LookupError(f"{pin} is read by {len(cells)} I/O logic cells, not one")
    return cells[0]


def input_route(pin, cell):
    # Pad to the I/O logic, and through the delay line's loop into the register
    if cell.get("delay_loop") is None:
        raise LookupError(f"{pin}: pads.json has no delay line loop figure for {cell['cell']}")
    return cell["delay"] + cell["delay_loop"]


def clock_pin(pads, pin, cell):
    clocks = pads["clock_pins"].get(cell, {})
    if len(clocks) != 1:
        raise LookupError(f"{pin}: {cell} has {len(clocks)} clock pins, not one")
    clock = next(iter(clocks.values()))
    if clock.get("pip_delay") is None or "driver" not in clock:
        raise LookupError(f"{pin}: clock pin of {cell} has no pip sum or driver in pads.json")
    return clock


def clock_source(pads, pin, clock):
    # The pad that feeds the clock buffer driving this clock pin, and the
    # routed delay from that pad to the buffer
    buffer = clock["driver"]
    if buffer["type"] != "DCCA":
        raise LookupError(f"{pin}: clock {clock['net']} is driven by {buffer['type']}, not a DCCA")
    for _, pad in pads["pads"].items():
        for user in route_out_of(pad):
            if user["cell"] == buffer["cell"]:
                return pin_of(pad), user["delay"]
    raise LookupError(f"{pin}: clock buffer {buffer['cell']} is not fed from a pad")


def receive_skew(pins, pads, reference):
    # Clock after data at each input DDR cell, delay line included, with the
    # global network at its route delay and at its pip sum
    early, late = {}, {}
    for pin, (_, pad) in pins.items():
        cell = input_cell(pin, pad)
        clock = clock_pin(pads, pin, cell["cell"])
        source, pclk = clock_source(pads, pin, clock)
        expected = reference[pin]
        if source != expected:
            raise LookupError(f"{pin} is clocked from {source}, not {expected}")
        if "input_delay_taps" not in pad:
            raise LookupError("pads.json has no input delay settings")
        data = input_route(pin, cell) + pad["input_delay_taps"] * DELAY_TAP_NS
        early[pin] = round(pclk + clock["delay"] - data, 3)
        late[pin] = round(pclk + clock["pip_delay"] - data, 3)
    return early, late


def output_arrivals(pin, pad, pads):
    # Clock pin of the register that drives the pad, plus the pad routing,
    # by route delay and by pip sum
    delay, driver = route_into(pad, ("IOLDO", "I"))
    if driver is None:
        raise LookupError(f"{pin} has no driver")
    clocks = pads["clock_pins"].get(driver["cell"], {})
    if len(clocks) != 1:
        raise LookupError(f"{pin}: driver {driver['cell']} has {len(clocks)} clock pins, not one")
    clock = next(iter(clocks.values()))
    if clock.get("pip_delay") is None:
        raise LookupError(f"{pin}: clock pin of {driver['cell']} ({driver['type']}) has no pip sum")
    return clock["delay"] + delay, clock["pip_delay"] + delay


# MEASURES
# Each returns the worst value, where it is, where the figure comes from and
# the figures by pin, or raises LookupError when a figure is missing.
def measure(name, pins, pads, timing, clock, reference, references=None):
    if not pins:
        raise LookupError("no pad matches the pin pattern")
    cells = {cell: pin for pin, (cell, _) in pins.items()}

    if name in ("pad_route_out", "pad_route_enable"):
        ports = ("IOLDO", "I") if name == "pad_route_out" else ("IOLTO", "T")
        figures = {}
        for pin, (_, pad) in pins.items():
            delay, _ = route_into(pad, ports)
            if delay is not None:
                figures[pin] = delay
        if not figures:
            raise LookupError(f"no routed net into {' or '.join(ports)} of these pads")
        pin = max(figures, key=figures.get)
        return figures[pin], pin, "routed net into the pad (pads.json)", figures

    if name == "pad_route_in":
        figures = {}
        for pin, (_, pad) in pins.items():
            users = route_out_of(pad)
            if users:
                figures[pin] = max(user["delay"] for user in users)
        if not figures:
            raise LookupError("no routed net out of these pads")
        pin = max(figures, key=figures.get)
        return figures[pin], pin, "routed net out of the pad (pads.json)", figures

    if name in ("input_delay_min", "input_delay_max"):
        pick = min if name.endswith("min") else max
        figures = {}
        for pin, (_, pad) in pins.items():
            users = route_out_of(pad)
            if not users:
                continue
            if "input_delay_taps" not in pad:
                raise LookupError("pads.json has no input delay settings")
            figures[pin] = pick(user["delay"] for user in users) + pad["input_delay_taps"] * DELAY_TAP_NS
        if not figures:
            raise LookupError("no routed net out of these pads")
        pin = pick(figures, key=figures.get)
        return figures[pin], pin, "pad routing plus the I/O cell's input delay (pads.json)", figures

    if name in ("clock_insertion", "clock_output", "skew_out"):
        figures = {}
        for pin, (_, pad) in pins.items():
            delay, driver = route_into(pad, ("IOLDO", "I"))
            if driver is None:
                continue
            clock_pins = pads["clock_pins"].get(driver["cell"], {})
            if not clock_pins:
                raise LookupError(f"{pin}: driver {driver['cell']} has no clock pin")
            insertion = max(p["delay"] for p in clock_pins.values())
            figures[pin] = insertion if name == "clock_insertion" else insertion + delay
        if not figures:
            raise LookupError("no clocked driver at these pads")
        if name == "clock_insertion":
            pin = max(figures, key=figures.get)
            return figures[pin], pin, "clock net to the pad register's clock pin (pads.json)", figures
        if name == "clock_output":
            pin = max(figures, key=figures.get)
            return figures[pin], pin, "clock pin delay plus pad routing (pads.json)", figures
        if reference not in figures:
            raise LookupError(f"reference pin {reference} has no figure")
        skews = {pin: abs(value - figures[reference]) for pin, value in figures.items()}
        pin = max(skews, key=skews.get)
        return skews[pin], pin, f"clock insertion plus pad routing, against {reference} (pads.json)", skews

    if name in ("register_to_pad", "enable_to_pad"):
        port = "I" if name == "register_to_pad" else "T"
        found = arrivals(timing, lambda launch: launch == clock, lambda capture: capture == ASYNC,
                         lambda cell, sink_port: cell in cells and sink_port == port)
        if not found:
            raise LookupError(f"no timed path from {clock} into port {port} of these pads")
        figures = {}
        for cell, _, delay in found:
            figures[cells[cell]] = max(figures.get(cells[cell], 0.0), delay[1])
        pin = max(figures, key=figures.get)
        return figures[pin], pin, "arrival at the pad, detailed timing report", figures

    if name in ("pad_to_register_max", "pad_to_register_min"):
        found = pad_arrivals(timing, clock)
        if name.endswith("max"):
            worst = critical_delay(timing, ASYNC, clock)
            if worst is not None and (not found or worst[0] >= max(f[2] for f in found)):
                return worst[0], worst[1], "worst path from a pad, critical paths of the timing report", None
            if not found:
                raise LookupError(f"no timed path from a pad into {clock}")
            cell, port, longest, _ = max(found, key=lambda f: f[2])
            return longest, f"{cell}.{port}", "arrival from a pad, detailed timing report", None
        if not found:
            raise LookupError(f"no timed path from a pad into {clock}")
        cell, port, _, shortest = min(found, key=lambda f: f[3])
        return shortest, f"{cell}.{port}", "arrival from a pad, detailed timing report", None

    if name == "clock_pad_route":
        figures = {}
        for pin, (_, pad) in pins.items():
            buffers = [user for user in route_out_of(pad) if user["type"] == "DCCA"]
            if len(buffers) != 1:
                raise LookupError(f"{pin} feeds {len(buffers)} clock buffers, not one")
            figures[pin] = buffers[0]["delay"]
        pin = max(figures, key=figures.get)
        return figures[pin], pin, "routed net from the clock pad to its DCCA (pads.json)", figures

    if name == "input_route":
        figures = {pin: round(input_route(pin, input_cell(pin, pad)), 3) for pin, (_, pad) in pins.items()}
        pin = max(figures, key=figures.get)
        return figures[pin], pin, "pad to the input cell plus the delay line's loop into it (pads.json)", figures

    if name == "clock_network_pips":
        figures = {}
        for pin, (_, pad) in pins.items():
            cell = input_cell(pin, pad)
            figures[pin] = clock_pin(pads, pin, cell["cell"])["pip_delay"]
        pin = max(figures, key=figures.get)
        return figures[pin], pin, "pip sum of the clock net at the input cell's clock pin (pads.json)", figures

    if name in ("receive_skew_min", "receive_skew_max"):
        early, late = receive_skew(pins, pads, references)
        if name.endswith("min"):
            pin = min(early, key=early.get)
            return early[pin], pin, "clock pad to DCCA plus clock pin route delay, less data routing and " \
                "delay line (pads.json)", early
        pin = max(late, key=late.get)
        return late[pin], pin, "clock pad to DCCA plus clock pin pip sum, less data routing and delay line " \
            "(pads.json)", late

    if name == "output_skew":
        arrivals_by_pin = {pin: output_arrivals(pin, pad, pads) for pin, (_, pad) in pins.items()}
        figures = {}
        for pin, (route, pip) in arrivals_by_pin.items():
            expected = references[pin]
            if expected not in arrivals_by_pin:
                raise LookupError(f"reference pin {expected} of {pin} has no figure")
            base_route, base_pip = arrivals_by_pin[expected]
            figures[pin] = round(max(abs(route - base_route), abs(pip - base_pip)), 3)
        pin = max(figures, key=figures.get)
        return figures[pin], pin, "clock pin route delay and pip sum plus pad routing, against the reference " \
            "pin (pads.json)", figures

    raise LookupError(f"unknown measure '{name}'")


def spread(pattern, figures):
    # Range of a row's figures by the pattern's first group, the port
    groups = {}
    for pin, value in figures.items():
        match = re.fullmatch(pattern, pin)
        key = f"port {match.group(1)}" if match.re.groups else "all pins"
        groups.setdefault(key, []).append(value)
    return ", ".join(f"{key} {min(values):.2f} to {max(values):.2f} ns" for key, values in sorted(groups.items()))


def io_register_check(pins):
    # Every pin registered in its own I/O cell
    outside = []
    for pin, (_, pad) in sorted(pins.items()):
        for port in ("I", "IOLDO"):
            entry = pad["ports"].get(port)
            if entry and "driver" in entry and entry["driver"]["type"] not in IO_LOGIC:
                outside.append(f"{pin} driven by {entry['driver']['type']}")
        users = route_out_of(pad)
        if users and any(user["type"] not in IO_LOGIC for user in users):
            outside.append(f"{pin} read by {users[0]['type']}")
    return outside


def check_budget(doc, title, pads, timing, report, expected=None):
    # With the constraint file's pins as expected, every pin of a row's
    # pattern must have a pad and a figure.
    rows = table_rows(doc, title)
    if not rows:
        raise ValueError(f"csv-table '{title}' in {doc} has no rows")
    for row in rows:
        quantity, pattern, name = row["Quantity"], row["Pins"], row["Measure"]
        limit = row["Limit (ns)"]
        clock = row.get("Clock", "")
        pins = pads_by_pin(pads, pattern)
        wanted = set()
        if expected is not None:
            wanted = {pin for pin in expected if re.fullmatch(pattern, pin)}
            if not wanted:
                report.fail(f"{quantity}: no pin of the constraints matches {pattern}")
                continue
            absent = sorted(wanted - set(pins))
            if absent:
                report.fail(f"{quantity}: no pad for {len(absent)} of {len(wanted)} pins, e.g. {absent[0]}")
                continue
        if name == "io_register":
            if not pins:
                report.fail(f"{quantity}: no pad matches {pattern}")
                continue
            outside = io_register_check(pins)
            if outside:
                count = len({entry.split()[0] for entry in outside})
                report.fail(f"{quantity}: {count} of {len(pins)} pins not registered in the I/O cell, "
                            f"e.g. {outside[0]}")
            else:
                report.add(f"{quantity}: all {len(pins)} pins  PASS")
            continue
        try:
            references = {pin: re.fullmatch(pattern, pin).expand(row.get("Reference", "")) for pin in pins}
            value, where, source, figures = measure(name, pins, pads, timing, clock, row.get("Reference", ""),
                                                    references)
        except (LookupError, re.error) as error:
            report.fail(f"{quantity}: figure not found ({error})")
            continue
        except (TypeError, KeyError) as error:
            report.fail(f"{quantity}: figure not readable ({type(error).__name__}: {error})")
            continue
        if wanted:
            unmeasured = sorted(wanted - set(figures or {}))
            if unmeasured:
                report.fail(f"{quantity}: no figure for {len(unmeasured)} of {len(wanted)} pins, "
                            f"e.g. {unmeasured[0]}")
                continue
        bound = re.fullmatch(r"\s*(<=|>=)\s*([\d.]+)\s*", limit)
        if limit.strip() == "-":
            report.add(f"{quantity}: {value:.2f} ns at {where} ({source}), not bounded")
            if wanted:
                report.add("    " + spread(pattern, figures))
            continue
        if not bound:
            report.fail(f"{quantity}: limit '{limit}' is not of the form '<= x' or '>= x'")
            continue
        ok = value <= float(bound.group(2)) if bound.group(1) == "<=" else value >= float(bound.group(2))
        report.add(f"{quantity}: {value:.2f} ns at {where}, limit {bound.group(1)} {bound.group(2)} ns  "
                   f"{'PASS' if ok else 'FAIL'}")
        report.add(f"    from {source}")
        if wanted:
            report.add("    " + spread(pattern, figures))
        if not ok:
            report.fail(f"{quantity}: {value:.2f} ns at {where} against {limit.strip()} ns")


def main():
    parser = argparse.ArgumentParser(description="Check routed I/O figures against the interface budgets.")
    parser.add_argument("--pads", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--budget", nargs=2, action="append", metavar=("DOC", "TABLE"), required=True)
    args = parser.parse_args()

    report = Report()
    try:
        pads = json.load(open(args.pads))
        timing = json.load(open(args.report))
        if "detailed_net_timings" not in timing:
            raise ValueError(f"{args.report} has no detailed net timings")
        for doc, title in args.budget:
            check_budget(doc, title, pads, timing, report)
    except (OSError, ValueError, KeyError) as error:
        report.fail(f"budget check could not run: {error}")
    print("\n".join(report.lines))
    print(f"{'FAIL' if report.failures else 'PASS'} io budgets ({len(report.failures)} failures)")
    sys.exit(1 if report.failures else 0)


if __name__ == "__main__":
    main()
