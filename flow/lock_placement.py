# ---------------------------------------------------------------------------
# lock_placement.py
# nextpnr pre-place hook: fix every cell to its bel from an earlier run
# ---------------------------------------------------------------------------
# Routes an existing placement again without placing it anew. HSI_PLACEMENT
# names a placed netlist written by nextpnr (--write) from the same input
# netlist; every packed cell is fixed to the bel recorded there. A cell of
# the packed design that the placement lacks, a placed cell that the design
# lacks, or a cell that the packer placed elsewhere stops the run, so a
# placement of another netlist is never routed by mistake.
import json
import os

placement = json.load(open(os.environ["HSI_PLACEMENT"]))
top = next(m for m in placement["modules"].values() if m.get("attributes", {}).get("top"))
recorded = {name: cell["attributes"].get("NEXTPNR_BEL") for name, cell in top["cells"].items()}

# The bel is set as the cell's BEL attribute, which the placer binds before
# it places anything else, as it does for the cells the packer fixes.
missing = []
for name, cell in list(ctx.cells):
    bel_name = recorded.get(name)
    if not bel_name:
        missing.append(name)
        continue
    if cell.bel is not None:
        # placed by the packer, such as the global buffers
        if str(cell.bel) != bel_name:
            raise SystemExit(f"lock_placement: {name} is at {cell.bel}, the placement has {bel_name}")
        continue
    cell.setAttr("BEL", bel_name)

design = {name for name, _ in list(ctx.cells)}
extra = [name for name in recorded if name not in design]
print(f"lock_placement: {len(design) - len(missing)} cells fixed, {len(missing)} missing, "
      f"{len(extra)} placed cells not in the design")
for name in missing[:20]:
    print(f"lock_placement: not in the placement: {name}")
for name in extra[:20]:
    print(f"lock_placement: not in the design: {name}")
if missing or extra:
    raise SystemExit(1)
