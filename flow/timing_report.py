#!/usr/bin/env python3
import argparse
import json
import os
import re
import sys

import cdc_check
import io_budget
from clock_plan import CLOCKS, plain, planned_clock

SDRAM_PRESET = re.compile(r"^sdram_(cs_n|ras_n|cas_n|we_n|dqm\[\d+\])$")
SDRAM_SHIFT_NS = 5.75
VCO_NS = 2.0


def final_block(log_text):
    # Figures after routing follow the router's last message.
    marker = log_text.rfind("Routing complete")
    return log_text[marker:] if marker >= 0 else ""


class Report:
    def __init__(self):
        self.lines = []
        self.failures = []

    def section(self, title):
        self.lines += ["", title.upper(), ""]

    def verdict(self, name, start):
        # Closing line of a section, from the failures it added
        failed = len(self.failures) - start
        self.lines.append(f"FAIL {name} ({failed} failures)" if failed else f"PASS {name}")

    def add(self, text):
        self.lines.append(text)

    def fail(self, text):
        self.failures.append(text)
        self.lines.append("FAIL " + text)


def placement_section(report, log_text):
    # Estimates after placement, shown only when the design did not route.
    report.section("Placement estimates (not a timing result)")
    marker = log_text.rfind("Routing globals")
    placed = log_text[:marker] if marker >= 0 else log_text
    estimates = re.findall(r"Max frequency for clock\s+'([^']+)': ([\d.]+) MHz \((?:PASS|FAIL) at ([\d.]+) MHz\)",
                           placed)
    latest = {}
    for name, fmax, target in estimates:
        latest[plain(name)] = (float(fmax), float(target))
    for name, (fmax, target) in sorted(latest.items()):
        report.add(f"{name:<18}{fmax:>10.2f}{target:>8.1f}")
    overuse = re.findall(r"iter=(\d+) wires=(\d+) overused=(\d+)", log_text)
    if overuse:
        iteration, wires, overused = overuse[-1]
        report.add(f"router2 iteration {iteration}: {overused} of {wires} wires overused")
    arcs = re.findall(r"Info:\s+(\d+) \|\s+\d+\s+\d+ \|\s+-?\d+\s+-?\d+ \|\s+(\d+)\|\s+[\d.]+\s+([\d.]+)\|", log_text)
    if arcs:
        iterations, remaining, seconds = arcs[-1]
        report.add(f"router1 after {iterations} iterations and {float(seconds):.0f} s: {remaining} arcs left")


def clock_section(report, block):
    report.section("Clocks")
    found = {}
    for name, fmax, verdict, target in re.findall(
            r"Max frequency for clock\s+'([^']+)': ([\d.]+) MHz \((PASS|FAIL) at ([\d.]+) MHz\)", block):
        found[plain(name)] = (float(fmax), float(target))
    idle = {plain(n) for n in re.findall(r"Clock '([^']+)' has no interior paths", block)}
    if not found:
        report.fail("no Fmax lines after routing")
        return

    report.add(f"{'clock':<18}{'Fmax MHz':>10}{'target':>8}  result")
    seen = set()
    for clock, mhz, aliases in CLOCKS:
        names = [a for a in aliases if a in found]
        if names:
            fmax, target = found[names[0]]
            seen.add(names[0])
            ok = fmax >= mhz and abs(target - mhz) < 0.01
            report.add(f"{clock:<18}{fmax:>10.2f}{target:>8.1f}  {'PASS' if ok else 'FAIL'}")
            if not ok:
                report.fail(f"{clock}: {fmax:.2f} MHz against {mhz} MHz planned (constraint {target} MHz)")
        elif any(a in idle for a in aliases):
            seen.update(a for a in aliases if a in idle)
            report.add(f"{clock:<18}{'-':>10}{mhz:>8.1f}  no paths inside the domain")
        else:
            report.fail(f"{clock}: not reported by nextpnr")
    for name in sorted(set(found) | idle):
        if name not in seen and planned_clock(name)[0] is None:
            report.fail(f"clock '{name}' is not in the clock plan")


# Arrival that nextpnr leaves in place of a minimum when it times setup only
UNTIMED_NS = 1.0e5


