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

# Slice partners
# The packer pairs a flip-flop with the LUT that drives its data input, so a
# shared LUT that feeds a copy's flip-flop must sit in that copy's region.
# Carry chains are then followed through their FCI and FCO links, the packer's
# feed-in cells included. The constant nets touch cells of every region, so
# no other port is followed. A cell tied to two regions cannot be placed at
# all, and stops the run here rather than in the legaliser.
def constrain(name, found, reason):
    if name in cell_region:
        if cell_region[name] != found:
            raise RuntimeError(f"floorplan: {name} is tied to {cell_region[name]} and {found} ({reason})")
        return False
    ctx.constrainCellToRegion(name, found)
    cell_region[name] = found
    return True


def port_net(cell, port):
    for entry in list(cell.ports):
        if str(entry.first) == port:
            return entry.second.net
    return None


for name, found in list(cell_region.items()):
    cell = all_cells[name]
    if str(cell.type) != "TRELLIS_FF":
        continue
    net = port_net(cell, "DI")
    if net is None or net.driver.cell is None or str(net.driver.cell.type) != "TRELLIS_COMB":
        continue
    constrain(str(net.driver.cell.name), found, f"slice partner of {name}")

added = 1
while added:
    added = 0
    for name, found in list(cell_region.items()):
        cell = all_cells[name]
        for port in ("FCI", "FCO"):
            net = port_net(cell, port)
            if net is None:
                continue
            linked = [net.driver.cell] + [user.cell for user in list(net.users)]
            for other in linked:
                if other is not None and constrain(str(other.name), found, f"carry chain of {name}"):
                    added += 1

print(f"floorplan: {len(groups)} triplicated groups, {len(cell_region)} cells constrained")
