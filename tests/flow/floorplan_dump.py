import json
import os

sites = []
for bel in ctx.getBels():
    if ctx.getBelType(bel) == "DP16KD":
        location = ctx.getBelLocation(bel)
        sites.append([location.x, location.y, location.z])

cells = {}
for name, cell in ctx.cells:
    if cell.type == "DP16KD":
        location = ctx.getBelLocation(cell.bel)
        cells[name] = [location.x, location.y, location.z]

with open(os.environ["FLOORPLAN_DUMP"], "w") as out:
    json.dump({"sites": sites, "cells": cells}, out)