def hold_section(report, block, timing):
    # nextpnr 0.11 prints nothing about hold when no path violates it, so a
    # clean log alone proves nothing. The minimum arrivals in the detailed
    # report are filled in only by the min-delay analysis.
    report.section("Hold")
    start = len(report.failures)
    if not block:
        report.fail("no routed design, so hold is not checked")
        report.verdict("hold", start)
        return

    violations = re.findall(r"(\d+) Hold/min time violations", block)
    if violations:
        worst = hold_figure(block)
        figure = f", worst {worst[0]:.2f} ns at {worst[1]}" if worst else ", worst figure not parsed"
        report.fail(f"{violations[-1]} hold violations after routing{figure}")

    if "detailed_net_timings" not in timing:
        report.fail("the timing report has no detailed net timings, so there is no sign that "
                    "nextpnr ran its min-delay analysis")
        report.verdict("hold", start)
        return
    timed, untimed, shortest = 0, 0, None
    for net in timing["detailed_net_timings"]:
        for sink in net["endpoints"]:
            if sink["event"] != net["event"] or cdc_check.ASYNC in (sink["event"], net["event"]):
                continue
            low, high = sink["delay"]
            if low >= UNTIMED_NS or low > high:
                untimed += 1
                continue
            timed += 1
            if shortest is None or low < shortest[0]:
                shortest = (low, f"{sink['cell']}.{sink['port']}")
    if timed == 0 or untimed:
        report.fail(f"min-delay analysis did not run: {untimed} same-clock inputs without a minimum "
                    f"arrival, {timed} with one")
    else:
        report.add(f"min-delay analysis ran on {timed} same-clock inputs, shortest arrival "
                   f"{shortest[0]:.2f} ns at {shortest[1]}")
        if not violations:
            report.add("nextpnr reported no hold violation after routing (it prints no hold slack "
                       "unless a path fails)")
    report.verdict("hold", start)


def hold_figure(block):
    # Slack of the first violation that nextpnr lists, which is its worst
    marker = block.find("Hold/min time violation for")
    if marker < 0:
        return None
    total, sink = None, None
    for line in block[marker:].splitlines()[1:]:
        step = re.match(r"Info:\s+([\w-]+)\s+(-?[\d.]+)\s+(-?[\d.]+)\s+\S+\s+(\S+)", line)
        if step:
            total, sink = float(step.group(3)), step.group(4)
        elif re.search(r"ns logic, .* ns routing", line):
            break
    return (total, sink) if total is not None else None


def path_summary(path):
    delay = sum(step["delay"] for step in path["path"])
    start = path["path"][0]["from"]["cell"] if path["path"] else "?"
    end = path["path"][-1]["to"]["cell"] if path["path"] else "?"
    return delay, start, end


def worst_paths_section(report, timing):
    report.section("Worst paths")
    paths = [p for p in timing.get("critical_paths", []) if p["from"] == p["to"]]
    if not paths:
        report.fail("no critical path in the timing report")
        return
    for path in sorted(paths, key=lambda p: -path_summary(p)[0]):
        delay, start, end = path_summary(path)
        clock = plain(path["from"].split()[-1])
        report.add(f"{clock}: {delay:.2f} ns, {len(path['path'])} steps")
        report.add(f"    from {start}")
        report.add(f"    to   {end}")


def utilization_section(report, timing):
    report.section("Utilization")
    use = timing.get("utilization", {})
    if not use:
        report.fail("no utilization in the timing report")
        return
    for kind in ("TRELLIS_COMB", "TRELLIS_FF", "TRELLIS_RAMW", "DP16KD", "MULT18X18D", "EHXPLLL",
                 "TRELLIS_IO", "IOLOGIC", "SIOLOGIC", "DCCA"):
        if kind in use:
            used, available = use[kind]["used"], use[kind]["available"]
            report.add(f"{kind:<14}{used:>8} / {available:<8}{100 * used / available:>5.1f} %")


