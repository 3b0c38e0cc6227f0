# ---------------------------------------------------------------------------
# floorplan.py
# Separate regions for the triplicated copies
# ---------------------------------------------------------------------------
# Run by nextpnr-ecp5 with --pre-place. Every module whose name ends in
# "_copy" is one copy of a triplicated group; its instances <group>_0/_1/_2
# go to three regions stacked vertically with SPACING empty rows between.

import re

SPACING = 10
HEIGHT = 14
TOP = 20
LANE_LEFT = 2
LANE_WIDTH = 11
LANE_PITCH = 12
RX_COLUMNS = (2, 26)
SHARED_COLUMNS = (98, 124)

all_cells = {kv.first: kv.second for kv in list(ctx.cells)}
cell_region = {}
regions = {}


def region(name, x0, y0, x1, y1):
    if name not in regions:
        ctx.createRectangularRegion(name, x0, y0, x1, y1)
        regions[name] = (x0, y0, x1, y1)
    return name


def columns(path):
    if re.search(r"(^|[/.])(rx|receiver)\b", path):
        return RX_COLUMNS
    lane = re.search(r"lane\w*\[(\d)\]|lane_?(\d)\b", path)
    if lane:
        index = int(lane.group(1) or lane.group(2))
        left = LANE_LEFT + LANE_PITCH * index
        return (left, left + LANE_WIDTH - 1)
    return SHARED_COLUMNS


# Groups
groups = {}
for kv in list(ctx.hierarchy):
    node = kv.second
    module = str(node.type).split("$", 1)[0]
    if not module.endswith("_copy"):
        continue
    path = str(node.fullpath)
    parent, leaf = path.rsplit("/", 1)
    match = re.match(r"(.+)_([012])$", leaf)
    if not match:
        raise RuntimeError(f"floorplan: copy instance {path} is not named <group>_0/1/2")
    key = (parent, match.group(1))
    groups.setdefault(key, {})[int(match.group(2))] = [str(c.second) for c in list(node.leaf_cells)]

# Regions
for (parent, group), copies in sorted(groups.items()):
    if sorted(copies) != [0, 1, 2]:
        raise RuntimeError(f"floorplan: group {parent}/{group} has copies {sorted(copies)}")
    x0, x1 = columns(parent + "/" + group)
    for index, names in copies.items():
        y0 = TOP + index * (HEIGHT + SPACING)
        name = region(f"tmr_{x0}_{x1}_{index}", x0, y0, x1, y0 + HEIGHT - 1)
        for cell in names:
            if cell in all_cells:
                ctx.constrainCellToRegion(cell, name)
                cell_region[cell] = name

# Cells made by the packer
# Carry chains split by the packer get new names outside the hierarchy. Such a
# cell follows the chain it is linked to by its carry ports. Only those ports
# are followed, because the constant nets touch cells of every region. A
# feed-in cell may link only to another new cell, so the walk repeats until
# it settles.
def region_of_neighbours(cell):
    neighbours = set()
    for port in list(cell.ports):
        net = port.second.net
        if net is None or str(port.first) not in ("FCI", "FCO"):
            continue
        driver = net.driver.cell
        if driver is not None:
            neighbours.add(cell_region.get(str(driver.name)))
        for user in list(net.users):
            neighbours.add(cell_region.get(str(user.cell.name)))
    neighbours.discard(None)
    return neighbours.pop() if len(neighbours) == 1 else None


added = 1
while added:
    added = 0
    for name, cell in all_cells.items():
        if name in cell_region or not name.startswith("$nextpnr"):
            continue
        found = region_of_neighbours(cell)
        if found:
            ctx.constrainCellToRegion(name, found)
            cell_region[name] = found
            added += 1

print(f"floorplan: {len(groups)} triplicated groups, {len(cell_region)} cells constrained")
