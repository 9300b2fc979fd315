import json
import os

# Cell locations after placement, written as a netlist fragment for placement_png.py.
cells = {}
for name, cell in ctx.cells:
    bel = cell.bel
    if bel:
        cells[name] = {"attributes": {"NEXTPNR_BEL": str(bel)}}

with open(os.environ["PLACEMENT_JSON"], "w") as out:
    json.dump({"modules": {"top": {"cells": cells}}}, out)
