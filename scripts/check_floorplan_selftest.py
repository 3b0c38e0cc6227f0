#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# check_floorplan_selftest.py
# Floorplan script and check on a small design
# ---------------------------------------------------------------------------
"""Places three kept copies and a shared adder registered in each copy.

Usage: check_floorplan_selftest.py [FLOORPLAN_SCRIPT]

With the copy inputs buffered (flow/buffer_copy_inputs.py) and the floorplan
the placement must succeed with both placers, every cell of the copies must
be fixed, the packer's carry cells included, and check_floorplan.py must
pass. The same holds for three copies that each hold a block RAM and two
distributed RAMs (tests/cases/floorplan/copies_ram.sv), and for three copies
that each hold a kept select module (tests/cases/floorplan/copies_nested.sv),
whose cells must be fixed with their copy. Without
the buffers the floorplan must stop with a cell tied to two regions. Without
the floorplan check_floorplan.py must fail, because the placer puts the
copies side by side. flow/lock_placement.py must keep every bel of the
free placement when it is routed again, and must stop on a placement of
another netlist (the unbuffered one).
"""
import json
import os
import re
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
OUT = ROOT / "build" / "floorplan-selftest"
DEVICE = ["--85k", "--package", "CABGA554", "--speed", "7", "--out-of-context"]


def run(command, log, environment=None):
    result = subprocess.run(command, cwd=ROOT, capture_output=True, text=True, timeout=600,
                            env=environment)
    (OUT / log).write_text(result.stdout + result.stderr)
    return result.returncode, result.stdout + result.stderr


