# ---------------------------------------------------------------------------
# placement_snapshot.py
# Placed cells and net endpoints written before routing
# ---------------------------------------------------------------------------
#
# Run by nextpnr-ecp5 with --pre-route. nextpnr writes its netlist only at
# the end of a run, so a run whose router is stopped leaves no placement.
# This writes the bel of every cell, in the form that
# scripts/plot_placement.py reads, and the driver and user cells of every
# net to placed-before-route.json in the run folder.

import json
import os

placed = {}
for name, cell in list(ctx.cells):
    if cell.bel is not None:
        loc = ctx.getBelLocation(cell.bel)
        placed[str(name)] = {"attributes": {"NEXTPNR_BEL": f"X{loc.x}/Y{loc.y}/{loc.z}"}}

if not placed:
    raise RuntimeError("placement_snapshot: no placed cell")

# Net endpoints, driver first
nets = {}
for name, net in list(ctx.nets):
    if net.driver.cell is None:
        continue
    ends = [[str(net.driver.cell.name), str(net.driver.port)]]
    ends += [[str(user.cell.name), str(user.port)] for user in list(net.users) if user.cell is not None]
    nets[str(name)] = ends

path = os.path.join(os.environ["HSI_RUN_DIR"], "placed-before-route.json")
with open(path, "w") as handle:
    json.dump({"modules": {"hsi_top": {"cells": placed}}, "nets": nets}, handle)
print(f"placement_snapshot: {len(placed)} cells and {len(nets)} nets written to {path}")
