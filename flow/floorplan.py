# ---------------------------------------------------------------------------
# floorplan.py
# Triplicated copies fixed in separate regions
# ---------------------------------------------------------------------------
# Run by nextpnr-ecp5 with --pre-place. Every module whose name ends in
# "_copy" is one copy of a triplicated group, and its instances <group>_0/1/2
# get three regions at least ten tiles apart. Each copy's
# cells are bound to sites inside its region with STRENGTH_USER, one slice
# cluster at a time, and a bind is kept only where the architecture accepts
# the tile. The placer then places the rest of the image around the fixed
# copies and may fill the sites that they leave free.
#
# The copies are bound rather than only constrained, because both placers'
# legalisers search for a constrained cell outward from a position that
# ignores its region, and with other logic free to enter the regions that
# search did not finish on the image.

import math
import re

# ---------------------------------------------------------------------------
# Regions
# ---------------------------------------------------------------------------
# Every state bit of a copy is read by the voters of all three copies, so a
# vote net crosses every row or column between its group's first and last
# copy. The copies are therefore thin slabs, stacked ten tiles apart across
# their narrow side and as long as their votes need. Lanes 0 to 3 and the
# supervisor and frame groups are stacked in the upper tier of rows, lanes 4
# to 7 and the packetizer in the lower one, and the host copies side by side
# in columns at the right, so that no two of these stacks send the votes
# between their copies across the same tile boundaries. Each host copy's column strip holds its band-table
# block RAM, and any other group with block RAM or multipliers in its copies
# shares these strips, because a slab would put them in the rows of a sister
# copy. The strips leave out the rows beside the multiplier row 10 and the
# block RAM row 70. Starting in row 11, where their first tiles hold the
# RAM copies of the floorplan self-test, the static placer never spread the
# voters of those copies.

TIER_ROWS = (((2, 8), (19, 26), (37, 43)),
             ((50, 56), (67, 74), (85, 91)))

#                   tier  first  last
LANE_UPPER      = (0,    2,     73)
LANE_LOWER      = (1,    2,     69)
CONTROL_COLUMNS = (0,    74,    89)
PACKET_COLUMNS  = (1,    70,    89)
LANES_PER_TIER  = 4

HOST_ROWS    = (12, 68)
HOST_COLUMNS = ((90, 94), (105, 109), (120, 124))

# Bels of a logic tile: z = LC << 2 | type, with eight LCs a tile and the
# distributed-RAM write cell in LC 4.
COMB, FF, RAMW = 0, 1, 2
LC_SHIFT       = 2
RAMW_LC        = 4
SPREAD         = 1.25


def region_of(path, index, hard):
    lane = re.search(r"lane\w*\[(\d)\]|lane_?(\d)\b", path)
    if lane:
        number = int(lane.group(1) or lane.group(2))
        tier, first, last = LANE_UPPER if number < LANES_PER_TIER else LANE_LOWER
        width = (last - first + 1) // LANES_PER_TIER
        first += width * (number % LANES_PER_TIER)
        last = first + width - 1
    elif hard or re.search(r"(^|[/.])host[/.]", path):
        first, last = HOST_COLUMNS[index]
        return (first, HOST_ROWS[0], last, HOST_ROWS[1])
    elif re.search(r"(^|[/.])packetizer[/.]", path):
        tier, first, last = PACKET_COLUMNS
    else:
        tier, first, last = CONTROL_COLUMNS
    top, bottom = TIER_ROWS[tier][index]
    return (first, top, last, bottom)


cells = {str(kv.first): kv.second for kv in list(ctx.cells)}


def kind(cell):
    return str(cell.type)


def port_net(cell, port):
    for entry in list(cell.ports):
        if str(entry.first) == port:
            return entry.second.net
    return None


def driver(net):
    if net is None or net.driver.cell is None:
        return None, None
    return str(net.driver.cell.name), str(net.driver.port)


