# ---------------------------------------------------------------------------
# placement_snapshot.py
# Placed cells written before routing
# ---------------------------------------------------------------------------
#
# Run by nextpnr-ecp5 with --pre-route. nextpnr writes its netlist only at
# the end of a run, so a run whose router is stopped leaves no placement.
# This writes the bel of every cell, in the form that
# scripts/plot_placement.py reads, to placed-before-route.json in the run
# folder.

import json
import os

placed = {}
for name, cell in list(ctx.cells):
    if cell.bel is not None:
        loc = ctx.getBelLocation(cell.bel)
        placed[str(name)] = {"attributes": {"NEXTPNR_BEL": f"X{loc.x}/Y{loc.y}/{loc.z}"}}

if not placed:
    raise RuntimeError("placement_snapshot: no placed cell")
path = os.path.join(os.environ["HSI_RUN_DIR"], "placed-before-route.json")
with open(path, "w") as handle:
    json.dump({"modules": {"hsi_top": {"cells": placed}}}, handle)
print(f"placement_snapshot: {len(placed)} cells written to {path}")