def crossing_section(report, block, timing, crossings_doc, netlist_path, pads):
    report.section("Clock crossings")
    first = len(report.failures)
    if not block:
        report.fail("no routed design, so no crossing is checked")
        report.verdict("crossings", first)
        return
    pairs = re.findall(r"Max delay (\S+ \S+|<async>)\s*-> (\S+ \S+|<async>)\s*: ([\d.]+) ns", block)
    if not os.path.exists(crossings_doc):
        report.fail(f"{crossings_doc} is missing, so no crossing can be checked against its bound")
    details = {}
    for path in timing.get("critical_paths", []):
        if path["from"] != path["to"]:
            details[(path["from"], path["to"])] = path_summary(path)
    for start, end, delay in pairs:
        start_clock = planned_clock(start.split()[-1])
        end_clock = planned_clock(end.split()[-1])
        delay = float(delay)
        names = f"{plain(start)} -> {plain(end)}"
        if "<async>" in (start, end):
            report.add(f"{names}: {delay:.2f} ns, asynchronous endpoint, not bounded")
            continue
        if start_clock[1] is None or end_clock[1] is None:
            report.fail(f"{names}: clock not in the clock plan")
            continue
        bound = 1000.0 / max(start_clock[1], end_clock[1])
        verdict = "PASS" if delay < bound else "FAIL"
        report.add(f"{names}: {delay:.2f} ns against {bound:.2f} ns  {verdict}")
        if (start, end) in details:
            _, source, sink = details[(start, end)]
            report.add(f"    from {source}")
            report.add(f"    to   {sink}")
        if verdict == "FAIL":
            report.fail(f"crossing {names} takes {delay:.2f} ns, bound {bound:.2f} ns")
    if not pairs:
        report.add("no path between different clocks was reported")

    # Every listed crossing against its own bound
    report.add("")
    try:
        entries = cdc_check.read_crossings(crossings_doc)
        netlist = cdc_check.Netlist(netlist_path, cdc_check.clock_plan.aliases(CLOCKS))
        owned, endpoints = cdc_check.netlist_checks(netlist, entries, report)
        if "detailed_net_timings" not in timing:
            raise ValueError("the timing report has no detailed net timings")
        if pads is None:
            raise ValueError("no pad and clock pin delays (pads.json)")
        cdc_check.routed_checks(netlist, entries, owned, endpoints, timing, pads["clock_pins"], report)
    except (OSError, ValueError, KeyError) as error:
        report.fail(f"crossing instances not checked: {error}")
    report.verdict("crossings", first)


def read_sites(lpf_path, iodb_path):
    database = json.load(open(iodb_path))
    package = database["packages"]["CABGA381"]
    sites = {}
    for line in open(lpf_path):
        match = re.match(r'\s*LOCATE\s+COMP\s+"([^"]+)"\s+SITE\s+"([^"]+)"', line)
        if match and match.group(2) in package:
            place = package[match.group(2)]
            sites[match.group(1)] = (place["col"], place["row"], place["pio"])
    return sites


def io_logic_by_site(cells):
    # A packed netlist names the site in BEL, a placed one in NEXTPNR_BEL
    logic = {}
    for cell in cells.values():
        if cell["type"] in ("IOLOGIC", "SIOLOGIC"):
            bel = cell["attributes"].get("NEXTPNR_BEL") or cell["attributes"].get("BEL", "")
            match = re.match(r"X(\d+)/Y(\d+)/S?IOLOGIC([A-D])", bel)
            if match:
                logic[(int(match.group(1)), int(match.group(2)), match.group(3))] = cell
    return logic


def sdram_section(report, routed, sites):
    report.section("SDRAM pads")
    cells = routed["modules"]["top"]["cells"]
    netnames = routed["modules"]["top"]["netnames"]
    logic = io_logic_by_site(cells)

    shift_bits = set()
    for name, net in netnames.items():
        if plain(name) == "clk_sdram_shift":
            shift_bits.update(net["bits"])

    pins = sorted(p for p in sites if p.startswith("sdram_"))
    registered = 0
    for pin in pins:
        cell = logic.get(sites[pin])
        if cell is None:
            report.fail(f"{pin}: no I/O logic at its pad")
            continue
        mode = cell["parameters"].get("MODE", "")
        params = cell["parameters"]
        if pin == "sdram_clk":
            if "ODDRX1" not in mode or not set(cell["connections"].get("CLK", [])) & shift_bits:
                report.fail(f"sdram_clk: pad logic is {mode or 'empty'}, not an ODDRX1F on clk_sdram_shift")
            continue
        if "OREG" not in mode:
            report.fail(f"{pin}: output flop not in the I/O cell ({mode or 'no mode'})")
            continue
        registered += 1
        preset = SDRAM_PRESET.match(pin)
        if preset and params.get("OUTREG.REGSET") != "SET":
            report.fail(f"{pin}: output flop does not come up high")
        if pin.startswith("sdram_dq["):
            if "IREG" not in mode:
                report.fail(f"{pin}: input flop not in the I/O cell")
            if params.get("TSREG.REGSET") != "SET":
                report.fail(f"{pin}: output enable does not come up off")
    report.add(f"{registered} of {len(pins) - 1} SDRAM pins have their flops in the I/O cell")

    others = []
    for name, cell in cells.items():
        for port in ("CLK", "SCLK"):
            if set(cell["connections"].get(port, [])) & shift_bits and cell["type"] not in ("IOLOGIC", "SIOLOGIC"):
                others.append(name)
    if others:
        report.fail(f"clk_sdram_shift also clocks {len(others)} other cells, e.g. {others[0]}")

    plls = [c for c in cells.values() if c["type"] == "EHXPLLL"]
    if len(plls) != 1:
        report.fail(f"{len(plls)} PLLs in the design, one planned")
        return
    params = plls[0]["parameters"]
    number = lambda key: int(params.get(key, "0"), 2) if re.fullmatch(r"[01]+", str(params.get(key, "0"))) \
        else int(params.get(key, 0))
    shift = (number("CLKOS3_CPHASE") - number("CLKOS_CPHASE")) * VCO_NS + \
            (number("CLKOS3_FPHASE") - number("CLKOS_FPHASE")) * VCO_NS / 8
    report.add(f"CLKOS3 lags CLKOS by {shift:.2f} ns")
    if abs(shift - SDRAM_SHIFT_NS) > 0.01:
        report.fail(f"CLKOS3 lags CLKOS by {shift:.2f} ns, {SDRAM_SHIFT_NS} ns planned")


