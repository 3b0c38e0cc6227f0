#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# run.py
# Testbench runner for unit and top-level benches
# ---------------------------------------------------------------------------
"""Build and run the testbenches.

  python3 tb/run.py unit-secded
  python3 tb/run.py unit-predictor [--case lossless]
  python3 tb/run.py unit-lane-events [--case reset_fault]
  python3 tb/run.py top --scenario lossless
  python3 tb/run.py io-eye [--seed 2]
  python3 tb/run.py ci | full | list

Every run ends with the line "N passed, N failed" and exits nonzero when a
test failed or could not run.
"""

import argparse
import hashlib
import os
import shutil
import subprocess
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
sys.path.insert(0, str(ROOT / "tb"))
sys.path.insert(0, str(ROOT / "model"))

VERILATOR_FLAGS = ["--binary", "--timing", "-j", "4", "-Wno-fatal", "-Wno-lint", "-Wno-style",
                   "-Wno-MULTIDRIVEN", "-Wno-UNOPTFLAT", "-Wno-TIMESCALEMOD",
                   "--x-assign", "unique", "--x-initial", "unique"]

# Line coverage for make coverage, which gives these runs a build folder of
# their own
COVERAGE = bool(os.environ.get("HSI_COVERAGE"))
if COVERAGE:
    VERILATOR_FLAGS.append("--coverage-line")


class BenchError(Exception):
    pass


# ---------------------------------------------------------------------------
# Build and run
# ---------------------------------------------------------------------------

def build_dir(name):
    path = Path(os.environ.get("HSI_TB_BUILD", ROOT / "build" / "tb")) / name
    path.mkdir(parents=True, exist_ok=True)
    return path


def rtl_files(rtl_root, folders):
    """Packages first, then every module of the named rtl folders."""
    root = Path(rtl_root)
    first = [root / "rtl/common/hsi_pkg.sv", root / "rtl/common/hsi_secded.sv"]
    files = []
    for folder in folders:
        path = root / folder
        if not path.is_dir():
            raise BenchError("missing source folder %s" % path)
        found = sorted(path.rglob("*.sv"))
        if not found:
            raise BenchError("no sources in %s" % path)
        files += found
    for path in first:
        if not path.is_file():
            raise BenchError("missing %s" % path)
    packages = [f for f in files if f.name.endswith("_pkg.sv") and f not in first]
    rest = [f for f in files if f not in first and f not in packages]
    return first + packages + rest


def verilate(name, top, sources, parameters=None, defines=None, extra=None):
    """Build a Verilator binary, reusing it when nothing changed."""
    out = build_dir(name)
    args = list(VERILATOR_FLAGS) + ["--top-module", top, "-Mdir", str(out / "obj")]
    for key, value in (parameters or {}).items():
        args.append("-G%s=%s" % (key, value))
    for key, value in (defines or {}).items():
        args.append("+define+%s=%s" % (key, value))
    args += extra or []
    args += [str(s) for s in sources]

    digest = hashlib.sha256(" ".join(args).encode())
    for source in sources:
        digest.update(Path(source).read_bytes())
    stamp = out / "stamp"
    binary = out / "obj" / ("V" + top)
    if binary.is_file() and stamp.is_file() and stamp.read_text() == digest.hexdigest():
        return binary

    if stamp.exists():
        stamp.unlink()
    log = out / "build.log"
    with open(log, "w") as handle:
        result = subprocess.run(["verilator"] + args, stdout=handle, stderr=subprocess.STDOUT)
    if result.returncode != 0 or not binary.is_file():
        tail = log.read_text(errors="replace").splitlines()
        errors = [line for line in tail if "%Error" in line][:8] or tail[-8:]
        raise BenchError("build of %s failed (%s)\n    %s" % (name, log, "\n    ".join(errors)))
    stamp.write_text(digest.hexdigest())
    return binary


def simulate(binary, plusargs, log, timeout=3600, cwd=None):
    command = [str(binary)] + ["+" + p for p in plusargs]
    if COVERAGE:
        data = Path(log).with_name(Path(log).stem + ".coverage.dat")
        command.append("+verilator+coverage+file+%s" % data)
    return simulate_command(command, log, timeout, cwd)


def simulate_command(command, log, timeout=3600, cwd=None):
    start = time.time()
    try:
        result = subprocess.run(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT,
                                timeout=timeout, cwd=cwd)
    except subprocess.TimeoutExpired:
        Path(log).write_text("timeout after %d s\n" % timeout)
        return 1, "timeout after %d s" % timeout
    text = result.stdout.decode(errors="replace")
    Path(log).write_text(text + "\n[exit %d, %.1f s]\n" % (result.returncode, time.time() - start))
    return result.returncode, text


