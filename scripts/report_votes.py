#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# report_votes.py
# Vote nets between copies and the wires they cross
# ---------------------------------------------------------------------------
"""Counts the vote nets of a placement and the tile boundaries they cross.

Usage: report_votes.py SYNTH_JSON SNAPSHOT_JSON

The snapshot is placed-before-route.json, which flow/placement_snapshot.py
writes with the bel of every cell and the end cells of every net. A vote net
has ends in two or more copies of one triplicated group. Each one crosses
every row (or column) boundary between its ends and takes at least one of
the 84 wires that cross a tile boundary there. For each group the report
gives its vote nets and their share of the wires across its copies' extent,
and for the image the half-perimeter wirelength of the vote nets and of the
rest, and the row and column boundaries crossed by the most vote nets. A
missing file, a snapshot without nets or a netlist without copies fails.
"""
import json
import re
import sys

from check_floorplan import copy_instances

WIRES_PER_BOUNDARY = 84
COLUMNS, ROWS = 126, 95


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: report_votes.py SYNTH_JSON SNAPSHOT_JSON")
    try:
        synth = json.load(open(sys.argv[1]))
        snapshot = json.load(open(sys.argv[2]))
    except (OSError, json.JSONDecodeError) as error:
        sys.exit(f"report_votes: {error}")
    if not snapshot.get("nets"):
        sys.exit("report_votes: the snapshot holds no nets")

    instances = set(copy_instances(synth))
    if not instances:
        sys.exit("report_votes: no triplicated copy in the netlist")

    # Cell locations and copies
    cells = next(iter(snapshot["modules"].values()))["cells"]
    where = {}
    for name, cell in cells.items():
        match = re.match(r"X(\d+)/Y(\d+)/", cell.get("attributes", {}).get("NEXTPNR_BEL", ""))
        if match:
            where[name] = (int(match.group(1)), int(match.group(2)))

    def copy_of(name):
        parts = name.split(".")
        for length in range(len(parts) - 1, 0, -1):
            prefix = ".".join(parts[:length])
            if prefix in instances:
                group, index = prefix.rsplit("_", 1)
                return group, int(index)
        return None

    # Nets
    votes = {}
    extents = {}
    vote_length = other_length = 0
    row_crossings = [0] * ROWS
    column_crossings = [0] * COLUMNS
    for ends in snapshot["nets"].values():
        points = [where[cell] for cell, _ in ends if cell in where]
        if len(points) < 2:
            continue
        x0, x1 = min(p[0] for p in points), max(p[0] for p in points)
        y0, y1 = min(p[1] for p in points), max(p[1] for p in points)
        copies = {}
        for cell, _ in ends:
            found = copy_of(cell)
            if found:
                copies.setdefault(found[0], set()).add(found[1])
        groups = sorted(group for group, indices in copies.items() if len(indices) > 1)
        if not groups:
            other_length += (x1 - x0) + (y1 - y0)
            continue
        vote_length += (x1 - x0) + (y1 - y0)
        for y in range(y0, y1):
            row_crossings[y] += 1
        for x in range(x0, x1):
            column_crossings[x] += 1
        for group in groups:
            votes[group] = votes.get(group, 0) + 1

    # Copy extents
    for name, (x, y) in where.items():
        found = copy_of(name)
        if found:
            box = extents.setdefault(found, [x, y, x, y])
            box[0], box[1] = min(box[0], x), min(box[1], y)
            box[2], box[3] = max(box[2], x), max(box[3], y)

    # Report
    print(f"{'group':<44} {'votes':>6} {'across':>7} {'extent':>7} {'share':>6}")
    for group in sorted(votes):
        boxes = [extents[(group, index)] for index in range(3) if (group, index) in extents]
        if len(boxes) < 2:
            continue
        stacked_in_rows = (max(b[1] for b in boxes) - min(b[1] for b in boxes)
                           >= max(b[0] for b in boxes) - min(b[0] for b in boxes))
        if stacked_in_rows:
            extent = max(b[2] for b in boxes) - min(b[0] for b in boxes) + 1
        else:
            extent = max(b[3] for b in boxes) - min(b[1] for b in boxes) + 1
        share = votes[group] / (WIRES_PER_BOUNDARY * extent)
        across = "rows" if stacked_in_rows else "columns"
        print(f"{group:<44} {votes[group]:>6} {across:>7} {extent:>7} {share:>6.0%}")
    row = max(range(ROWS), key=lambda y: row_crossings[y])
    column = max(range(COLUMNS), key=lambda x: column_crossings[x])
    print(f"vote nets {sum(votes.values())}, wirelength {vote_length}; other nets {other_length}")
    print(f"most vote nets across a row boundary: {row_crossings[row]} between rows {row} and {row + 1}")
    print(f"most vote nets across a column boundary: {column_crossings[column]} "
          f"between columns {column} and {column + 1}")


if __name__ == "__main__":
    main()