def main():
    floorplan = sys.argv[1] if len(sys.argv) > 1 else "flow/floorplan.py"
    OUT.mkdir(parents=True, exist_ok=True)
    netlist = OUT / "copies.json"
    buffered = OUT / "copies-buffered.json"
    code, _ = run(["yosys", "-q", "-p", "read_slang --keep-hierarchy tests/cases/floorplan/copies.sv "
                   f"--top copies; synth_ecp5 -nowidelut -top copies -json {netlist}"], "synth.log")
    if code != 0:
        sys.exit("check_floorplan_selftest: synthesis failed")
    code, text = run([sys.executable, "flow/buffer_copy_inputs.py", str(netlist), str(buffered)], "buffer.log")
    if code != 0 or "16 copy input bits buffered" not in text:
        sys.exit("check_floorplan_selftest: buffering of the shared adder failed (buffer.log)")

    failures = []
    for placer in ("static", "heap"):
        placed = OUT / f"placed-floorplan-{placer}.json"
        log = f"pnr-floorplan-{placer}.log"
        code, text = run(["nextpnr-ecp5"] + DEVICE + ["--json", str(buffered), "--placer", placer,
                          "--pre-place", floorplan, "--write", str(placed)], log)
        fixed = re.search(r"floorplan: (\d+) triplicated groups, (\d+) cells fixed", text)
        if code != 0 or not fixed or not placed.is_file():
            failures.append(f"placement with the floorplan failed ({log})")
            continue
        names = next(iter(json.loads(placed.read_text())["modules"].values()))["cells"]
        copy_cells = sum(1 for name in names if name.startswith("accumulator_"))
        if int(fixed.group(2)) < copy_cells:
            failures.append(f"{fixed.group(2)} cells fixed, {copy_cells} in the copies ({log})")
        code, _ = run([sys.executable, "scripts/check_floorplan.py", str(netlist), str(placed)],
                      f"check-floorplan-{placer}.log")
        if code != 0:
            failures.append(f"check_floorplan fails on the floorplanned placement ({placer} placer)")

    ram_netlist = OUT / "copies-ram.json"
    code, _ = run(["yosys", "-q", "-p", "read_slang --keep-hierarchy tests/cases/floorplan/copies_ram.sv "
                   f"--top copies_ram; synth_ecp5 -nowidelut -top copies_ram -json {ram_netlist}"],
                  "synth-ram.log")
    placed = OUT / "placed-ram.json"
    if code != 0:
        failures.append("synthesis of the RAM copies failed (synth-ram.log)")
    else:
        code, _ = run(["nextpnr-ecp5"] + DEVICE + ["--json", str(ram_netlist), "--placer", "static",
                       "--pre-place", floorplan, "--write", str(placed)], "pnr-ram.log")
        if code != 0 or not placed.is_file():
            failures.append("placement of the RAM copies with the floorplan failed (pnr-ram.log)")
        else:
            code, _ = run([sys.executable, "scripts/check_floorplan.py", str(ram_netlist), str(placed)],
                          "check-ram.log")
            if code != 0:
                failures.append("check_floorplan fails on the floorplanned RAM copies")

    nested_netlist = OUT / "copies-nested.json"
    code, _ = run(["yosys", "-q", "-p", "read_slang --keep-hierarchy tests/cases/floorplan/copies_nested.sv "
                   f"--top copies_nested; synth_ecp5 -nowidelut -top copies_nested -json {nested_netlist}"],
                  "synth-nested.log")
    placed = OUT / "placed-nested.json"
    if code != 0:
        failures.append("synthesis of the nested copies failed (synth-nested.log)")
    else:
        code, text = run(["nextpnr-ecp5"] + DEVICE + ["--json", str(nested_netlist), "--placer", "static",
                          "--pre-place", floorplan, "--write", str(placed)], "pnr-nested.log")
        fixed = re.search(r"floorplan: (\d+) triplicated groups, (\d+) cells fixed", text)
        if code != 0 or not fixed or not placed.is_file():
            failures.append("placement of the nested copies with the floorplan failed (pnr-nested.log)")
        else:
            names = next(iter(json.loads(placed.read_text())["modules"].values()))["cells"]
            copy_cells = sum(1 for name in names if name.startswith("counter_"))
            if int(fixed.group(2)) < copy_cells:
                failures.append(f"{fixed.group(2)} cells fixed, {copy_cells} in the nested copies (pnr-nested.log)")
            code, _ = run([sys.executable, "scripts/check_floorplan.py", str(nested_netlist), str(placed)],
                          "check-nested.log")
            if code != 0:
                failures.append("check_floorplan fails on the floorplanned nested copies")

    code, text = run(["nextpnr-ecp5"] + DEVICE + ["--json", str(netlist), "--pre-place", floorplan],
                     "pnr-unbuffered.log")
    if code == 0 or "is tied to" not in text:
        failures.append("the floorplan did not stop on the unbuffered shared adder (pnr-unbuffered.log)")

    placed = OUT / "placed-free.json"
    code, _ = run(["nextpnr-ecp5"] + DEVICE + ["--json", str(buffered), "--write", str(placed)], "pnr-free.log")
    if code != 0:
        failures.append("placement without the floorplan failed (pnr-free.log)")
    else:
        code, _ = run([sys.executable, "scripts/check_floorplan.py", str(netlist), str(placed)], "check-free.log")
        if code == 0:
            failures.append("check_floorplan passes copies placed without the floorplan")

    # flow/lock_placement.py: the free placement routed again must keep every
    # bel, and a placement of another netlist (the unbuffered one lacks the
    # buffer cells) must stop the run.
    free = OUT / "placed-free.json"
    if free.is_file():
        locked = OUT / "placed-locked.json"
        environment = dict(os.environ, HSI_PLACEMENT=str(free))
        code, text = run(["nextpnr-ecp5"] + DEVICE + ["--json", str(buffered), "--seed", "7",
                          "--pre-place", "flow/lock_placement.py", "--write", str(locked)],
                         "pnr-locked.log", environment)
        if code != 0 or "lock_placement:" not in text or not locked.is_file():
            failures.append("routing the free placement again failed (pnr-locked.log)")
        else:
            def bels(path):
                cells = next(iter(json.loads(path.read_text())["modules"].values()))["cells"]
                return {name: cell["attributes"].get("NEXTPNR_BEL") for name, cell in cells.items()}
            before, after = bels(free), bels(locked)
            moved = [name for name in before if before[name] != after.get(name)]
            if moved or len(before) != len(after):
                failures.append(f"lock_placement moved {len(moved)} cells, e.g. {moved[:3]}")
        code, text = run(["nextpnr-ecp5"] + DEVICE + ["--json", str(netlist), "--pre-place",
                          "flow/lock_placement.py"], "pnr-lock-other.log", environment)
        if code == 0 or "lock_placement: not in" not in text:
            failures.append("lock_placement did not stop on a placement of another netlist "
                            "(pnr-lock-other.log)")

    for failure in failures:
        print(failure)
    if failures:
        sys.exit(1)
    print("floorplan selftest: buffered and floorplanned placement passes, RAM and nested copies pass, "
          "the unbuffered one stops, "
          "free placement fails the check, a locked placement keeps every bel and a placement "
          "of another netlist stops")


if __name__ == "__main__":
    main()
