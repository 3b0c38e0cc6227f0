#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# check_post_route_selftest.py
# Multiplier timing of flow/post_route.py against nextpnr
# ---------------------------------------------------------------------------
"""Usage: check_post_route_selftest.py [POST_ROUTE_SCRIPT]

Routes tests/cases/post_route/mult.sv out of context in three forms.

With the output register alone and with input and output registers, as the
predictor's multipliers use them, the worst setup slack in setup.json must
give the same period as nextpnr's Fmax for the clock, within 0.02 ns. With a
pipeline register, which flow/post_route.py does not model, the script must
stop the run.
"""
import json
import os
import re
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
OUT = ROOT / "build" / "post-route-selftest"
SOURCE = "tests/cases/post_route/mult.sv"
DEVICE = ["--85k", "--package", "CABGA554", "--speed", "7", "--out-of-context"]
FREQ_MHZ = 300.0


def run(command, log, environment=None):
    result = subprocess.run(command, cwd=ROOT, capture_output=True, text=True, timeout=600,
                            env=environment)
    (OUT / log).write_text(result.stdout + result.stderr)
    return result.returncode, result.stdout + result.stderr


def main():
    script = sys.argv[1] if len(sys.argv) > 1 else "flow/post_route.py"
    OUT.mkdir(parents=True, exist_ok=True)
    datdir = subprocess.run(["yosys-config", "--datdir"], capture_output=True, text=True,
                            check=True).stdout.strip()
    failures = []
    for reg_in, reg_pipe, modelled in ((0, 0, True), (1, 0, True), (0, 1, False)):
        tag = f"in{reg_in}-pipe{reg_pipe}"
        run_dir = OUT / tag
        run_dir.mkdir(exist_ok=True)
        netlist = run_dir / "mult.json"
        code, _ = run(["yosys", "-q", "-p",
                       f"read_slang {SOURCE} --top mult_case -G REG_IN={reg_in} -G REG_PIPE={reg_pipe} "
                       f"-v {datdir}/ecp5/cells_bb.v; synth_ecp5 -nowidelut -top mult_case -json {netlist}"],
                      f"{tag}-synth.log")
        if code != 0:
            failures.append(f"{tag}: synthesis failed")
            continue
        setup = run_dir / "setup.json"
        setup.unlink(missing_ok=True)
        environment = {"HSI_RUN_DIR": str(run_dir), "HSI_NETLIST": str(netlist), "PATH": os.environ.get("PATH", "")}
        code, text = run(["nextpnr-ecp5"] + DEVICE + ["--json", str(netlist), "--freq", str(FREQ_MHZ),
                          "--timing-allow-fail", "--post-route", script],
                         f"{tag}-pnr.log", environment)
        if not modelled:
            if code == 0 or "without a timing model" not in text:
                failures.append(f"{tag}: post_route.py did not stop on the pipeline register")
            continue
        fmax = re.findall(r"Max frequency for clock\s+'clk': ([\d.]+) MHz", text)
        if code != 0 or not fmax or not setup.is_file():
            failures.append(f"{tag}: run failed or left no Fmax or setup.json ({tag}-pnr.log)")
            continue
        clocks = json.loads(setup.read_text())["per_clock"]
        if len(clocks) != 1 or clocks[0]["worst_slack_ns"] is None:
            failures.append(f"{tag}: setup.json has {len(clocks)} clocks")
            continue
        ours = 1000.0 / FREQ_MHZ - clocks[0]["worst_slack_ns"]
        theirs = 1000.0 / float(fmax[-1])
        print(f"{tag}: post_route.py {ours:.3f} ns, nextpnr {theirs:.3f} ns")
        if abs(ours - theirs) > 0.02:
            failures.append(f"{tag}: period {ours:.3f} ns against nextpnr's {theirs:.3f} ns")
    for failure in failures:
        print(failure)
    if failures:
        sys.exit(1)
    print("post-route selftest: multiplier periods match nextpnr, a pipeline register stops the run")


if __name__ == "__main__":
    main()