def users(net):
    if net is None:
        return []
    return [(str(user.cell.name), str(user.port)) for user in list(net.users) if user.cell is not None]


# ---------------------------------------------------------------------------
# Groups
# ---------------------------------------------------------------------------

hierarchy = {str(kv.first): kv.second for kv in list(ctx.hierarchy)}


def is_copy(node):
    return str(node.type).split("$", 1)[0].endswith("_copy")


# A copy's cells include those of the modules kept inside it, such as the
# select stages of the packetizer copies.
def cells_within(node):
    names = [str(c.second) for c in list(node.leaf_cells)]
    for child in list(node.hier_cells):
        inner = hierarchy[str(child.second)]
        if is_copy(inner):
            raise RuntimeError(f"floorplan: copy {inner.fullpath} lies inside copy {node.fullpath}")
        names += cells_within(inner)
    return names


copies = {}
for node in hierarchy.values():
    if not is_copy(node):
        continue
    path = str(node.fullpath)
    parent, leaf = path.rsplit("/", 1)
    match = re.match(r"(.+)_([012])$", leaf)
    if not match:
        raise RuntimeError(f"floorplan: copy instance {path} is not named <group>_0/1/2")
    key = (parent, match.group(1))
    copies.setdefault(key, {})[int(match.group(2))] = cells_within(node)
if not copies:
    raise RuntimeError("floorplan: no triplicated copy in the netlist")

regions = {}
cell_region = {}
for (parent, group), members in sorted(copies.items()):
    if sorted(members) != [0, 1, 2]:
        raise RuntimeError(f"floorplan: group {parent}/{group} has copies {sorted(members)}")
    hard = any(kind(cells[cell]) not in ("TRELLIS_COMB", "TRELLIS_FF", "TRELLIS_RAMW")
               for names in members.values() for cell in names if cell in cells)
    for index, names in members.items():
        box = region_of(parent + "/" + group, index, hard)
        name = "copy_{}_{}_{}_{}".format(*box)
        regions[name] = box
        for cell in names:
            if cell in cells:
                cell_region[cell] = name

# ---------------------------------------------------------------------------
# Slice clusters
# ---------------------------------------------------------------------------
# The packer places some cells together, and the layout is rebuilt here from
# the nets and the packer's cell names: a carry chain runs from LC 0 of its
# first tile to the right, eight cells a tile; a distributed RAM has its RAM
# cells in LC 0 to 3, two blocking cells in LC 4 and 5 and the write cell in
# SLICEC; a LUT5 has its OFX cell in an even LC and the F1 partner next to
# it; a flip-flop fed through DI sits in the LC of its driver. Each cell gets
# its anchor cell and its offset from it, and the layout is checked again
# after binding.

offset = {}
anchor_lcs = {}

for name, cell in cells.items():
    if kind(cell) == "TRELLIS_COMB" and (port_net(cell, "FXA") or port_net(cell, "FXB")):
        raise RuntimeError(f"floorplan: wide LUT {name} is not supported")

