#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# smoke.py
# Top-level smoke test on the synthesized netlist
# ---------------------------------------------------------------------------
"""Lossless top-level scenario on the synthesized netlist.

  make smoke

The run ends with the line "N passed, N failed" and exits nonzero when a
step failed or could not run.
"""

import argparse
import hashlib
import json
import os
import re
import subprocess
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent.parent
SEG_LINES = 4
SCENARIO = "lossless"

# Hard primitives come from sim/prims, as in the RTL runs. The installed
# Yosys gives them only as black boxes, and the same models keep the PLL and
# DDR behaviour of the two runs equal. Fabric cells come from the installed
# Yosys. Its cells_sim.v also declares DP16KD as an empty black box, so the
# included file is read instead and DP16KD comes from tb/netlist. The carry
# cell also comes from sim/prims, because the RTL instantiates it.
LIBRARY = ["ecp5/common_sim.vh"]


class SmokeError(Exception):
    pass


def digest_of(words, files):
    digest = hashlib.sha256(" ".join(words).encode())
    for path in files:
        digest.update(Path(path).read_bytes())
    return digest.hexdigest()


def run_step(command, log, timeout, env=None, cwd=None):
    start = time.time()
    try:
        with open(log, "w") as handle:
            result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT,
                                    timeout=timeout, env=env, cwd=cwd)
    except subprocess.TimeoutExpired:
        raise SmokeError("%s: time-out after %d s (%s)" % (command[0], timeout, log))
    if result.returncode != 0:
        lines = Path(log).read_text(errors="replace").splitlines()
        picked = [l for l in lines if "ERROR" in l or "%Error" in l][:6] or lines[-6:]
        raise SmokeError("%s failed, exit %d (%s)\n    %s" % (command[0], result.returncode, log,
                                                           "\n    ".join(picked)))
    return time.time() - start


def module_names(path):
    return set(re.findall(r"^\s*module\s+(\\?\S+?)\s*[(#;]", Path(path).read_text(errors="replace"), re.M))


# ---------------------------------------------------------------------------
# Steps
# ---------------------------------------------------------------------------

def synthesize(args, folder):
    """flow/synth.tcl exactly as make synth runs it, with SEG_LINES 4."""
    rtl = os.environ.get("RTL", "").split()
    if not rtl:
        raise SmokeError("no RTL list in the environment, run through make smoke")
    sources = [ROOT / path for path in rtl]
    missing = [str(s) for s in sources if not s.is_file()]
    if missing:
        raise SmokeError("missing sources: %s" % " ".join(missing))
    netlist = folder / "hsi_top.json"
    stamp = folder / "stamp"
    key = digest_of(rtl + ["NBANDS=%d" % args.nbands, "SEG_LINES=%d" % SEG_LINES],
                    sources + [ROOT / "flow/synth.tcl", ROOT / "flow/ccu2c_alu_map.v"])
    if netlist.is_file() and stamp.is_file() and stamp.read_text() == key:
        print("synthesis: reused %s" % netlist)
        return netlist
    if stamp.exists():
        stamp.unlink()
    if netlist.exists():
        netlist.unlink()
    env = dict(os.environ, RTL=" ".join(rtl), NBANDS=str(args.nbands), SEG_LINES=str(SEG_LINES),
               OUT=str(folder))
    seconds = run_step(["yosys", "-l", str(folder / "synth.log"), "-c", "flow/synth.tcl"],
                       folder / "yosys.out", args.synth_timeout, env=env, cwd=ROOT)
    if not netlist.is_file():
        raise SmokeError("synthesis wrote no %s" % netlist)
    stamp.write_text(key)
    print("synthesis: %.0f s" % seconds)
    return netlist


def write_verilog(args, netlist, folder):
    verilog = folder / "hsi_top.v"
    if verilog.exists():
        verilog.unlink()
    seconds = run_step(["yosys", "-q", "-l", str(folder / "write_verilog.log"), "-p",
                        "read_json %s; write_verilog -noattr %s" % (netlist, verilog)],
                       folder / "write_verilog.out", 1800)
    if not verilog.is_file():
        raise SmokeError("Yosys wrote no %s" % verilog)
    print("write_verilog: %.0f s" % seconds)
    return verilog


def library_files():
    found = subprocess.run(["yosys-config", "--datdir"], capture_output=True, text=True)
    datdir = Path(found.stdout.strip())
    if found.returncode != 0 or not datdir.is_dir():
        raise SmokeError("yosys-config --datdir failed")
    library = [datdir / name for name in LIBRARY]
    for path in library:
        if not path.is_file():
            raise SmokeError("missing cell models %s" % path)
    return datdir, library


