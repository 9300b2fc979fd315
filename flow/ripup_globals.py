# A routed design read back into nextpnr cannot have its global clocks routed
# again on top of their old wires, so they are ripped up first.
names = []
for name, net in ctx.nets:
    if name.startswith("$glbnet$"):
        names.append(name)
for name in names:
    ctx.ripupNet(name)
print(f"retime: ripped up {len(names)} global clock nets")
