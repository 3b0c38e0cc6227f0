#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# check_tmr_selftest.py
# Shows check_tmr.py failing on bad netlists
# ---------------------------------------------------------------------------
"""Runs check_tmr.py on good and bad inputs and fails unless each verdict
is the expected one.

The lane controller is synthesized three ways: with the copies kept, with
keep_hierarchy removed so that synth_ecp5 flattens the copies and opt_merge
merges them, and with read_slang flattening at elaboration. The merged
netlist must also have lost at least one copy's worth of flip-flops apart
from that copy's own wait count, so that the check is seen to fail on copies
that really merged. Each copy's own wait count cannot merge.
"""
import json
import os
import pathlib
import subprocess
import sys
import tempfile

ROOT = pathlib.Path(__file__).resolve().parent.parent
CHECK = ROOT / "scripts" / "check_tmr.py"
SOURCES = [ROOT / "rtl" / "common" / "hsi_pkg.sv",
           ROOT / "rtl" / "common" / "hsi_vote.sv",
           ROOT / "rtl" / "common" / "hsi_copy_reg.sv",
           ROOT / "rtl" / "lane" / "hsi_lane_ctrl.sv"]
TOP = "hsi_lane_ctrl"
WAIT_BITS = 17

failures = []


def expect(label, ok, detail=""):
    print(f"{'ok  ' if ok else 'FAIL'} {label}")
    if not ok:
        failures.append(label)
        if detail:
            print(detail)


def run_check(path, table=None):
    command = [sys.executable, str(CHECK), str(path)]
    if table:
        command += ["--table", str(table)]
    result = subprocess.run(command, capture_output=True, text=True, timeout=300)
    return result.returncode, result.stdout + result.stderr


def synthesize(work, name, read_options, before_synth):
    netlist = work / f"{name}.json"
    sources = " ".join(str(path) for path in SOURCES)
    script = "\n".join([f"read_slang {read_options} {sources} --top {TOP}",
                        *before_synth,
                        f"synth_ecp5 -top {TOP} -nowidelut",
                        f"write_json {netlist}"])
    (work / f"{name}.ys").write_text(script + "\n")
    result = subprocess.run(["yosys", "-q", "-l", str(work / f"{name}.log"),
                             "-s", str(work / f"{name}.ys")],
                            capture_output=True, text=True, timeout=1200)
    if result.returncode != 0 or not netlist.exists():
        sys.exit(f"check_tmr_selftest: yosys failed for {name}, see {work}/{name}.log")
    return netlist


def total_flops(path):
    data = json.loads(path.read_text())
    top = data["modules"][TOP]
    total = 0
    for cell in top["cells"].values():
        kind = cell["type"]
        if kind == "TRELLIS_FF":
            total += 1
        elif kind in data["modules"]:
            total += sum(1 for inner in data["modules"][kind]["cells"].values()
                         if inner["type"] == "TRELLIS_FF")
    return total


def main():
    work = pathlib.Path(tempfile.mkdtemp(prefix="check_tmr_", dir=os.environ.get("TMPDIR")))

    # Inputs that are not netlists
    code, text = run_check(work / "missing.json")
    expect("missing file fails", code != 0, text)

    bad = work / "bad.json"
    bad.write_text('{"modules": {"top": ')
    code, text = run_check(bad)
    expect("unparsable file fails", code != 0, text)

    plain = work / "plain.json"
    plain.write_text(json.dumps({"modules": {"top": {"attributes": {"top": "1"},
                                                     "cells": {}}}}))
    code, text = run_check(plain)
    expect("netlist without groups fails", code != 0 and "no triplicated group" in text, text)

    # Copies kept
    kept = synthesize(work, "kept", "--keep-hierarchy", [])
    code, text = run_check(kept)
    expect("kept copies pass", code == 0, text)

    # Group table of the lane controller alone
    def table(name, rows):
        path = work / f"{name}.rst"
        rule = "==========  ========================  ======  ===========  ====="
        path.write_text("\n".join(
            [rule, "Group       Module                    Groups  Protection   Bits", rule]
            + [f"{group:<10}  {module:<24}  {count:<6}  {kind:<11}  8" for group, module, count, kind in rows]
            + [rule, ""]))
        return path

    listed = table("listed", [("ctrl", "``hsi_lane_ctrl_copy``", 1, "triplicated"),
                              ("sample", "``hsi_lane``", 1, "datapath")])
    code, text = run_check(kept, listed)
    expect("group table that matches passes", code == 0, text)

    extra = table("extra", [("ctrl", "``hsi_lane_ctrl_copy``", 1, "triplicated"),
                            ("walk", "``hsi_walk_copy``", 1, "triplicated")])
    code, text = run_check(kept, extra)
    expect("group of the table missing from the netlist fails",
           code != 0 and "hsi_walk_copy: 0 groups" in text, text)

    unlisted = table("unlisted", [("walk", "``hsi_walk_copy``", 1, "triplicated")])
    code, text = run_check(kept, unlisted)
    expect("netlist group missing from the table fails",
           code != 0 and "none in the table" in text, text)

    code, text = run_check(kept, work / "missing.rst")
    expect("missing table fails", code != 0, text)

    notable = work / "notable.rst"
    notable.write_text("No table here.\n")
    code, text = run_check(kept, notable)
    expect("document without the table fails", code != 0 and "no table" in text, text)

    # One copy short of a flip-flop
    data = json.loads(kept.read_text())
    copy = next(name for name in data["modules"] if name.startswith("hsi_lane_ctrl_copy$")
                and name.endswith("copy_1"))
    cells = data["modules"][copy]["cells"]
    victim = next(name for name, cell in cells.items() if cell["type"] == "TRELLIS_FF")
    del cells[victim]
    short = work / "short.json"
    short.write_text(json.dumps(data))
    code, text = run_check(short)
    expect("copy short of a flip-flop fails", code != 0 and "unequal" in text, text)

    # Copies flattened and merged by synth_ecp5
    merged = synthesize(work, "merged", "--keep-hierarchy",
                        ["setattr -mod -unset keep_hierarchy",
                         "setattr -unset keep_hierarchy"])
    code, text = run_check(merged)
    expect("merged copies fail", code != 0 and "was flattened" in text, text)
    kept_flops = total_flops(kept)
    merged_flops = total_flops(merged)
    copy_flops = sum(1 for cell in cells.values() if cell["type"] == "TRELLIS_FF") + 1
    print(f"     flip-flops kept {kept_flops}, merged {merged_flops}, one copy {copy_flops}, "
          f"wait count {WAIT_BITS}")
    expect("merged netlist lost a copy apart from its wait count",
           kept_flops - merged_flops >= copy_flops - WAIT_BITS)

    # Hierarchy dropped by read_slang
    elaborated = synthesize(work, "elaborated", "", [])
    code, text = run_check(elaborated)
    expect("hierarchy lost at elaboration fails",
           code != 0 and "no triplicated group" in text, text)

    if failures:
        sys.exit(f"check_tmr_selftest: {len(failures)} unexpected verdicts, files in {work}")
    print("check_tmr_selftest: check_tmr.py failed on every bad netlist")


if __name__ == "__main__":
    main()