USB_INPUTS = re.compile(r"^usb_(data\[\d\]|rxf_n|txe_n)$")
USB_OUTPUTS = re.compile(r"^usb_(data\[\d\]|rd_n|wr_n|oe_n|siwu_n)$")
USB_STROBES = re.compile(r"^usb_(rd_n|wr_n|oe_n|siwu_n)$")
PHY_RESET = re.compile(r"^phy\d_reset_n$")


def pin_flop_section(report, routed, sites):
    # Every FT232H pin and PHY reset has its flops in its own I/O cell, the
    # inputs behind the delay line. The strobes and the data release come up
    # high, the PHY resets low.
    report.section("FT232H and PHY reset pads")
    start = len(report.failures)
    logic = io_logic_by_site(routed["modules"]["top"]["cells"])
    pins = sorted(p for p in sites if USB_INPUTS.match(p) or USB_OUTPUTS.match(p) or PHY_RESET.match(p))
    if not pins:
        report.fail("no FT232H or PHY reset pin in the constraints")
    registered = 0
    for pin in pins:
        cell = logic.get(sites[pin])
        if cell is None:
            report.fail(f"{pin}: no I/O logic at its pad")
            continue
        params = cell["parameters"]
        used = lambda port: bool(cell["connections"].get(port))
        problems = []
        if (USB_OUTPUTS.match(pin) or PHY_RESET.match(pin)) and not used("TXDATA0"):
            problems.append("output flop not in the I/O cell")
        if USB_INPUTS.match(pin):
            if not used("INFF"):
                problems.append("input flop not in the I/O cell")
            taps = str(params.get("DELAY.DEL_VALUE", "0"))
            if int(taps, 2 if set(taps) <= {"0", "1"} else 10) == 0:
                problems.append("input delay not set")
        if pin.startswith("usb_data[") and not used("TSDATA0"):
            problems.append("output enable flop not in the I/O cell")
        if pin.startswith("usb_data[") and params.get("TSREG.REGSET") != "SET":
            problems.append("output enable does not come up off")
        if USB_STROBES.match(pin) and params.get("OUTREG.REGSET") != "SET":
            problems.append("output flop does not come up high")
        if PHY_RESET.match(pin) and params.get("OUTREG.REGSET") != "RESET":
            problems.append("output flop does not come up low")
        if problems:
            report.fail(f"{pin}: {', '.join(problems)}")
        else:
            registered += 1
    report.add(f"{registered} of {len(pins)} FT232H and PHY reset pins have their flops in the I/O cell")
    report.verdict("pin flops", start)


def budget_section(report, title, doc, table, timing, pads, constraints=None):
    # With constraints given, every pin that they place must be measured.
    report.section(title)
    start = len(report.failures)
    try:
        if "detailed_net_timings" not in timing:
            raise ValueError("the timing report has no detailed net timings")
        if pads is None:
            raise ValueError("no pad and clock pin delays (pads.json)")
        expected = None
        if constraints is not None:
            if not constraints:
                raise ValueError("no constraint file to take the pins from")
            expected = io_budget.lpf_pins(constraints)
        io_budget.check_budget(doc, table, pads, timing, report, expected)
    except (OSError, ValueError, KeyError) as error:
        report.fail(f"{table} not checked: {error}")
    report.verdict(title.lower(), start)


