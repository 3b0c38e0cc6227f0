#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# report_seeds.py
# Place-and-route results of several seeds side by side
# ---------------------------------------------------------------------------
"""Usage: report_seeds.py --committed SEED RUN_DIR...

Each RUN_DIR is a flow/pnr.sh output folder (status, summary.txt). Passes
when the committed seed and at least one other seed passed every check of
flow/pnr.sh. A folder without a status or summary counts as failed.
"""
import argparse
import re
import sys
from pathlib import Path


def read_run(folder):
    status_file = folder / "status"
    summary_file = folder / "summary.txt"
    status = status_file.read_text().strip() if status_file.is_file() else "none"
    clocks = {}
    if summary_file.is_file():
        for line in summary_file.read_text().splitlines():
            match = re.match(r"(\S+)\s+([\d.]+)\s+([\d.]+)\s+(met|MISSED)$", line)
            if match:
                clocks[match.group(1)] = (float(match.group(2)), float(match.group(3)))
    return status == "0" and bool(clocks), status, clocks


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--committed", type=int, required=True)
    parser.add_argument("runs", nargs="+")
    args = parser.parse_args()

    results = {}
    for run in args.runs:
        folder = Path(run)
        match = re.search(r"seed(\d+)$", folder.name)
        if not match:
            sys.exit(f"report_seeds: cannot tell the seed of {folder}")
        results[int(match.group(1))] = read_run(folder)

    names = sorted({name for _, _, clocks in results.values() for name in clocks})
    print("Seed  Result  " + "  ".join(f"{name[-24:]:>24}" for name in names))
    for seed, (ok, status, clocks) in sorted(results.items()):
        cells = [f"{clocks[name][0]:>24.2f}" if name in clocks else f"{'-':>24}" for name in names]
        label = "pass" if ok else f"FAIL({status})"
        print(f"{seed:<5} {label:<7} " + "  ".join(cells))

    committed = results.get(args.committed, (False,))[0]
    others = [seed for seed, (ok, _, _) in results.items() if ok and seed != args.committed]
    if not committed:
        sys.exit(f"report_seeds: the committed seed {args.committed} did not pass")
    if not others:
        sys.exit("report_seeds: no seed other than the committed one passed")
    print(f"committed seed {args.committed} and seeds {others} pass")


if __name__ == "__main__":
    main()
