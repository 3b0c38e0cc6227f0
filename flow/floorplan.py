# ---------------------------------------------------------------------------
# floorplan.py
# Separate regions for the triplicated copies
# ---------------------------------------------------------------------------
# Run by nextpnr-ecp5 with --pre-place. Every module whose name ends in
# "_copy" is one copy of a triplicated group; its instances <group>_0/_1/_2
# go to three regions stacked vertically, at least ten rows apart.
# The regions are kept for the copies: every other logic cell is held to the
# rest of the device, because the legaliser never rips up a placed cluster,
# so a region that other clusters filled first has no room for its copy.

import re

LOGIC_BELS = ("TRELLIS_COMB", "TRELLIS_FF", "TRELLIS_RAMW")
FILL_LIMIT = 0.8

# Block RAM rows are 22, 46, 70 and 82 and multiplier rows 10, 34 and 58.
# The copies sit between them, so that logic beside a block RAM or
# multiplier is never kept out of its neighbourhood, and the copies of one
# group are 18 (lanes) or 14 (shared) rows apart.
LANE_LEFT = 2
LANE_PITCH = 12
LANE_SHAPE = (9, 6, (26, 50, 74))              # width, height, top rows
SHARED_SHAPE = ((91, 124), 10, (11, 35, 59))   # columns, height, top rows
RX_SHAPE = SHARED_SHAPE

all_cells = {kv.first: kv.second for kv in list(ctx.cells)}
cell_region = {}
regions = {}


def region(name, x0, y0, x1, y1):
    if name not in regions:
        ctx.createRectangularRegion(name, x0, y0, x1, y1)
        regions[name] = (x0, y0, x1, y1)
    return name


def shape(path):
    if re.search(r"(^|[/.])(rx|receiver)\b", path):
        return RX_SHAPE
    lane = re.search(r"lane\w*\[(\d)\]|lane_?(\d)\b", path)
    if lane:
        index = int(lane.group(1) or lane.group(2))
        left = LANE_LEFT + LANE_PITCH * index
        width, height, tops = LANE_SHAPE
        return ((left, left + width - 1), height, tops)
    return SHARED_SHAPE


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
    (x0, x1), height, tops = shape(parent + "/" + group)
    for index, names in copies.items():
        y0 = tops[index]
        name = region(f"tmr_{x0}_{x1}_{index}", x0, y0, x1, y0 + height - 1)
        for cell in names:
            if cell in all_cells:
                ctx.constrainCellToRegion(cell, name)
                cell_region[cell] = name

# Placement clusters
# The packer ties cells together so that they are placed as one: a carry
# chain through FCI and FCO, a flip-flop with the LUT that drives its data
# input DI, and a distributed RAM with the write cell that drives its
# address and data. A cluster takes the region of its constrained cells, so
# a shared LUT that feeds a copy's flip-flop moves into that copy's region.
# The constant nets and clocks touch cells of every region, so no other
# link is followed. A cluster tied to two regions cannot be placed at all,
# and stops the run here rather than in the legaliser.
parent = {}


def find(name):
    root = name
    while parent.get(root, root) != root:
        root = parent[root]
    while parent.get(name, name) != root:
        parent[name], name = root, parent[name]
    return root


def join(a, b):
    root_a, root_b = find(a), find(b)
    if root_a != root_b:
        parent[root_a] = root_b


for name, cell in all_cells.items():
    kind = str(cell.type)
    for entry in list(cell.ports):
        port, net = str(entry.first), entry.second.net
        if net is None:
            continue
        driver = net.driver.cell
        if port in ("FCI", "FCO"):
            for other in [driver] + [user.cell for user in list(net.users)]:
                if other is not None and str(other.type) == "TRELLIS_COMB":
                    join(name, str(other.name))
        elif port == "DI" and kind == "TRELLIS_FF" and driver is not None \
                and str(driver.type) == "TRELLIS_COMB" and str(net.driver.port) == "F":
            join(name, str(driver.name))
        elif kind == "TRELLIS_RAMW" and driver is not None and str(driver.name) == name:
            for user in list(net.users):
                join(name, str(user.cell.name))

cluster_region = {}
for name, found in cell_region.items():
    root = find(name)
    if cluster_region.setdefault(root, found) != found:
        raise RuntimeError(f"floorplan: the cluster of {name} is tied to {cluster_region[root]} and {found}")
for name in all_cells:
    found = cluster_region.get(find(name))
    if found and name not in cell_region:
        ctx.constrainCellToRegion(name, found)
        cell_region[name] = found

# Fill of each region
reserved = set()
for x0, y0, x1, y1 in regions.values():
    reserved |= {(x, y) for x in range(x0, x1 + 1) for y in range(y0, y1 + 1)}
comb_capacity = {}
ff_capacity = {}
for bel in ctx.getBels():
    kind = str(ctx.getBelType(bel))
    if kind not in ("TRELLIS_COMB", "TRELLIS_FF"):
        continue
    loc = ctx.getBelLocation(bel)
    for name, (x0, y0, x1, y1) in regions.items():
        if x0 <= loc.x <= x1 and y0 <= loc.y <= y1:
            table = comb_capacity if kind == "TRELLIS_COMB" else ff_capacity
            table[name] = table.get(name, 0) + 1
for name in sorted(regions):
    combs = sum(1 for cell, found in cell_region.items() if found == name and str(all_cells[cell].type) == "TRELLIS_COMB")
    flops = sum(1 for cell, found in cell_region.items() if found == name and str(all_cells[cell].type) == "TRELLIS_FF")
    fill = max(combs / max(1, comb_capacity.get(name, 0)), flops / max(1, ff_capacity.get(name, 0)))
    print(f"floorplan: {name:16s} {combs:5d} of {comb_capacity.get(name, 0):5d} LUTs, "
          f"{flops:5d} of {ff_capacity.get(name, 0):5d} flip-flops")
    if fill > FILL_LIMIT:
        raise RuntimeError(f"floorplan: region {name} is {100 * fill:.0f} % full")

# Rest of the device
ctx.createRectangularRegion("free", 0, 0, 0, 0)
for bel in ctx.getBels():
    loc = ctx.getBelLocation(bel)
    if str(ctx.getBelType(bel)) in LOGIC_BELS and (loc.x, loc.y) in reserved:
        continue
    ctx.addBelToRegion("free", bel)
free = 0
for name, cell in all_cells.items():
    if name not in cell_region and str(cell.type) in LOGIC_BELS:
        ctx.constrainCellToRegion(name, "free")
        free += 1

print(f"floorplan: {len(groups)} triplicated groups, {len(cell_region)} cells constrained, "
      f"{free} held outside the regions")
