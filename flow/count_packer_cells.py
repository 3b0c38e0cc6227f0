#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# count_packer_cells.py
# Logic cells of a packed netlist by mode and origin
# ---------------------------------------------------------------------------
"""Usage: count_packer_cells.py PACKED_JSON

The netlist is written by nextpnr-ecp5 --pack-only --write (or after
placement). Every TRELLIS_COMB is counted by mode. The CCU2C cells that the
packer adds itself (named $nextpnr_CCU2C_<n>) are sorted by what they do
and by the unit of the chain they serve:

  feed-in, constant   carry-in of a chain tied to 0 or 1
  feed-in, logic      carry-in of a chain driven by logic
  feed-out, read      last carry-out of a chain, read by logic
  feed-out, unread    last carry-out of a chain that nothing reads
  pass-out            a chain split by the packer

The script exits nonzero on a file it cannot read or a netlist without
TRELLIS_COMB cells.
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
PACKER_CARRY = re.compile(r"^(\$nextpnr_CCU2C_\d+)\$CCU2_COMB([01])$")


def unit_of(name):
    for pattern, unit in UNIT_PATTERNS:
        if re.match(pattern, name):
            return unit
    return "top level"


def main():
    if len(sys.argv) != 2:
        sys.exit("usage: count_packer_cells.py PACKED_JSON")
    try:
        design = json.load(open(sys.argv[1]))
        cells = next(iter(design["modules"].values()))["cells"]
    except (OSError, ValueError, KeyError, StopIteration) as error:
        sys.exit(f"count_packer_cells: {error}")

    # Drivers and readers of every bit
    driver = {}
    readers = defaultdict(list)
    for name, cell in cells.items():
        for port, bits in cell["connections"].items():
            output = cell["port_directions"].get(port) == "output"
            for bit in bits:
                if isinstance(bit, int):
                    if output:
                        driver[bit] = (name, port)
                    else:
                        readers[bit].append((name, port))

    def bit_of(cell, port):
        bits = cell["connections"].get(port) or []
        return bits[0] if bits and isinstance(bits[0], int) else None

    # Modes
    modes = Counter()
    for cell in cells.values():
        if cell["type"] == "TRELLIS_COMB":
            modes[cell["parameters"].get("MODE", "LOGIC")] += 1
    if not modes:
        sys.exit("count_packer_cells: no TRELLIS_COMB cell in the netlist")

    # Cells the packer added to carry chains
    pairs = defaultdict(dict)
    for name, cell in cells.items():
        match = PACKER_CARRY.match(name)
        if match:
            pairs[match.group(1)][match.group(2)] = cell
    kinds = Counter()
    by_unit = defaultdict(Counter)
    for base, halves in pairs.items():
        first, second = halves.get("0"), halves.get("1")
        if first is None or second is None:
            sys.exit(f"count_packer_cells: {base} lacks a half")
        carry_out = bit_of(second, "FCO")
        carry_in = bit_of(first, "FCI")
        if second["parameters"].get("CCU2_INJECT1") == "YES":
            source = driver.get(bit_of(first, "A"), ("", ""))[0]
            kind = "feed-in, constant" if source in ("$PACKER_GND", "$PACKER_VCC") else "feed-in, logic"
            served = readers.get(carry_out, [("", "")])[0][0]
        elif carry_out is not None and readers.get(carry_out):
            kind = "pass-out"
            served = driver.get(carry_in, ("", ""))[0]
        else:
            kind = "feed-out, read" if readers.get(bit_of(first, "F")) else "feed-out, unread"
            served = driver.get(carry_in, ("", ""))[0]
        kinds[kind] += 2
        by_unit[unit_of(served)][kind] += 2

    total = sum(modes.values())
    print(f"{total} TRELLIS_COMB: " + ", ".join(f"{mode} {count}" for mode, count in modes.most_common()))
    print(f"{len(pairs)} CCU2C added by the packer, {2 * len(pairs)} TRELLIS_COMB "
          f"({100.0 * 2 * len(pairs) / total:.1f} %)")
    print()
    columns = ("feed-in, constant", "feed-in, logic", "feed-out, read", "feed-out, unread", "pass-out")
    print(f"{'Unit':<30}" + "".join(f"{column:>18}" for column in columns) + f"{'total':>8}")
    for unit, counts in sorted(by_unit.items(), key=lambda item: -sum(item[1].values())):
        print(f"{unit:<30}" + "".join(f"{counts[column]:>18}" for column in columns)
              + f"{sum(counts.values()):>8}")
    print(f"{'Total':<30}" + "".join(f"{kinds[column]:>18}" for column in columns)
          + f"{sum(kinds.values()):>8}")


if __name__ == "__main__":
    main()
