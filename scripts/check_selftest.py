#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# check_selftest.py
# Each project check passes and fails where it must
# ---------------------------------------------------------------------------
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
CASES = "tests/cases/checks"

# command, expected to pass
RUNS = [
    (f"python3 scripts/check_lint.py {CASES}/lint_clean.txt", True),
    (f"python3 scripts/check_lint.py {CASES}/lint_multidriven.txt", False),
    (f"python3 scripts/check_lint.py {CASES}/lint_unfinished.txt", False),
    (f"python3 scripts/check_lint.py {CASES}/missing.txt", False),
    (f"python3 scripts/check_pack.py {CASES}/pack_fits.txt", True),
    (f"python3 scripts/check_pack.py {CASES}/pack_over_capacity.txt", False),
    (f"python3 scripts/check_pack.py {CASES}/lint_clean.txt", False),
    (f"python3 scripts/report_pnr.py {CASES}/no_run", False),
    (f"python3 scripts/report_pnr.py {CASES}/pnr/met", True),
    (f"python3 scripts/report_pnr.py {CASES}/pnr/tool_failed", False),
    (f"python3 scripts/report_pnr.py {CASES}/pnr/no_exit", False),
    (f"python3 scripts/report_coverage.py {CASES}/coverage_low.info", False),
    (f"python3 scripts/report_coverage.py {CASES}/coverage_no_rtl.info", False),
    (f"python3 scripts/report_coverage.py {CASES}/missing.info", False),
    (f"python3 scripts/report_seeds.py --committed 1 {CASES}/seeds/run-seed1 {CASES}/seeds/run-seed3", True),
    (f"python3 scripts/report_seeds.py --committed 1 {CASES}/seeds/run-seed1 {CASES}/seeds/run-seed2", False),
    (f"python3 scripts/report_seeds.py --committed 2 {CASES}/seeds/run-seed2 {CASES}/seeds/run-seed3", False),
    (f"python3 scripts/report_seeds.py --committed 1 {CASES}/seeds/run-seed1 {CASES}/no_run", False),
    (f"python3 scripts/report_seeds.py --committed 1 {CASES}/seeds/run-seed1 {CASES}/seeds/run-seed4", False),
    (f"python3 scripts/report_seeds.py --committed 1 {CASES}/seeds/run-seed1 {CASES}/seeds/run-seed5", False),
    (f"python3 scripts/report_seeds.py --committed 1 {CASES}/seeds/run-seed1 {CASES}/seeds/run-seed6", False),
    (f"python3 scripts/report_seeds.py --committed 1 {CASES}/seeds/run-seed1 {CASES}/seeds/run-seed7", False),
    (f"python3 scripts/report_seeds.py --alone {CASES}/seeds/run-seed1", True),
    (f"python3 scripts/report_seeds.py --alone {CASES}/seeds/run-seed2", False),
    ("python3 scripts/check_flow.py", True),
    (f"python3 scripts/check_flow.py --makefile {CASES}/flow_fe8fae2/Makefile "
     f"--pnr {CASES}/flow_fe8fae2/pnr.sh --release {CASES}/flow_fe8fae2/release.sh", False),
    ("bash scripts/timing_cases.sh", True),
    ("python3 scripts/check_floorplan_selftest.py", True),
    ("python3 scripts/check_tmr_selftest.py", True),
    ("python3 scripts/check_carry_map.py", True),
    ("python3 scripts/check_carry_map.py --plant", False),
    ("python3 scripts/check_post_route_selftest.py", True),
    ("python3 scripts/check_post_route_selftest.py tests/cases/post_route/missing.py", False),
    ("python3 model/reciprocal.py", True),
    ("python3 model/reciprocal.py --wrong-r 37", False),
]


def main():
    passed = failed = 0
    for command, should_pass in RUNS:
        result = subprocess.run(command, shell=True, cwd=ROOT, capture_output=True, text=True)
        ok = (result.returncode == 0) == should_pass
        verdict = "PASS" if ok else "FAIL"
        expect = "passes" if should_pass else "fails"
        print(f"{verdict} {command} {expect}")
        if not ok:
            print((result.stdout + result.stderr)[-1500:])
        passed += ok
        failed += not ok
    print(f"{passed} passed, {failed} failed")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
