#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# report_seeds.py
# Place-and-route results of several seeds side by side
# ---------------------------------------------------------------------------
"""Usage: report_seeds.py --committed SEED RUN_DIR...
       report_seeds.py --alone RUN_DIR

Each RUN_DIR is a flow/pnr.sh output folder. A run passes only when its
checks.txt has a pass line for every check of flow/pnr.sh and no other
line, and its status is 0. A missing folder, file or check line fails the
run, and every failing line is printed with the run. The seeds pass when
the committed seed and at least one other seed pass. With --alone the one
run must pass.
"""
import argparse
import re
import sys
from pathlib import Path

CHECKS = ["regions", "sign-off", "nextpnr", "timing", "utilization", "floorplan", "votes",
          "crossings",
          "hold", "pins"]


def read_run(folder):
    reasons = []
    status_file = folder / "status"
    checks_file = folder / "checks.txt"
    summary_file = folder / "summary.txt"
    status = status_file.read_text().strip() if status_file.is_file() else None
    if status is None:
        reasons.append("no status, the run did not finish")
    elif status != "0":
        reasons.append(f"status {status}")

    results = {}
    if checks_file.is_file():
        for line in checks_file.read_text().splitlines():
            name, _, rest = line.partition(" ")
            if name not in CHECKS or name in results:
                reasons.append(f"unexpected line '{line}' in checks.txt")
            results[name] = rest
    else:
        reasons.append("no checks.txt")
    for name in CHECKS:
        if name not in results:
            if checks_file.is_file():
                reasons.append(f"no result for {name}")
        elif results[name] != "pass":
            reasons.append(f"{name} {results[name]}")

    clocks = {}
    if summary_file.is_file():
        for line in summary_file.read_text().splitlines():
            match = re.match(r"(\S+)\s+([\d.]+)\s+([\d.]+)\s+(met|MISSED)$", line)
            if match:
                clocks[match.group(1)] = (float(match.group(2)), float(match.group(3)))
    return not reasons, reasons, clocks


def main():
    parser = argparse.ArgumentParser()
    choice = parser.add_mutually_exclusive_group(required=True)
    choice.add_argument("--committed", type=int)
    choice.add_argument("--alone", action="store_true")
    parser.add_argument("runs", nargs="+")
    args = parser.parse_args()
    if args.alone and len(args.runs) != 1:
        sys.exit("report_seeds: --alone takes one run")

    results = {}
    for run in args.runs:
        folder = Path(run)
        match = re.search(r"seed(\d+)", folder.name)
        if not match:
            sys.exit(f"report_seeds: cannot tell the seed of {folder}")
        results[int(match.group(1))] = read_run(folder)

    names = sorted({name for _, _, clocks in results.values() for name in clocks})
    print("Seed  Result  " + "  ".join(f"{name[-24:]:>24}" for name in names))
    for seed, (ok, reasons, clocks) in sorted(results.items()):
        cells = [f"{clocks[name][0]:>24.2f}" if name in clocks else f"{'-':>24}" for name in names]
        print(f"{seed:<5} {'pass' if ok else 'FAIL':<7} " + "  ".join(cells))
        for reason in reasons:
            print(f"      {reason}")

    if args.alone:
        if not all(ok for ok, _, _ in results.values()):
            sys.exit(f"report_seeds: {args.runs[0]} did not pass")
        print(f"{args.runs[0]} passes")
        return

    committed = results.get(args.committed, (False,))[0]
    others = [seed for seed, (ok, _, _) in results.items() if ok and seed != args.committed]
    if not committed:
        sys.exit(f"report_seeds: the committed seed {args.committed} did not pass")
    if not others:
        sys.exit("report_seeds: no seed other than the committed one passed")
    print(f"committed seed {args.committed} and seeds {others} pass")


if __name__ == "__main__":
    main()
