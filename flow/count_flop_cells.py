#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# count_flop_cells.py
# Logic cells that carry only a flip-flop
# ---------------------------------------------------------------------------
"""Usage: count_flop_cells.py PLACED_OR_PACKED_JSON

A logic cell is one LUT and one flip-flop of a slice (SLICEA.K0 with
SLICEA.FF0, and so on). The placed netlist written by nextpnr-ecp5 gives the
bel of every cell, so a logic cell whose flip-flop is bound and whose LUT
is free carries only a flip-flop. A netlist written after packing alone has
no bels. There the flip-flops that the packer did not pair with the LUT or
carry cell driving them (data over M, SD "0") are counted instead, which is
what each such flip-flop costs when the placer cannot fill its LUT. Each
cell is counted by unit and by what drives the flip-flop's data input.

A flip-flop fed by a flip-flop of the same clock, enable and LSR that feeds
nothing else is one stage of a delay line, and the stages from the third on
are counted by unit, because a distributed RAM can hold such a line. Lines
of one unit with the same control and depth are grouped four to a
TRELLIS_DPR16X4, which the packer turns into six logic cells (four DPRAM
and two RAMW), and the flip-flops and logic cells of such a change are
given, address counters not included.
"""
import json
import re
import sys
from collections import Counter, defaultdict

UNIT_PATTERNS = (
    (r"^lane\[\d\]\.lane\.predictor\.", "lane predictor and quantizer"),
    (r"^lane\[\d\]\.lane\.coder\.", "lane coder and bit packer"),
    (r"^lane\[\d\]\.lane\.ctrl\.", "lane controller"),
    (r"^lane\[\d\]\.lane\.in_fifo\.", "lane input FIFO"),
    (r"^lane\[\d\]\.", "lane, other"),
    (r"^receiver\.", "tap receivers"),
    (r"^packetizer\.", "packetizer and downlink"),
    (r"^host\.", "host port and registers"),
    (r"^supervisor\.", "clock and reset supervisor"),
)


def unit_of(name):
    for pattern, unit in UNIT_PATTERNS:
        if re.match(pattern, name):
            return unit
    return "top level and packer cells"


def source_of(kind):
    if kind == "DP16KD":
        return "block RAM output"
    if kind in ("MULT18X18D", "ALU54B"):
        return "multiplier output"
    if kind == "TRELLIS_FF":
        return "flip-flop"
    if kind == "TRELLIS_COMB":
        return "LUT, carry or RAM output (routed to M)"
    if kind is None:
        return "constant or unconnected"
    return f"{kind} output"


def main():
    if len(sys.argv) != 2:
        sys.exit("usage: count_flop_cells.py PLACED_OR_PACKED_JSON")
    try:
        design = json.load(open(sys.argv[1]))
    except (OSError, json.JSONDecodeError) as error:
        sys.exit(f"count_flop_cells: {error}")
    top = next(iter(design["modules"].values()))
    cells = top["cells"]

    # Drivers and loads of every bit
    driver = {}
    loads = Counter()
    for name, cell in cells.items():
        for port, bits in cell["connections"].items():
            direction = cell["port_directions"].get(port)
            for bit in bits:
                if not isinstance(bit, int):
                    continue
                if direction == "output":
                    driver[bit] = (name, cell["type"], port)
                else:
                    loads[bit] += 1

    def data_bit(cell):
        bits = cell["connections"].get("DI") or cell["connections"].get("M") or []
        return bits[0] if bits and isinstance(bits[0], int) else None

    # Logic cells by bel
    used = {}
    for name, cell in cells.items():
        bel = cell.get("attributes", {}).get("NEXTPNR_BEL", "")
        match = re.match(r"(X\d+/Y\d+/SLICE[A-D])\.(K|FF)([01])$", bel)
        if match:
            used.setdefault((match.group(1), match.group(3)), {})[match.group(2)] = name
    flops = [name for name, cell in cells.items() if cell["type"] == "TRELLIS_FF"]
    if used:
        only = {parts["FF"] for parts in used.values() if "FF" in parts and "K" not in parts}
        heading = (f"{len(used)} logic cells used, "
                   f"{sum('FF' in parts for parts in used.values())} with a flip-flop, "
                   f"{len(only)} carry only a flip-flop")
    elif flops:
        only = {name for name in flops if cells[name]["parameters"].get("SD", "").strip() == "0"}
        heading = (f"packed netlist without placement: {len(flops)} flip-flops, "
                   f"{len(flops) - len(only)} paired with their driver, {len(only)} not paired")
    else:
        sys.exit("count_flop_cells: no flip-flop in the netlist")

    by_unit = Counter()
    by_source = defaultdict(Counter)
    for name in only:
        source = driver.get(data_bit(cells[name]))
        unit = unit_of(name)
        by_unit[unit] += 1
        by_source[unit][source_of(source[1] if source else None)] += 1

    # Delay lines
    def control(cell):
        return tuple(tuple(cell["connections"].get(port, [])) for port in ("CLK", "CE", "LSR"))

    previous = {}
    for name, cell in cells.items():
        if cell["type"] != "TRELLIS_FF":
            continue
        source = driver.get(data_bit(cell))
        if source and source[1] == "TRELLIS_FF" and loads[data_bit(cell)] == 1 \
                and control(cells[source[0]]) == control(cell):
            previous[name] = source[0]
    depth = {}
    for name in previous:
        chain = [name]
        while chain[-1] in previous and chain[-1] not in depth:
            chain.append(previous[chain[-1]])
        base = depth.get(chain[-1], 0)
        for stage, member in enumerate(reversed(chain)):
            depth.setdefault(member, base + stage)
    line_flops = defaultdict(Counter)
    for name, stage in depth.items():
        if stage >= 2:
            line_flops[unit_of(name)]["stages"] += 1
            line_flops[unit_of(name)]["only"] += name in only

    # Lines as distributed RAM
    ends = {name for name in depth} - set(previous.values())
    groups = Counter()
    for name in ends:
        if depth[name] >= 2:
            groups[(unit_of(name), control(cells[name]), depth[name] + 1)] += 1
    ram = defaultdict(Counter)
    for (unit, _, length), lines in groups.items():
        ram[unit]["lines"] += lines
        ram[unit]["flops"] += lines * length
        ram[unit]["cells"] += 6 * -(-lines // 4)

    print(heading)
    print()
    print(f"{'Unit':<34} {'FF only':>8}  Data input driven by")
    for unit, count in by_unit.most_common():
        detail = ", ".join(f"{source} {n}" for source, n in by_source[unit].most_common())
        print(f"{unit:<34} {count:>8}  {detail}")
    print()
    print("Delay-line stages from the third on (same clock, enable and LSR, one load each):")
    print(f"  {'Unit':<32} {'stages':>8} {'FF only':>8} {'lines':>8} {'line FFs':>9} {'RAM cells':>10}")
    for unit, counts in sorted(line_flops.items(), key=lambda item: -item[1]["stages"]):
        print(f"  {unit:<32} {counts['stages']:>8} {counts['only']:>8} {ram[unit]['lines']:>8} "
              f"{ram[unit]['flops']:>9} {ram[unit]['cells']:>10}")
    total = Counter()
    for counts in ram.values():
        total.update(counts)
    print(f"  {'Total':<32} {sum(c['stages'] for c in line_flops.values()):>8} "
          f"{sum(c['only'] for c in line_flops.values()):>8} {total['lines']:>8} "
          f"{total['flops']:>9} {total['cells']:>10}")

if __name__ == "__main__":
    main()