def summary(committed, folders):
    passed = {}
    for folder in folders:
        path = os.path.join(folder, "timing.txt")
        seed = folder.rstrip("/").split("seed")[-1]
        result = "missing"
        if os.path.exists(path):
            text = open(path).read()
            result = "PASS" if "RESULT PASS" in text else "FAIL"
        passed[seed] = result == "PASS"
        print(f"seed {seed}: {result}")
    others = [seed for seed in passed if seed != str(committed)]
    ok = passed.get(str(committed), False) and any(passed[s] for s in others)
    print(f"RESULT {'PASS' if ok else 'FAIL'}: committed seed {committed} "
          f"{'meets' if passed.get(str(committed)) else 'misses'} timing, "
          f"{sum(passed[s] for s in others)} of {len(others)} other seeds meet it")
    return 0 if ok else 1


SECTIONS = ["clocks", "hold", "paths", "crossings", "sdram", "pins", "budgets", "rgmii", "utilization"]


def load(path, report, what):
    if path and os.path.exists(path):
        return json.load(open(path))
    report.fail(f"{what} {path or '(not given)'} is missing")
    return None


def main():
    parser = argparse.ArgumentParser(description="Summarize a nextpnr run and check it against the clock plan.")
    parser.add_argument("--log")
    parser.add_argument("--report")
    parser.add_argument("--routed")
    parser.add_argument("--lpf")
    parser.add_argument("--iodb")
    parser.add_argument("--crossings")
    parser.add_argument("--netlist", help="synthesized netlist that was placed and routed")
    parser.add_argument("--pads", help="pad and clock pin delays written by flow/dump_pads.py")
    parser.add_argument("--sdram-doc", default="doc/spec/sdram_timing.rst")
    parser.add_argument("--usb-doc", default="doc/spec/host_bridge.rst")
    parser.add_argument("--rgmii-doc", default="doc/spec/packet_path.rst")
    parser.add_argument("--only", nargs="+", choices=SECTIONS, help="run these sections alone")
    parser.add_argument("--summary", nargs="+", metavar=("SEED", "FOLDER"))
    args = parser.parse_args()

    if args.summary:
        sys.exit(summary(args.summary[0], args.summary[1:]))

    report = Report()
    sections = args.only or SECTIONS
    log_text = open(args.log).read() if os.path.exists(args.log or "") else ""
    block = final_block(log_text)
    if not block:
        report.fail("the log has no routed timing section")
    if "utilization" in sections and "Device utilisation" not in log_text:
        report.fail("the log has no utilization section")
    timing = load(args.report, report, "timing report") or {}
    pads = load(args.pads, report, "pad delays") if {"crossings", "budgets", "rgmii"} & set(sections) else None
    if not block and not args.only:
        placement_section(report, log_text)

    if "clocks" in sections:
        clock_section(report, block)
    if "hold" in sections:
        hold_section(report, block, timing)
    if "paths" in sections:
        worst_paths_section(report, timing)
    if {"sdram", "pins"} & set(sections):
        routed = load(args.routed, report, "routed netlist")
        if routed is not None:
            sites = read_sites(args.lpf, args.iodb)
            if "sdram" in sections:
                sdram_section(report, routed, sites)
            if "pins" in sections:
                pin_flop_section(report, routed, sites)
        del routed
    if "crossings" in sections:
        crossing_section(report, block, timing, args.crossings, args.netlist, pads)
    if "budgets" in sections:
        budget_section(report, "SDRAM budget", args.sdram_doc, "SDRAM routed figures", timing, pads)
        budget_section(report, "FT232H budget", args.usb_doc, "FT232H routed figures", timing, pads)
    if "rgmii" in sections:
        budget_section(report, "RGMII budget", args.rgmii_doc, "RGMII routed figures", timing, pads,
                       args.lpf or "")
    if "utilization" in sections:
        utilization_section(report, timing)

    report.section("Result")
    if report.failures:
        report.add(f"RESULT FAIL ({len(report.failures)} failures)")
    else:
        report.add("RESULT PASS")
    print("\n".join(report.lines).lstrip("\n"))
    sys.exit(1 if report.failures else 0)


if __name__ == "__main__":
    main()