def bench_passed(code, text):
    return code == 0 and "TEST PASSED" in text and "TEST FAILED" not in text


def planted_result(test, code, text, marker, log):
    """A planted run passes only when the bench failed on the planted value."""
    caught = code != 0 and "TEST FAILED" in text and marker in text
    return (test + "-planted", caught,
            "planted error caught" if caught else "planted error not caught (%s)" % log)


def failure_lines(text, count=6):
    picked = [line for line in text.splitlines()
              if "MISMATCH" in line or "FAIL" in line or "Error" in line or "error" in line]
    return "\n    ".join((picked or text.splitlines()[-count:])[:count])


# ---------------------------------------------------------------------------
# Tests
# ---------------------------------------------------------------------------

def test_secded(args, planted=False):
    sources = [ROOT / "rtl/common/hsi_secded.sv", ROOT / "tb/unit/tb_secded.sv"]
    binary = verilate("secded", "tb_secded", sources)
    log = build_dir("secded") / ("planted.log" if planted else "run.log")
    code, text = simulate(binary, ["plant"] if planted else [], log)
    if planted:
        # The planted expectation must be caught, and by nothing else.
        caught = code != 0 and "TEST FAILED tb_secded: 4 errors" in text
        return [("unit-secded-planted", caught,
                 "planted error caught" if caught else "planted error not caught (%s)" % log)]
    ok = bench_passed(code, text)
    return [("unit-secded", ok, "" if ok else "%s\n    %s" % (log, failure_lines(text)))]


def test_lock_record(args, planted=False):
    sources = [ROOT / "rtl/common/hsi_pkg.sv", ROOT / "rtl/common/hsi_sync.sv",
               Path(args.rtl_root) / "rtl/top/hsi_lock_record.sv", ROOT / "tb/unit/tb_lock_record.sv"]
    binary = verilate("lock-record", "tb_lock_record", sources, extra=["--timescale", "1ns/1ps"])
    log = build_dir("lock-record") / ("planted.log" if planted else "run.log")
    code, text = simulate(binary, ["plant"] if planted else [], log)
    if planted:
        # Every trial must see the planted second closing.
        caught = code == 0 and "TEST FAILED tb_lock_record: 8 errors" in text
        return [("unit-lock-record-planted", caught,
                 "planted error caught" if caught else "planted error not caught (%s)" % log)]
    ok = bench_passed(code, text)
    return [("unit-lock-record", ok, "" if ok else "%s\n    %s" % (log, failure_lines(text)))]


def test_io_eye(args):
    sources = rtl_files(args.rtl_root, ["rtl/common", "rtl/rx"])
    sources += [Path(args.rtl_root) / "sim/prims" / (cell + ".sv")
                for cell in ("DELAYF", "IDDRX2F", "ECLKSYNCB", "CLKDIVF")]
    sources.append(ROOT / "tb/io/tb_rx_eye.sv")
    binary = verilate("io-eye", "tb_rx_eye", sources, defines={"HSI_DELAYF_STEP_PS": 25},
                      extra=["--timescale", "1ns/1ps"])

    results = []
    log = build_dir("io-eye") / "run.log"
    code, text = simulate(binary, ["seed=%d" % args.seed], log)
    ok = bench_passed(code, text)
    summary = [line for line in text.splitlines()
               if line.startswith(("eye ", "chosen ", "check "))]
    results.append(("io-eye", ok, "\n    ".join(summary) if ok
                    else "%s\n    %s" % (log, failure_lines(text))))

    # The first passing setting under heavy jitter sits at the edge of the
    # eye, and the margin check must reject it.
    log = build_dir("io-eye") / "planted.log"
    code, text = simulate(binary, ["seed=%d" % args.seed, "rule=first", "jitter_ps=60"], log)
    results.append(planted_result("io-eye", code, text, "FAIL MARGIN", log))
    return results


def test_predictor(args):
    from unit import predictor_case
    return predictor_case.run(args, sys.modules[__name__])


def test_coder(args):
    from unit import coder_case
    return coder_case.run(args, sys.modules[__name__])


def test_lane_events(args):
    from unit import lane_case
    return lane_case.run(args, sys.modules[__name__])


def test_lane_events_planted(args):
    from unit import lane_case
    return lane_case.run_planted(args, sys.modules[__name__])


