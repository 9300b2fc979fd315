targets = {"clk_eng": 66.7, "clk_sdram": 133.3, "clk_usb": 80.0}
for name, megahertz in targets.items():
    if name in ctx.nets:
        ctx.addClock(name, megahertz)
