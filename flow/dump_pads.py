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
                entry["users"].append(sink)
        ports[port_name] = entry
    pads[name] = {"bel": str(cell.bel), "ports": ports, "input_delay_taps": input_delay_taps(cell)}

# CLOCK PINS
clock_pins = {}
for name, net in ctx.nets:
    if net.driver.cell is None:
        continue
    for user in net.users:
        if user.port in CLOCK_PORTS:
            clock_pins.setdefault(user.cell.name, {})[user.port] = {
                "net": name, "delay": nanoseconds(ctx.getNetinfoRouteDelay(net, user))}

with open(os.environ["PAD_DELAYS_JSON"], "w") as out:
    json.dump({"pads": pads, "clock_pins": clock_pins}, out, indent=0, sort_keys=True)