# Carry chains
for name, cell in cells.items():
    if kind(cell) != "TRELLIS_COMB" or port_net(cell, "FCO") is None:
        continue
    head, _ = driver(port_net(cell, "FCI"))
    if head is not None and kind(cells[head]) == "TRELLIS_COMB":
        continue
    chain, cursor = [], name
    while cursor is not None:
        chain.append(cursor)
        following = [u for u, port in users(port_net(cells[cursor], "FCO")) if port == "FCI"]
        cursor = following[0] if following else None
    for index, member in enumerate(chain):
        offset[member] = (name, index // 8, index % 8, COMB)
    anchor_lcs[name] = [0]

# Distributed RAM
for name, cell in cells.items():
    if kind(cell) != "TRELLIS_RAMW":
        continue
    base = name[: -len("$RAMW_SLICE")]
    anchor = base + "$DPRAM_COMB0"
    if not name.endswith("$RAMW_SLICE") or anchor not in cells:
        raise RuntimeError(f"floorplan: distributed RAM {name} is not named as the packer names it")
    for lc in range(4):
        offset[f"{base}$DPRAM_COMB{lc}"] = (anchor, 0, lc, COMB)
    for block in range(2):
        offset[f"{base}$RAMW_BLOCK{block}"] = (anchor, 0, 4 + block, COMB)
    offset[name] = (anchor, 0, RAMW_LC, RAMW)
    anchor_lcs[anchor] = [0]

# LUT5
for name, cell in cells.items():
    if kind(cell) != "TRELLIS_COMB" or port_net(cell, "OFX") is None or name in offset:
        continue
    partner, _ = driver(port_net(cell, "F1"))
    if partner is None:
        continue
    offset[name] = (name, 0, 0, COMB)
    offset[partner] = (name, 0, 1, COMB)
    anchor_lcs[name] = [0, 2, 4, 6]

# Flip-flops fed through DI
for name, cell in cells.items():
    if kind(cell) != "TRELLIS_FF":
        continue
    source, port = driver(port_net(cell, "DI"))
    if source is None:
        continue
    if port != "F" or kind(cells[source]) != "TRELLIS_COMB":
        raise RuntimeError(f"floorplan: {name} DI is driven by {source}.{port}")
    if source not in offset:
        offset[source] = (source, 0, 0, COMB)
        anchor_lcs.setdefault(source, list(range(8)))
    anchor, dx, lc, _ = offset[source]
    offset[name] = (anchor, dx, lc, FF)

# Single cells
for name, cell in cells.items():
    if name not in offset and kind(cell) in ("TRELLIS_COMB", "TRELLIS_FF"):
        offset[name] = (name, 0, 0, COMB if kind(cell) == "TRELLIS_COMB" else FF)
        anchor_lcs[name] = list(range(8))

units = {}
for name, (anchor, dx, lc, bel_type) in offset.items():
    units.setdefault(anchor, []).append((name, dx, lc, bel_type))

# A cluster goes to the region of its copy cells, so a shared LUT that drives
# a copy flip-flop through DI goes with that flip-flop. A cluster tied to two
# regions can never be placed and stops the run here.
unit_region = {}
for anchor, members in units.items():
    found = {cell_region[name] for name, *_ in members if name in cell_region}
    if len(found) > 1:
        raise RuntimeError(f"floorplan: the cluster of {anchor} is tied to {', '.join(sorted(found))}")
    if found:
        unit_region[anchor] = found.pop()
hard_cells = sorted(name for name, cell in cells.items()
                    if name in cell_region and name not in offset and kind(cell) != "TRELLIS_RAMW")

# The region constraint keeps a copy cell inside its region if the placer
# rips it up, which the static legaliser does to any bound cell outside a
# cluster.
for name, (x0, y0, x1, y1) in sorted(regions.items()):
    ctx.createRectangularRegion(name, x0, y0, x1, y1)
for anchor, name in unit_region.items():
    for cell, *_ in units[anchor]:
        ctx.constrainCellToRegion(cell, name)

# ---------------------------------------------------------------------------
# Binding
# ---------------------------------------------------------------------------

site = {}
hard_sites = {}
for bel in ctx.getBels():
    bel_kind = str(ctx.getBelType(bel))
    if bel_kind in ("TRELLIS_COMB", "TRELLIS_FF", "TRELLIS_RAMW"):
        loc = ctx.getBelLocation(bel)
        site[(loc.x, loc.y, loc.z)] = bel
    else:
        hard_sites.setdefault(bel_kind, []).append(bel)


def sort_key(anchor):
    members = units[anchor]
    width = max(dx for _, dx, _, _ in members) + 1
    ramw = any(bel_type == RAMW for _, _, _, bel_type in members)
    clock = lsr = ""
    for name, _, _, bel_type in members:
        if bel_type == FF:
            clock = str(driver(port_net(cells[name], "CLK"))[0])
            lsr = str(driver(port_net(cells[name], "LSR"))[0])
            break
    return (-width, not ramw, clock, lsr, anchor)


def try_bind(members, x, y, anchor_lc, usage, limit, last_column):
    wanted = []
    for name, dx, lc, bel_type in members:
        if x + dx > last_column:
            return False
        key = (x + dx, y, ((anchor_lc + lc) << LC_SHIFT) | bel_type)
        bel = site.get(key)
        if bel is None or not ctx.checkBelAvail(bel):
            return False
        wanted.append((name, bel, (key[0], key[1], bel_type)))
    if limit is not None:
        count = {}
        for _, _, slot in wanted:
            count[slot] = count.get(slot, 0) + 1
        if any(usage.get(slot, 0) + n > limit for slot, n in count.items() if slot[2] != RAMW):
            return False
    for name, bel, _ in wanted:
        ctx.bindBel(bel, cells[name], STRENGTH_USER)
    if all(ctx.isBelLocationValid(bel, False) for _, bel, _ in wanted):
        for _, _, slot in wanted:
            usage[slot] = usage.get(slot, 0) + 1
        return True
    for _, bel, _ in wanted:
        ctx.unbindBel(bel)
    return False


# Logic cells
# Clusters are taken widest first and then by clock and LSR signal, because
# every flip-flop of a tile shares both. Each tile takes at most a quarter
# more LUTs or flip-flops than the region's average, so that the copy is
# spread over its region and leaves sites for the placer. A cluster that
# fits nowhere under that limit is placed without it.
#
# Copy 0 of every group is bound first. A cluster of copy 1 or 2 then tries
# first the tile in the same place of its region as its counterpart in copy
# 0, so that a vote net runs straight down its column.
by_region = {}
for anchor, name in unit_region.items():
    by_region.setdefault(name, []).append(anchor)

copy_prefix = {}
for (parent, group), members in copies.items():
    for index, names in members.items():
        dotted = f"{parent}/{group}_{index}.".split("/", 1)[1].replace("/", ".")
        for cell in names:
            copy_prefix[cell] = (index, dotted, dotted[: -len(f"{index}.")] + "0.")

region_index = {}
for cell, region in cell_region.items():
    if cell in copy_prefix:
        region_index[region] = copy_prefix[cell][0]

tile_index = {}
for name in sorted(regions, key=lambda region: (region_index.get(region, 0), region)):
    x0, y0, x1, y1 = regions[name]
    tiles = []
    for y in range(y0, y1 + 1):
        columns = range(x0, x1 + 1) if len(tiles) % 2 == 0 else range(x1, x0 - 1, -1)
        row = [(x, y) for x in columns if (x, y, 0) in site]
        if row:
            tiles.append(row)
    tiles = [tile for row in tiles for tile in row]
    position = {tile: number for number, tile in enumerate(tiles)}
    anchors = sorted(by_region.get(name, []), key=sort_key)
    combs = sum(1 for a in anchors for *_, t in units[a] if t == COMB)
    flops = sum(1 for a in anchors for *_, t in units[a] if t == FF)
    limit = min(8, max(2, math.ceil(SPREAD * max(combs, flops) / max(1, len(tiles)))))
    usage = {}
    for anchor in anchors:
        members = units[anchor]
        preferred = []
        if anchor in copy_prefix:
            index, prefix, prefix_0 = copy_prefix[anchor]
            counterpart = prefix_0 + anchor[len(prefix):] if anchor.startswith(prefix) else None
            if index > 0 and counterpart in tile_index and tile_index[counterpart] < len(tiles):
                preferred = [tiles[tile_index[counterpart]]]
        placed = any(try_bind(members, x, y, anchor_lc, usage, cap, x1)
                     for cap in (limit, None)
                     for x, y in preferred + tiles
                     for anchor_lc in anchor_lcs[anchor])
        if placed:
            loc = ctx.getBelLocation(cells[anchor].bel)
            tile_index[anchor] = position[(loc.x, loc.y)]
        else:
            raise RuntimeError(f"floorplan: no legal site in {name} for the cluster of {anchor} "
                               f"({len(members)} cells)")
    used = len({(x, y) for (x, y, _) in usage})
    print(f"floorplan: {name:24s} {combs:5d} LUTs, {flops:5d} flip-flops in {used:4d} of "
          f"{len(tiles):4d} tiles, at most {limit} a tile")

# Block RAMs and multipliers
# Their rows lie outside the regions, so each goes to the free site of its
# type nearest to its region, within the region's columns where possible,
# and is held to that tile by a region of its own.
for name in hard_cells:
    x0, y0, x1, y1 = regions[cell_region[name]]

    def distance(bel):
        loc = ctx.getBelLocation(bel)
        return (max(x0 - loc.x, 0, loc.x - x1), max(y0 - loc.y, 0, loc.y - y1), abs(2 * loc.x - x0 - x1))

    for bel in sorted(hard_sites.get(kind(cells[name]), []), key=distance):
        if not ctx.checkBelAvail(bel):
            continue
        ctx.bindBel(bel, cells[name], STRENGTH_USER)
        if ctx.isBelLocationValid(bel, False):
            break
        ctx.unbindBel(bel)
    else:
        raise RuntimeError(f"floorplan: no free {kind(cells[name])} site for {name}")
    loc = ctx.getBelLocation(cells[name].bel)
    ctx.createRectangularRegion(f"fixed_{name}", loc.x, loc.y, loc.x, loc.y)
    ctx.constrainCellToRegion(name, f"fixed_{name}")
    print(f"floorplan: {name} at {cells[name].bel}")

# ---------------------------------------------------------------------------
# Layout check
# ---------------------------------------------------------------------------


def location(name):
    bel = cells[name].bel if name else None
    if bel is None:
        return None
    loc = ctx.getBelLocation(bel)
    return loc.x, loc.y, loc.z >> LC_SHIFT


problems = []
for anchor, region in unit_region.items():
    x0, y0, x1, y1 = regions[region]
    for name, *_ in units[anchor]:
        here = location(name)
        cell = cells[name]
        if here is None:
            problems.append(f"{name} is not bound")
        elif not (x0 <= here[0] <= x1 and y0 <= here[1] <= y1):
            problems.append(f"{name} lies outside {region}")
        elif kind(cell) == "TRELLIS_FF":
            source, _ = driver(port_net(cell, "DI"))
            if source and location(source) != here:
                problems.append(f"{name} is not in the LC of {source}, which drives DI")
        elif kind(cell) == "TRELLIS_COMB":
            following = [u for u, port in users(port_net(cell, "FCO")) if port == "FCI"]
            expected = (here[0], here[1], here[2] + 1) if here[2] < 7 else (here[0] + 1, here[1], 0)
            if following and location(following[0]) != expected:
                problems.append(f"the carry from {name} to {following[0]} is broken")

# Every copy cell fixed
# check_floorplan.py finds a copy's cells by their name prefix, which also
# takes the cells that the packer adds to a copy's distributed RAMs.
prefixes = tuple(f"{parent}/{group}_{index}.".split("/", 1)[1].replace("/", ".")
                 for (parent, group), members in copies.items() for index in members)
for name, cell in cells.items():
    if (name in cell_region or name.startswith(prefixes)) and cell.bel is None:
        problems.append(f"{name} ({kind(cell)}) of a copy is not bound")

for problem in problems[:20]:
    print(f"floorplan: {problem}")
if problems:
    raise RuntimeError(f"floorplan: {len(problems)} problems in the fixed copies")

print(f"floorplan: {len(copies)} triplicated groups, "
      f"{sum(len(units[a]) for a in unit_region) + len(hard_cells)} cells fixed in {len(regions)} regions")