def build(args, runner, verilog):
    datdir, library = library_files()
    prims = sorted((ROOT / "sim/prims").glob("*.sv"))
    if not prims:
        raise SmokeError("no primitive models in sim/prims")
    own = [ROOT / "tb/netlist/DP16KD.sv"]

    # Each cell must have one model only
    installed = set().union(*(module_names(p) for p in library))
    project = set().union(*(module_names(p) for p in prims + own))
    clash = installed & project
    if clash:
        raise SmokeError("cell models defined twice: %s" % ", ".join(sorted(clash)))

    bench = [ROOT / "tb/top/sensor_source.sv", ROOT / "tb/top/downlink_capture.sv", ROOT / "tb/top/tb_top.sv"]
    start = time.time()
    binary = runner.verilate("netlist", "tb_top", library + prims + own + [verilog] + bench,
                             parameters={"NBANDS": args.nbands, "SEG_LINES": SEG_LINES},
                             defines={"LINES_MAX": 16, "NETLIST": 1},
                             extra=["--timescale", "1ns/1ps", "-I%s" % (datdir / "ecp5")])
    print("verilator: %.0f s" % (time.time() - start))
    return binary


def planted_check(folder):
    """The downlink check must fail on the same capture with one byte changed."""
    case = json.loads((folder / "case.json").read_text())
    lines = Path(case["capture"]).read_text().splitlines()
    for index, line in enumerate(lines):
        fields = line.split()
        if len(fields) == 3 and fields[0] == "P" and len(fields[2]) > 400:
            data = bytearray.fromhex(fields[2])
            data[100] ^= 0x04
            lines[index] = "P %s %s" % (fields[1], data.hex())
            break
    else:
        return False, "no packet long enough to plant in"
    planted = folder / "planted"
    planted.mkdir(exist_ok=True)
    (planted / "capture.txt").write_text("\n".join(lines) + "\n")
    case["capture"] = str(planted / "capture.txt")
    (planted / "case.json").write_text(json.dumps(case, indent=1))
    check = subprocess.run([sys.executable, str(ROOT / "tb/top/check_downlink.py"), str(planted / "case.json")],
                           capture_output=True, text=True)
    (planted / "check.log").write_text(check.stdout + check.stderr)
    caught = check.returncode != 0 and "CHECK FAILED" in check.stdout and "byte 100:" in check.stdout
    return caught, "planted byte %s (%s)" % ("caught" if caught else "NOT caught", planted / "check.log")


# ---------------------------------------------------------------------------
# Main
# ---------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description=__doc__,
                                     formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--out", default=str(ROOT / "build" / "smoke"), help="build folder")
    parser.add_argument("--nbands", type=int, default=160, choices=(160, 176))
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--synth-timeout", type=int, default=3 * 3600, help="seconds")
    args = parser.parse_args()
    sys.stdout.reconfigure(line_buffering=True)

    out = Path(args.out).resolve()
    os.environ["HSI_TB_BUILD"] = str(out)
    sys.path.insert(0, str(ROOT / "tb"))
    sys.path.insert(0, str(ROOT / "model"))
    import run as runner
    from top import top_case

    results = []
    try:
        synth = out / ("synth-%d" % args.nbands)
        synth.mkdir(parents=True, exist_ok=True)
        netlist = synthesize(args, synth)
        verilog = write_verilog(args, netlist, synth)
        binary = build(args, runner, verilog)

        top_case.NBANDS = args.nbands
        folder = out / "netlist" / SCENARIO
        spec = top_case.SCENARIOS[SCENARIO]
        plusargs = top_case.prepare(folder, SCENARIO, spec, top_case.SHORT, args.seed)
        start = time.time()
        found = top_case.run_scenario(runner, "smoke/" + SCENARIO, folder, binary, plusargs, spec)
        print("simulation: %.0f s" % (time.time() - start))
        results += found
        if (folder / "capture.txt").is_file():
            results.append(("smoke/%s-planted" % SCENARIO,) + planted_check(folder))
        else:
            results.append(("smoke/%s-planted" % SCENARIO, False, "no capture to plant in"))
    except (SmokeError, runner.BenchError) as error:
        results.append(("smoke", False, str(error)))
    except Exception as error:  # a crashed step is a failed test
        results.append(("smoke", False, "%s: %s" % (type(error).__name__, error)))

    for name, ok, detail in results:
        print("%s %s%s" % ("PASS" if ok else "FAIL", name, ("\n    " + detail) if detail else ""))
    passed = sum(1 for r in results if r[1])
    failed = len(results) - passed
    print("%d passed, %d failed" % (passed, failed))
    return 1 if failed or not results else 0


if __name__ == "__main__":
    sys.exit(main())
