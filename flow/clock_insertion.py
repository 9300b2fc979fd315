# Clock and data arrival at the RGMII I/O registers of a routed image.
# Run inside nextpnr on a routed JSON:
#   nextpnr-ecp5 --85k --package CABGA381 --speed 8 --json routed.json --run flow/clock_insertion.py
# For each sink it prints nextpnr's route delay of the net and the sum of the
# pip delays along the routed branch. nextpnr gives a global net no route
# delay, so the second figure is the only one it has for the clock network.
import sys


def routed_pips(net):
    # The wire map's iterator has no __iter__, so a comprehension cannot use it.
    routed = {}
    for wire, pipmap in net.wires:
        routed[str(wire)] = pipmap.pip
    return routed


def branch(net, user):
    routed = routed_pips(net)
    wire = ctx.getBelPinWire(user.cell.bel, user.port)
    pips = 0
    delay = 0.0
    while True:
        pip = routed.get(str(wire))
        if pip is None:
            break
        pips += 1
        delay += ctx.getDelayNS(ctx.getPipDelay(pip).maxDelay())
        wire = ctx.getPipSrcWire(pip)
    if str(wire) not in routed:
        raise RuntimeError("branch of %s to %s.%s is not routed" % (net.name, user.cell.name, user.port))
    return pips, delay


def report(kind, net_name, keep):
    net = ctx.nets[net_name]
    found = 0
    for user in net.users:
        if not keep(user):
            continue
        found += 1
        route = ctx.getDelayNS(ctx.getNetinfoRouteDelay(net, user))
        pips, pip_sum = branch(net, user)
        print("%-6s %-40s %-32s %-5s route %.3f ns  pips %2d  pip sum %.3f ns" %
              (kind, net_name, user.cell.name, user.port, route, pips, pip_sum))
    if found == 0:
        raise RuntimeError("no sink of %s" % net_name)


def pad_net(cell_name):
    # The pad's own net into its I/O logic, which takes the name of the
    # delay line's output when a DELAYG is packed into the I/O cell
    for port_name, port in ctx.cells[cell_name].ports:
        if port_name == "O" and port.net is not None:
            return port.net.name
    raise RuntimeError("pad %s drives no net" % cell_name)


failures = 0
for port in range(4):
    pad = "rgmii%d_rxc$TRELLIS_IO_IN" % port
    for job in (
            ("PCLK", pad, lambda u: u.cell.type == "DCCA"),
            ("RXCLK", "$glbnet$" + pad, lambda u, p=port: u.cell.type == "IOLOGIC"
             and u.cell.name.startswith("rgmii%d_" % p)),
            ("RXPAD", pad_net("rgmii%d_rxd[0]$tr_io" % port), lambda u: u.cell.type == "IOLOGIC"),
            ("RXDATA", "rgmii%d_rxd[0]$TRELLIS_IO_IN" % port, lambda u: u.cell.type == "IOLOGIC"),
            ("RXDATA", "rgmii%d_rx_ctl$TRELLIS_IO_IN" % port, lambda u: u.cell.type == "IOLOGIC"),
            ("TXCLK", "$glbnet$clk_tx", lambda u, p=port: u.cell.type == "IOLOGIC"
             and u.cell.name.startswith("rgmii%d_" % p))):
        try:
            report(*job)
        except Exception as error:
            print("FAIL", error)
            failures += 1
try:
    report("PLL", "clk_tx", lambda u: u.cell.type == "DCCA")
except Exception as error:
    print("FAIL", error)
    failures += 1

print("RESULT %s" % ("PASS" if failures == 0 else "FAIL (%d)" % failures))
if failures:
    sys.exit(1)
