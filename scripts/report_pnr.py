#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# report_pnr.py
# Summarize a nextpnr-ecp5 report and log
# ---------------------------------------------------------------------------
"""Prints utilization, Fmax per clock and the worst paths of one run.

Exits nonzero when the report, the log or nextpnr's exit line in
nextpnr.out is missing or unreadable, when nextpnr exited nonzero or logged
an error, when a clock section is absent, or when any clock misses its
constraint. The figures of a failed run are still printed.
"""
import json
import re
import sys
from pathlib import Path

RESOURCES = ["TRELLIS_COMB", "TRELLIS_FF", "TRELLIS_RAMW", "DP16KD",
             "MULT18X18D", "ALU54B", "EHXPLLL", "ECLKSYNCB", "CLKDIVF",
             "IDDRX2F", "ODDRX2F", "DELAYF", "TRELLIS_IO", "DCCA"]


def fail(message):
    print(f"report_pnr: {message}", file=sys.stderr)
    sys.exit(1)


def path_summary(path):
    steps = path["path"]
    total = sum(step["delay"] for step in steps)
    logic = sum(step["delay"] for step in steps if step["type"] == "logic")
    levels = sum(1 for step in steps if step["type"] == "logic")
    start = steps[0]["from"]["cell"]
    end = steps[-1]["to"]["cell"]
    return total, logic, levels, start, end


def main():
    if len(sys.argv) != 2:
        fail("usage: report_pnr.py RUN_DIR")
    run = Path(sys.argv[1])
    report_file = run / "report.json"
    log_file = run / "pnr.log"
    exit_file = run / "nextpnr.out"
    if not log_file.is_file():
        fail(f"missing {log_file}")
    log = log_file.read_text(errors="replace")
    errors = [line for line in log.splitlines() if line.startswith("ERROR")]

    # nextpnr's own verdict
    problems = []
    exits = re.findall(r"^nextpnr exit (\d+)$",
                       exit_file.read_text(errors="replace") if exit_file.is_file() else "", re.M)
    if not exits:
        problems.append(f"no exit status of nextpnr in {exit_file}")
    elif exits[-1] != "0":
        problems.append(f"nextpnr exited with {exits[-1]}")
    problems += [f"nextpnr logged {line}" for line in errors]
    if not report_file.is_file():
        fail(f"missing {report_file}; " + "; ".join(problems or ["no error line"]))
    try:
        report = json.loads(report_file.read_text())
    except json.JSONDecodeError as error:
        fail(f"unreadable {report_file}: {error}")
    for key in ("utilization", "fmax", "critical_paths"):
        if key not in report:
            fail(f"report has no '{key}' section")

    print(f"Run {run.name}")
    print()
    print(f"{'Resource':<14} {'Used':>8} {'Available':>10} {'Share':>7}")
    for name in RESOURCES:
        entry = report["utilization"].get(name)
        if entry is None:
            continue
        share = 100.0 * entry["used"] / entry["available"] if entry["available"] else 0.0
        print(f"{name:<14} {entry['used']:>8} {entry['available']:>10} {share:>6.1f}%")

    print()
    print(f"{'Clock':<40} {'Fmax MHz':>9} {'Target':>8}  Result")
    missed = []
    if not report["fmax"]:
        fail("report lists no clock")
    for clock, entry in sorted(report["fmax"].items()):
        result = "met" if entry["achieved"] >= entry["constraint"] else "MISSED"
        if result != "met":
            missed.append(clock)
        print(f"{clock:<40} {entry['achieved']:>9.2f} {entry['constraint']:>8.2f}  {result}")

    print()
    print("Worst paths")
    for path in report["critical_paths"][:6]:
        total, logic, levels, start, end = path_summary(path)
        print(f"  {path['from']} -> {path['to']}: {total:.2f} ns "
              f"({logic:.2f} ns logic, {levels} cells)")
        print(f"    from {start}")
        print(f"    to   {end}")

    cross = re.findall(r"Info: Clock '([^']+)' -> '([^']+)'", log)
    if cross:
        print()
        print("Cross-clock path sections in the log: " +
              ", ".join(f"{a} -> {b}" for a, b in sorted(set(cross))))

    if missed:
        problems.append("clocks missed: " + ", ".join(missed))
    if problems:
        fail("; ".join(problems))


if __name__ == "__main__":
    main()