def test_top(args):
    from top import top_case
    return top_case.run(args, sys.modules[__name__])


def test_top_planted(args):
    from top import top_case
    return top_case.run_planted(args, sys.modules[__name__])


def test_top_handshake_planted(args):
    from top import top_case
    return top_case.run_handshake_planted(args, sys.modules[__name__])


def test_top_ports_planted(args):
    from top import top_case
    return top_case.run_ports_planted(args, sys.modules[__name__])


def test_top_x(args):
    from top import top_case
    return top_case.run_four_state(args, sys.modules[__name__])


def planted(test, case):
    def run(args):
        return test(argparse.Namespace(**dict(vars(args), case=case, plant=True)))
    return run


TESTS = {
    "unit-secded": lambda args: test_secded(args),
    "unit-secded-planted": lambda args: test_secded(args, planted=True),
    "unit-predictor": test_predictor,
    "unit-predictor-planted": planted(test_predictor, "lossless"),
    "unit-coder": test_coder,
    "unit-coder-planted": planted(test_coder, "lossless"),
    "unit-lane-events": test_lane_events,
    "unit-lane-events-planted": test_lane_events_planted,
    "top": test_top,
    "top-planted": test_top_planted,
    "top-handshake-planted": test_top_handshake_planted,
    "top-ports-planted": test_top_ports_planted,
    "top-x": test_top_x,
    "io-eye": test_io_eye,
    "unit-lock-record": test_lock_record,
    "unit-lock-record-planted": lambda args: test_lock_record(args, planted=True),
}

# The four-state run is left out of CI: Icarus takes over half an hour to
# build the elaborated design. The delay sweep is left out because its two
# runs take about a minute and a half.
CI = ["unit-secded", "unit-secded-planted", "unit-predictor", "unit-predictor-planted",
      "unit-coder", "unit-coder-planted", "unit-lane-events", "unit-lane-events-planted",
      "unit-lock-record", "unit-lock-record-planted", "top", "top-planted", "top-handshake-planted",
      "top-ports-planted"]


def listed_misses():
    """Known misses of tests/known_misses.txt: name and reason."""
    entries = {}
    for line in (ROOT / "tests" / "known_misses.txt").read_text().splitlines():
        line = line.strip()
        if line and not line.startswith("#"):
            name, _, reason = line.partition(" ")
            entries[name] = reason.strip()
    return entries


def main():
    parser = argparse.ArgumentParser(description=__doc__,
                                     formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("tests", nargs="+", help="test names, ci, full or list")
    parser.add_argument("--case", help="unit bench case (default every case)")
    parser.add_argument("--scenario", help="top-level scenarios, all, or first for the resets with a "
                        "first-cycle access (default the CI set)")
    parser.add_argument("--full", action="store_true", help="full-length top-level runs")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--jobs", type=int, default=2, help="top-level scenarios run at once")
    parser.add_argument("--nbands", type=int, default=160, choices=(160, 176))
    parser.add_argument("--plant", action="store_true",
                        help="corrupt one expected value; the bench must then fail")
    parser.add_argument("--rtl-root", default=str(ROOT), help="tree whose rtl/ and sim/ are built")
    args = parser.parse_args()

    names = []
    for name in args.tests:
        if name == "list":
            print("\n".join(list(TESTS) + ["ci", "full"]))
            return 0
        if name == "ci":
            names += CI
        elif name == "full":
            args.full = True
            names.append("top")
        elif name in TESTS:
            names.append(name)
        else:
            parser.error("unknown test %s" % name)

    results = []
    for name in names:
        try:
            results += TESTS[name](args)
        except BenchError as error:
            results.append((name, False, str(error)))
        except Exception as error:  # a crashed driver is a failed test
            results.append((name, False, "%s: %s" % (type(error).__name__, error)))

    misses = listed_misses()
    unexpected = 0
    for name, ok, detail in results:
        note = ""
        if not ok and name in misses:
            note = " (listed miss: %s)" % misses[name]
        elif not ok:
            unexpected += 1
        elif name in misses:
            note = " (listed as a known miss but passes; take it off the list)"
            unexpected += 1
        print("%s %s%s%s" % ("PASS" if ok else "FAIL", name, note,
                             ("\n    " + detail) if detail else ""))
    passed = sum(1 for r in results if r[1])
    failed = len(results) - passed
    if not results:
        failed = 1
        unexpected = 1
    print("%d passed, %d failed" % (passed, failed))
    return 1 if unexpected else 0


if __name__ == "__main__":
    sys.exit(main())
