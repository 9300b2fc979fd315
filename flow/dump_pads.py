import json
import os

# Routed delays around every pad and at every clock pin, from nextpnr's own
# delay model. The timing report gives arrival times that include the launch
# clock's insertion delay, so the clock pins are needed to take it out again.
CLOCK_PORTS = {"CLK", "SCLK", "ECLK", "WCK", "CLKA", "CLKB", "CLKR", "CLKW"}


def nanoseconds(delay):
    return round(delay / 1000.0, 4)


def reference(cell, port):
    return {"cell": cell.name, "type": cell.type, "port": port}


def delay_loop(cell):
    # An input DDR cell or flop behind the delay line takes its data from the
    # line's output (INDD) back through the I/O cell's routing into DI, a
    # leg that the pad's own net does not show. 0 when DI is not used.
    for port_name, port in cell.ports:
        if port_name != "DI":
            continue
        net = port.net
        if net is None:
            return 0.0
        if net.driver.cell is None or net.driver.cell.name != cell.name or net.driver.port != "INDD":
            return None
        for user in net.users:
            if user.cell.name == cell.name and user.port == "DI":
                return nanoseconds(ctx.getNetinfoRouteDelay(net, user))
    return 0.0


def input_delay_taps(pad):
    # Delay line setting of the I/O logic that reads the pad, 0 when there is none
    for port_name, port in pad.ports:
        if port_name != "O" or port.net is None:
            continue
        for user in port.net.users:
            if user.cell.type not in ("IOLOGIC", "SIOLOGIC"):
                continue
            for key, value in user.cell.params:
                if key == "DELAY.DEL_VALUE":
                    value = str(value)
                    return int(value, 2) if set(value) <= {"0", "1"} else int(value)
    return 0


# PADS
pads = {}
for name, cell in ctx.cells:
    if cell.type != "TRELLIS_IO":
        continue
    ports = {}
    for port_name, port in cell.ports:
        net = port.net
        if net is None:
            continue
        entry = {"net": net.name, "direction": str(port.type).split(".")[-1]}
        if net.driver.cell is not None:
            entry["driver"] = reference(net.driver.cell, net.driver.port)
            entry["users"] = []
            for user in net.users:
                sink = reference(user.cell, user.port)
                sink["delay"] = nanoseconds(ctx.getNetinfoRouteDelay(net, user))
                if user.cell.type in ("IOLOGIC", "SIOLOGIC"):
                    sink["delay_loop"] = delay_loop(user.cell)
                entry["users"].append(sink)
        ports[port_name] = entry
    pads[name] = {"bel": str(cell.bel), "ports": ports, "input_delay_taps": input_delay_taps(cell)}

# CLOCK PINS
# nextpnr gives a net on the global network no route delay, so the clock pins
# of the I/O registers also get the sum of the pip delays along their branch,
# the only figure the tool has for that network. A branch that cannot be
# followed back to the driver gets none, which the budget check refuses.
def pip_sum(routed, net, user):
    wire = ctx.getBelPinWire(user.cell.bel, user.port)
    total = 0.0
    count = 0
    while str(wire) in routed and routed[str(wire)] is not None:
        pip = routed[str(wire)]
        total += ctx.getDelayNS(ctx.getPipDelay(pip).maxDelay())
        count += 1
        wire = ctx.getPipSrcWire(pip)
    if str(wire) not in routed:
        return None, None
    return round(total, 4), count


clock_pins = {}
for name, net in ctx.nets:
    if net.driver.cell is None:
        continue
    routed = None
    for user in net.users:
        if user.port not in CLOCK_PORTS:
            continue
        entry = {"net": name, "delay": nanoseconds(ctx.getNetinfoRouteDelay(net, user)),
                 "driver": reference(net.driver.cell, net.driver.port)}
        if user.cell.type in ("IOLOGIC", "SIOLOGIC"):
            if routed is None:
                routed = {}
                for wire, pipmap in net.wires:
                    routed[str(wire)] = pipmap.pip
            entry["pip_delay"], entry["pips"] = pip_sum(routed, net, user)
        clock_pins.setdefault(user.cell.name, {})[user.port] = entry

with open(os.environ["PAD_DELAYS_JSON"], "w") as out:
    json.dump({"pads": pads, "clock_pins": clock_pins}, out, indent=0, sort_keys=True)
