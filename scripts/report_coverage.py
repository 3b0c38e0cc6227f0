#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# report_coverage.py
# Line coverage of the RTL from Verilator runs
# ---------------------------------------------------------------------------
"""Merges the coverage data of the testbench runs and reports RTL lines.

Usage: report_coverage.py FOLDER [--info FILE] [--goal PERCENT]

FOLDER is searched for *.coverage.dat files (written by tb/run.py under
HSI_COVERAGE), or FOLDER is an lcov info file that is read directly. Only
files under rtl/ count. A file of rtl/ with procedural blocks that has no
coverage points at all fails the check, as do missing data and a total below
the goal.
"""
import argparse
import re
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent


def merge(folder, info):
    data = sorted(str(p) for p in Path(folder).rglob("*.coverage.dat"))
    if not data:
        raise SystemExit(f"report_coverage: no coverage data under {folder}")
    result = subprocess.run(["verilator_coverage", "--write-info", str(info)] + data,
                            capture_output=True, text=True)
    if result.returncode != 0 or not Path(info).is_file():
        raise SystemExit("report_coverage: verilator_coverage failed\n" + result.stderr[-1000:])
    return len(data)


def read_info(info):
    lines = {}
    current = None
    for text in Path(info).read_text().splitlines():
        if text.startswith("SF:"):
            current = lines.setdefault(text[3:], {})
        elif text.startswith("DA:") and current is not None:
            number, hits = text[3:].split(",")[:2]
            current[int(number)] = max(current.get(int(number), 0), int(hits))
        elif text == "end_of_record":
            current = None
        elif text and not re.match(r"[A-Z]+:", text):
            raise SystemExit(f"report_coverage: unparsed line in {info}: {text}")
    return lines


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("source")
    parser.add_argument("--info", help="merged lcov file to write")
    parser.add_argument("--goal", type=float, default=90.0)
    args = parser.parse_args()

    source = Path(args.source)
    if source.is_dir():
        info = Path(args.info or source / "coverage.info")
        runs = merge(source, info)
    elif source.is_file():
        info, runs = source, 0
    else:
        raise SystemExit(f"report_coverage: {source} not found")

    per_file = {}
    for name, hits in read_info(info).items():
        match = re.search(r"(^|/)(rtl/.+\.sv)$", name)
        if match:
            entry = per_file.setdefault(match.group(2), {})
            for number, count in hits.items():
                entry[number] = max(entry.get(number, 0), count)
    if not per_file:
        raise SystemExit(f"report_coverage: no RTL file in {info}")

    # Files without coverage points
    # Verilator counts lines of procedural blocks only, so a file of
    # continuous assignments and instances has none and is listed apart.
    status = 0
    for path in sorted((ROOT / "rtl").rglob("*.sv")):
        relative = str(path.relative_to(ROOT))
        if relative in per_file:
            continue
        if re.search(r"\balways\w*\b", path.read_text()):
            print(f"{relative:45s} no coverage points")
            status = 1
        else:
            print(f"{relative:45s} no procedural lines, not counted")

    # Report
    covered = total = 0
    print(f"{'File':45s} {'Lines':>6s} {'Hit':>6s} {'Cover':>7s}")
    for relative in sorted(per_file):
        hits = per_file[relative]
        hit = sum(1 for count in hits.values() if count > 0)
        covered += hit
        total += len(hits)
        print(f"{relative:45s} {len(hits):6d} {hit:6d} {100.0 * hit / max(1, len(hits)):6.1f} %")
    percent = 100.0 * covered / max(1, total)
    print(f"{'Total':45s} {total:6d} {covered:6d} {percent:6.1f} %")
    if runs:
        print(f"merged {runs} coverage files")
    if total == 0 or percent < args.goal:
        print(f"report_coverage: line coverage {percent:.1f} % is below the goal of {args.goal:.0f} %")
        status = 1
    sys.exit(status)


if __name__ == "__main__":
    main()
