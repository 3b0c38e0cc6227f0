# ---------------------------------------------------------------------------
# list_crossings.py
# Clock crossings of the packed netlist, before placement
# ---------------------------------------------------------------------------
#
# Run by nextpnr-ecp5 with --run, after any pre-pack script given by an
# earlier --run. nextpnr runs no hook after packing when it neither places
# nor routes, so this script packs the design itself and then runs
# flow/post_route.py in its packed stage, which writes crossings.json without
# delays.

import os

ctx.pack()

os.environ["HSI_STAGE"] = "packed"
with open("flow/post_route.py") as handle:
    exec(compile(handle.read(), "flow/post_route.py", "exec"))
