# Planned frequency of each clock and the net names under which the netlist
# and nextpnr may carry it.
CLOCKS = [
    ("clk_osc", 25.0, ["clk_osc"]),
    ("clk_tx", 125.0, ["clk_tx", "pll.feedback"]),
    ("clk_sdram", 100.0, ["clk_sdram"]),
    ("clk_eng", 50.0, ["clk_eng"]),
    ("clk_sdram_shift", 100.0, ["clk_sdram_shift"]),
    ("rgmii0_rxc", 125.0, ["rgmii0_rxc", "rx_clk[0]"]),
    ("rgmii1_rxc", 125.0, ["rgmii1_rxc", "rx_clk[1]"]),
    ("rgmii2_rxc", 125.0, ["rgmii2_rxc", "rx_clk[2]"]),
    ("rgmii3_rxc", 125.0, ["rgmii3_rxc", "rx_clk[3]"]),
    ("usb_clkout", 60.0, ["usb_clkout", "clk_usb"]),
]


def plain(name):
    return name.replace("$glbnet$", "").replace("$TRELLIS_IO_IN", "")


def aliases(clocks=CLOCKS):
    return {alias: clock for clock, _, names in clocks for alias in names}


def planned_clock(name, clocks=CLOCKS):
    for clock, mhz, names in clocks:
        if plain(name) in names:
            return clock, mhz
    return None, None
