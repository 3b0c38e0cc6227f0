# ---------------------------------------------------------------------------
# top_case.py
# Top-level scenarios, stimulus files and downlink check
# ---------------------------------------------------------------------------

import argparse
import concurrent.futures
import json
import re
import subprocess
import sys
from pathlib import Path

import numpy as np

ROOT = Path(__file__).resolve().parent.parent.parent
NBANDS = 160
TAPS = 8

REG_ID          = 0x0000
REG_STATUS      = 0x0004
REG_CAMERA_MODE = 0x0008
REG_SIZE_LIMIT  = 0x000C
REG_BAND_COMMIT = 0x0014
REG_FAULT       = 0x0018
REG_LANE_DELAY  = 0x0020
REG_LANE_STATUS = 0x0100
REG_BAND_LIMIT  = 0x0800
ID_VALUE        = 0x48534901
SIZE_DEFAULT    = 0x00380000

# Sensor lines sent: with SEG_LINES = 4 and the first line counted as frame 0
# or 1, eleven lines always hold two whole segments.
SHORT = dict(seg_lines=4, lines=11, lines_max=16, timeout_ms=40)
FULL = dict(seg_lines=64, lines=128, lines_max=128, timeout_ms=200)
PAIRS = dict(seg_lines=2, lines=6, lines_max=32, timeout_ms=40)

SKEWS = [0, 3, 7, 13, 1, 9, 5, 11]
WORDS_PER_LINE = 17857
SHORT_GAP = 8

SCENARIOS = {
    "lossless": dict(kind="smooth", limits=0, mode=0x00, ppm=100),
    "mixed": dict(kind="noisy", limits="mixed", mode=0x5A, ppm=-100, drift=60),
    "raw": dict(kind="incompressible", limits="mixed", mode=0x21, ppm=40, drift=60),
    "incompressible": dict(kind="incompressible", limits=0, mode=0x00, ppm=-60, drift=40),
    "size-limit": dict(kind="noisy", limits=0, mode=0x00, ppm=0, size_limit=0x4000, min_exact=0,
                       disturbed=dict(taps=["all"], lines=[0, 10 ** 6], causes=1 << 3)),
    "broken": dict(kind="edges", limits=1, mode=0x00, ppm=100,
                   short=(2, 5, 6000), long=(6, 1, 3),
                   disturbed=dict(taps=[2, 6], lines=[1, 5], causes=(1 << 1) | (1 << 6))),
    "reset-core": dict(kind="smooth", limits=2, mode=0x00, ppm=-100, reset=(0, 5),
                       disturbed=dict(taps=["all"], lines=[4, 6], causes=0xFF, may_drop=True)),
    # Two rx resets inside segment 1. The frame counter moves on to the next
    # segment after each, so the disturbed window reaches frame 11.
    "reset-rx": dict(kind="smooth", limits=2, mode=0x00, ppm=100, reset=[(1, 5), (1, 6)], increasing=True,
                     disturbed=dict(taps=["all"], lines=[4, 11], causes=0xFF, may_drop=True, renumber=True)),
    "reset-tx": dict(kind="smooth", limits=2, mode=0x00, ppm=100, reset=(2, 5), tx_reset=True,
                     disturbed=dict(taps=["all"], lines=[4, 6], causes=0xFF, may_drop=True)),
    "settings": dict(kind="smooth", limits=1, mode=0x00, ppm=-40, lane_delay=(3, 4, 5),
                     settings=dict(taps=[3], line=6)),
    "lock-upset": dict(kind="smooth", limits=0, mode=0x00, ppm=20, pending=(3, 5)),
    # Bit 40 of one supervisor copy's counter flipped in segment 0, and one
    # codeword bit of tap 3 and two of tap 5 in segment 1. Only tap 5 may
    # differ, with its trailer sent damaged and again.
    "stamp-upset": dict(kind="smooth", limits=0, mode=0x00, ppm=20, counter=(1, 2, 40),
                        stamp=[(3, 5, 45, -1), (5, 5, 45, 46)]),
    "pll-unlock": dict(kind="smooth", limits=0, mode=0x00, ppm=20, unlock=(5, 20), tx_reset=True,
                       disturbed=dict(taps=["all"], lines=[4, 6], causes=1 << 5)),
    "ram-double": dict(kind="noisy", limits=0, mode=0x00, ppm=50, inject=(4, 17, 0x3, 5),
                       disturbed=dict(taps=[4], lines=[5, 5], causes=1 << 2)),
    "header-double-frame": dict(kind="noisy", limits=0, mode=0x00, ppm=30, lines=15, header=(4, 1, 0x3),
                                disturbed=dict(taps=[4], lines=[4, 7], causes=1 << 2)),
    "header-double-check": dict(kind="noisy", limits=0, mode=0x00, ppm=-30, lines=15,
                                header=(4, 1, 0x220000000),
                                disturbed=dict(taps=[4], lines=[4, 7], causes=1 << 2)),
    "delay-rx-reset": dict(kind="smooth", limits=2, mode=0x00, ppm=100, delay_reset=(5, 37, 5, 0),
                           disturbed=dict(taps=["all"], lines=[4, 6], causes=0xFF, may_drop=True,
                                          renumber=True)),
    "delay-clock-stop": dict(kind="smooth", limits=2, mode=0x00, ppm=-50, delay_reset=(2, 100, 5, 30),
                             disturbed=dict(taps=["all"], lines=[4, 6], causes=0xFF, may_drop=True,
                                            renumber=True)),
    # Each domain reset alone in mid-line, ending at the start word of a
    # segment's first line, with an access at every port in the first cycle
    # after it. Raw mode keeps the downlink busy when the core and tx resets
    # fall.
    "reset-core-first": dict(kind="incompressible", limits="mixed", mode=0x21, ppm=-100, lines=15, first=(0, 3)),
    "reset-rx-first": dict(kind="smooth", limits=2, mode=0x00, ppm=100, lines=15, first=(1, 3)),
    "reset-tx-first": dict(kind="incompressible", limits="mixed", mode=0x21, ppm=60, lines=15, first=(2, 3),
                           tx_reset=True),
    "reset-spi-first": dict(kind="smooth", limits=2, mode=0x00, ppm=-60, lines=15, first=(3, 3)),
    # Two-line segments at 176 bands. SIZE_LIMIT is the natural size of the
    # largest first segment of any tap less one word, so that only its last
    # word is cut, and it is set back in line 1.
    "limit-last-word": dict(kind="noisy", limits=0, mode=0x00, ppm=30, nbands=176, size=PAIRS,
                            last_word_limit=True),
    # RESET_CMD[1] with its edge 56 150 to 350 ns after the line-sync rise of
    # lines 2, 5, ..., 23, each the first line of a segment. The two lines
    # after each reset must form a whole segment.
    "rx-reset-start": dict(kind="smooth", limits=2, mode=0x00, ppm=-40, nbands=176, size=PAIRS, lines=26,
                           sync_resets=[(2 + 3 * i, 150 + 200 * i // 7) for i in range(8)], increasing=True,
                           disturbed=dict(taps=["all"], lines=[2, 10 ** 6], causes=(1 << 1) | (1 << 6),
                                          may_drop=True, renumber=True)),
}

CI_SCENARIOS = ["lossless", "mixed", "raw", "incompressible", "broken", "reset-core"]
FIRST_SCENARIOS = ["reset-core-first", "reset-rx-first", "reset-tx-first", "reset-spi-first"]
FULL_SCENARIOS = ["lossless", "raw", "incompressible"]


def mixed_limits(seed):
    rng = np.random.default_rng(seed)
    limits = rng.integers(0, 64, NBANDS)
    limits[:4] = [0, 63, 1, 0]
    return limits


def write_script(path, spec, limits, size):
    # The first transfer after power-on must already be framed correctly.
    steps = ["reset_n 2",
             "wait 500",
             "read %08x %08x ffffffff" % (REG_ID, ID_VALUE),
             "status_wait 00000003 0000001f 3000"]
    for z, limit in enumerate(limits):
        steps.append("write %08x %08x" % (REG_BAND_LIMIT + 4 * z, limit))
    steps += ["read %08x %08x 0000003f" % (REG_BAND_LIMIT + 4 * (NBANDS - 1), limits[-1]),
              "write %08x 00000001" % REG_BAND_COMMIT,
              "read %08x 00000001 00000001" % REG_BAND_COMMIT,
              "write %08x %08x" % (REG_CAMERA_MODE, spec["mode"]),
              "write %08x %08x" % (REG_SIZE_LIMIT, spec.get("size_limit", SIZE_DEFAULT)),
              "read %08x %08x 000000ff" % (REG_CAMERA_MODE, spec["mode"]),
              "read %08x %08x 00ffffff" % (REG_SIZE_LIMIT, spec.get("size_limit", SIZE_DEFAULT))]
    if "short" in spec:
        steps.append("short %d %d %d" % spec["short"])
    if "long" in spec:
        steps.append("long %d %d %d" % spec["long"])
    steps.append("lines %d" % size["lines"])
    if "restore_line" in spec:
        steps += ["wait_lines %d" % (spec["restore_line"] + 1), "wait 100",
                  "write %08x %08x" % (REG_SIZE_LIMIT, SIZE_DEFAULT),
                  "read %08x %08x 00ffffff" % (REG_SIZE_LIMIT, SIZE_DEFAULT)]
    for line, offset in spec.get("sync_resets", []):
        steps.append("reset_at_sync 1 %d %d" % (line, offset))
    if "reset" in spec:
        for domain, line in spec["reset"] if isinstance(spec["reset"], list) else [spec["reset"]]:
            steps += ["wait_lines %d" % (line + 1),
                      "wait 200",
                      "reset %d %08x %08x" % (domain, REG_SIZE_LIMIT, spec.get("size_limit", SIZE_DEFAULT))]
    if "lane_delay" in spec:
        tap, value, line = spec["lane_delay"]
        steps += ["wait_lines %d" % (line + 1), "wait 100",
                  "write %08x %08x" % (REG_LANE_DELAY + 4 * tap, value),
                  "read %08x %08x 0000007f" % (REG_LANE_DELAY + 4 * tap, value)]
    if "unlock" in spec:
        line, length = spec["unlock"]
        steps += ["wait_lines %d" % (line + 1), "wait 200", "unlock %d" % length,
                  "status_wait 00000001 00000015 3000"]
    if "pending" in spec:
        lane, line = spec["pending"]
        steps += ["wait_lines %d" % (line + 1), "wait 200", "flip_pending %d" % lane]
    if "counter" in spec:
        copy, line, position = spec["counter"]
        steps += ["wait_lines %d" % (line + 1), "wait 200", "flip_counter %d %d" % (copy, position)]
    if "stamp" in spec:
        for lane, line, first, second in spec["stamp"]:
            steps += ["wait_lines %d" % (line + 1), "wait 200", "flip_stamp %d %d %d" % (lane, first, second)]
    if "inject" in spec:
        lane, address, bits, line = spec["inject"]
        steps += ["wait_lines %d" % (line + 1), "wait 200", "flip %d %08x" % (address, bits)]
    if "header" in spec:
        # Row 1 of segment 1, whichever frame number the first line gets
        lane, row, bits = spec["header"]
        steps += ["wait_lines %d" % size["seg_lines"], "flip_header %d %09x" % (size["seg_lines"] + row, bits)]
    if "first" in spec:
        domain, line = spec["first"]
        steps.append("first %d %d %08x" % (domain, line, spec.get("size_limit", SIZE_DEFAULT)))
    if "delay_reset" in spec:
        tap, value, line, stop_us = spec["delay_reset"]
        steps += ["wait_lines %d" % (line + 1), "wait 200", "delay_reset %d %08x %d" % (tap, value, stop_us)]
    # After the last line the sync stops, so each lane closes its open
    # segment on the missing-sync time-out (1.5 line periods).
    steps += ["wait_lines %d" % size["lines"],
              "show %08x" % REG_FAULT] + ["show %08x" % (REG_LANE_STATUS + 4 * i) for i in range(TAPS)]
    steps += ["read %08x 00000000 00000001" % REG_BAND_COMMIT,
              "wait 1700",
              "idle 100",
              "end"]
    path.write_text("\n".join(steps) + "\n")


def prepare(folder, name, spec, size, seed):
    from hsi_model import cubes

    folder.mkdir(parents=True, exist_ok=True)
    if spec["limits"] == "mixed":
        limits = mixed_limits(seed)
    else:
        limits = np.full(NBANDS, spec["limits"], dtype=np.int64)
    np.savetxt(folder / "limits.txt", limits, fmt="%d")

    frame = cubes.frame(lines=size["lines_max"], bands=NBANDS, seed=seed, kind=spec["kind"])
    sizes = None
    if spec.get("last_word_limit"):
        from hsi_model import coder
        lines = size["seg_lines"]
        sizes = [len(coder.encode_segment(frame[tap, :lines], limits, tap=tap)) for tap in range(TAPS)]
        limit = max(sizes) - 8
        spec = dict(spec, size_limit=limit, restore_line=1,
                    disturbed=dict(taps=[t for t in range(TAPS) if sizes[t] > limit], lines=[0, lines - 1],
                                   causes=1 << 3))
    cube_files = []
    for tap in range(TAPS):
        path = folder / ("tap%d.npy" % tap)
        np.save(path, frame[tap, :size["lines"]])
        cube_files.append(str(path))
    with open(folder / "samples.hex", "w") as handle:
        np.savetxt(handle, frame.reshape(-1), fmt="%04x")

    write_script(folder / "script.txt", spec, limits, size)
    case = dict(capture=str(folder / "capture.txt"), cubes=cube_files, limits=str(folder / "limits.txt"),
                mode=spec["mode"], seg_lines=size["seg_lines"], lines=size["lines"],
                min_exact=spec.get("min_exact", 1), disturbed=spec.get("disturbed"),
                tx_reset=spec.get("tx_reset", False), settings=spec.get("settings"),
                size_limit=spec.get("size_limit", SIZE_DEFAULT),
                short_lines=[[spec["short"][0], spec["short"][1], WORDS_PER_LINE - SHORT_GAP - 1 - spec["short"][2]]]
                if "short" in spec else [],
                segment_sizes=sizes, sync_resets=spec.get("sync_resets", []))
    (folder / "case.json").write_text(json.dumps(case, indent=1))

    plusargs = ["samples=%s" % (folder / "samples.hex"), "capture=%s" % (folder / "capture.txt"),
                "script=%s" % (folder / "script.txt"), "timeout_ms=%d" % size["timeout_ms"],
                "ppm=%f" % spec.get("ppm", 0), "drift=%f" % spec.get("drift", 0),
                "verilator+seed+%d" % seed]
    plusargs += ["skew%d=%d" % (i, s) for i, s in enumerate(SKEWS)]
    if "delay_reset" in spec:
        plusargs.append("watch_tap=%d" % spec["delay_reset"][0])
    return plusargs


def top_sources(runner, rtl_root):
    sources = runner.rtl_files(rtl_root, ["rtl"])
    prims = sorted((Path(rtl_root) / "sim/prims").glob("*.sv"))
    if not prims:
        raise runner.BenchError("no primitive models in %s/sim/prims" % rtl_root)
    bench = [ROOT / "tb/top/sensor_source.sv", ROOT / "tb/top/downlink_capture.sv",
             ROOT / "tb/top/handshake_monitor.sv", ROOT / "tb/top/port_monitor.sv", ROOT / "tb/top/tb_top.sv"]
    return sources + prims + bench


def run(args, runner):
    global NBANDS
    NBANDS = args.nbands
    size = FULL if args.full else SHORT
    if args.scenario == "all":
        names = list(SCENARIOS)
    elif args.scenario == "first":
        names = FIRST_SCENARIOS
    elif args.scenario:
        names = args.scenario.split(",")
    else:
        names = FULL_SCENARIOS if args.full else CI_SCENARIOS
    for name in names:
        if name not in SCENARIOS:
            raise runner.BenchError("unknown scenario %s (%s)" % (name, ", ".join(SCENARIOS)))

    results = []
    ready = []
    for name in names:
        spec = SCENARIOS[name]
        # A scenario may fix its own band count and segment length.
        NBANDS = spec.get("nbands", args.nbands)
        scenario_size = spec.get("size", size)
        label = ("top-full" if args.full and "size" not in spec else "top") \
            + ("" if NBANDS == 160 else "-%d" % NBANDS) \
            + ("" if scenario_size["seg_lines"] in (4, 64) else "-seg%d" % scenario_size["seg_lines"])
        defines = {"LINES_MAX": scenario_size["lines_max"]}
        build = label
        injected = spec.get("inject") or spec.get("header")
        if injected:
            defines["INJECT_LANE"] = injected[0]
            build = label + "-inject"
        test = "%s/%s" % (label, name)
        folder = runner.build_dir(label) / name
        run_size = dict(scenario_size, lines=min(spec.get("lines", 0), scenario_size["lines_max"])) \
            if "lines" in spec and (not args.full or "size" in spec) else scenario_size
        try:
            binary = runner.verilate(build, "tb_top", top_sources(runner, args.rtl_root),
                                     parameters={"NBANDS": NBANDS, "SEG_LINES": scenario_size["seg_lines"]},
                                     defines=defines, extra=["--timescale", "1ns/1ps"])
        except runner.BenchError as error:
            results.append((test, False, str(error)))
            continue
        try:
            plusargs = prepare(folder, name, spec, run_size, args.seed)
        except Exception as error:
            results.append((test, False, "case preparation failed: %s" % error))
            continue
        ready.append((test, folder, binary, plusargs, spec))
    NBANDS = args.nbands

    with concurrent.futures.ThreadPoolExecutor(max_workers=max(1, args.jobs)) as pool:
        for found in pool.map(lambda item: run_scenario(runner, *item), ready):
            results += found
    return results


def run_scenario(runner, test, folder, binary, plusargs, spec):
    capture = folder / "capture.txt"
    if capture.exists():
        capture.unlink()
    log = folder / "run.log"
    code, text = runner.simulate(binary, plusargs, log, timeout=4 * 3600)
    bench_ok = runner.bench_passed(code, text)
    if "first" in spec:
        first_window(folder, spec, text)
    check = subprocess.run([sys.executable, str(ROOT / "tb/top/check_downlink.py"), str(folder / "case.json")],
                           capture_output=True, text=True)
    (folder / "check.log").write_text(check.stdout + check.stderr)
    check_ok = check.returncode == 0 and "CHECK PASSED" in check.stdout
    if "stamp" in spec:
        # A double flip reaches the tx decoder as a double error, which sends
        # that trailer with a complemented CRC and then again, marked, with
        # the stamp as stored (section 6.5). Mismatches may name only the
        # taps with a double flip, and each of them must show the
        # complemented CRC.
        doubled = sorted(lane for lane, _, _, second in spec["stamp"] if second >= 0)
        found = [l for l in check.stdout.splitlines() if l.startswith("MISMATCH")]
        named = sorted(set(int(t) for t in re.findall(r"^MISMATCH tap (\d+)", check.stdout, re.M)))
        marked = sorted(set(int(t) for t in re.findall(r"^MISMATCH tap (\d+) segment \d+: trailer CRC wrong",
                                                      check.stdout, re.M)))
        check_ok = bool(found) and all(l.startswith("MISMATCH tap ") for l in found) \
            and named == doubled and marked == doubled
    detail = []
    if not bench_ok:
        detail.append("bench: %s\n    %s" % (log, runner.failure_lines(text)))
    if not check_ok:
        lines = [l for l in (check.stdout + check.stderr).splitlines() if l.strip()]
        detail.append("check: %s\n    %s" % (folder / "check.log", "\n    ".join(lines[-8:])))
    else:
        detail += [l for l in check.stdout.splitlines() if l.startswith("first line")]

    # Scenario checks beyond the downlink, each with a planted expectation
    # that must fail on the same output
    extra = []
    if "header" in spec or "delay_reset" in spec:
        case = json.loads((folder / "case.json").read_text())
        if "header" in spec:
            lane, row, _ = spec["header"]
            judge = lambda segment: header_problems(case, text, lane, segment)
            what = "truncated segment"
            true_value = (case["seg_lines"] + row) // case["seg_lines"]
            planted_value = true_value + 1
        else:
            tap, value, _, _ = spec["delay_reset"]
            judge = lambda value_seen: delay_problems(text, tap, value_seen)
            what = "delay"
            true_value, planted_value = value, 0
        try:
            problems = judge(true_value)
            planted = judge(planted_value)
        except Exception as error:  # a check that cannot run fails
            problems = ["scenario check could not run: %s: %s" % (type(error).__name__, error)]
            planted = []
        (folder / "scenario.log").write_text("\n".join(
            ["expected %s %s: %s" % (what, true_value, "; ".join(problems) or "no problem"),
             "planted %s %s: %s" % (what, planted_value, "; ".join(planted) or "no problem")]) + "\n")
        if problems:
            detail.append("scenario: " + "\n    ".join(problems))
        extra.append((test + "-planted", bool(planted),
                      "planted %s %s caught: %s" % (what, planted_value, planted[0]) if planted
                      else "planted %s %s not caught (%s)" % (what, planted_value, folder / "scenario.log")))
    elif "first" in spec:
        try:
            problems = first_problems(folder, spec, text)
            planted = first_problems(folder, spec, text, planted=True)
            missed = [name for name, found in planted if not found]
        except Exception as error:  # a check that cannot run fails
            problems = [("run", "scenario check could not run: %s: %s" % (type(error).__name__, error))]
            missed = ["run"]
            planted = []
        problems = [message for _, message in problems]
        (folder / "scenario.log").write_text("\n".join(
            ["expected: " + ("; ".join(problems) or "no problem")]
            + ["planted %s: %s" % (name, "caught" if found else "not caught") for name, found in planted]) + "\n")
        if problems:
            detail.append("scenario: " + "\n    ".join(problems))
        extra.append((test + "-planted", not missed,
                      "planted first-cycle expectations caught" if not missed
                      else "planted expectations not caught: %s (%s)" % (", ".join(missed), folder / "scenario.log")))
    elif spec.get("last_word_limit") or "sync_resets" in spec:
        case = json.loads((folder / "case.json").read_text())
        if spec.get("last_word_limit"):
            limit = case["size_limit"]
            judge = lambda size: limit_problems(case, size)
            what, true_value, planted_value = "trailer size", limit, limit + 8
        else:
            after = [line + 1 for line, _ in case["sync_resets"]]
            judge = lambda lines: sync_reset_problems(folder, case, text, lines)
            what, true_value, planted_value = "whole segments from lines", after, after + [case["lines"]]
        try:
            problems = judge(true_value)
            planted = [p for p in judge(planted_value) if p not in problems]
        except Exception as error:  # a check that cannot run fails
            problems = ["scenario check could not run: %s: %s" % (type(error).__name__, error)]
            planted = []
        (folder / "scenario.log").write_text("\n".join(
            ["expected %s %s: %s" % (what, true_value, "; ".join(problems) or "no problem"),
             "planted %s %s, beyond those: %s" % (what, planted_value, "; ".join(planted) or "no problem")])
            + "\n")
        if problems:
            detail.append("scenario: " + "\n    ".join(problems))
        extra.append((test + "-planted", bool(planted),
                      "planted %s %s caught: %s" % (what, planted_value, planted[0]) if planted
                      else "planted %s %s not caught (%s)" % (what, planted_value, folder / "scenario.log")))
    else:
        problems = []

    # Segment and frame numbers after resets, with a repeated trailer planted
    if spec.get("increasing"):
        case = json.loads((folder / "case.json").read_text())
        trailers = {}
        try:
            trailers = trailers_by_tap(case)
            found = order_problems(trailers)
            planted = order_problems({tap: items + items[:1] for tap, items in trailers.items()})
        except Exception as error:  # a check that cannot run fails
            found = ["order check could not run: %s: %s" % (type(error).__name__, error)]
            planted = []
        (folder / "order.log").write_text("\n".join(
            ["trailers: %s" % "; ".join("tap %d %s" % (tap, [n for n, _ in items])
                                        for tap, items in sorted(trailers.items())),
             "expected increasing: %s" % ("; ".join(found) or "no problem"),
             "planted repeat: %s" % ("; ".join(planted) or "no problem")]) + "\n")
        if found:
            detail.append("order: " + "\n    ".join(found))
        problems = problems + found
        extra.append((test + "-order-planted", bool(planted),
                      "planted repeat caught: %s" % planted[0] if planted
                      else "planted repeat not caught (%s)" % (folder / "order.log")))
    return [(test, bench_ok and check_ok and not problems, "\n    ".join(detail))] + extra


def order_problems(trailers):
    """Segment and frame numbers of every tap's good trailers must rise strictly."""
    problems = []
    for tap, items in sorted(trailers.items()):
        if not items:
            problems.append("tap %d sent no trailer" % tap)
            continue
        for (number, fields), (later, later_fields) in zip(items, items[1:]):
            if later <= number or later_fields["frame"] <= fields["frame"]:
                problems.append("tap %d: segment %d (frame %d) follows segment %d (frame %d)" % (
                    tap, later, later_fields["frame"], number, fields["frame"]))
                break
    return problems


def trailers_by_tap(case):
    """Segment number and trailer fields of every trailer with a good CRC, per tap."""
    sys.path.insert(0, str(ROOT / "tb" / "top"))
    import check_downlink
    from hsi_model import packets

    check = check_downlink.Check()
    stream, frame, starts, _ = check_downlink.read_capture(case["capture"], check)
    found = check_downlink.split_packets(stream, frame, starts, case.get("tx_reset", False), check)
    result = {}
    for tap, items in packets.by_tap(found).items():
        result[tap] = [(item["segment"], packets.parse_trailer(item["payload"])) for item in items
                       if item["type"] == packets.TYPE_TRAILER and item["crc_ok"]]
    return result


def header_problems(case, text, lane, hit):
    """A double-bit error in a header word of segment hit, judged on one lane."""
    from hsi_model import packets

    problems = []
    seg_lines = case["seg_lines"]
    flips = [int(f) for f in re.findall(r"flipped bits \w+ of header word \d+ \(frame (\d+)\)", text)]
    if len(flips) != 1 or flips[0] % seg_lines == 0:
        problems.append("expected one flipped header word inside a segment, found frames %s" % flips)
    reads = re.search(r"input FIFO double reads (\d+)", text)
    if not reads or int(reads.group(1)) < 1:
        problems.append("the input FIFO of lane %d reported no double-bit error" % lane)

    trailers = trailers_by_tap(case)
    mine = dict(trailers[lane])
    if len(mine) != len(trailers[lane]):
        problems.append("tap %d sent two trailers with one segment number" % lane)
    trailer = mine.get(hit)
    if trailer is None:
        problems.append("tap %d sent no trailer for segment %d" % (lane, hit))
    elif not trailer["status"] & packets.STATUS_TRUNCATED or not trailer["cause"] & (1 << 2):
        problems.append("tap %d segment %d ended with status %d and cause 0x%02X, expected truncated "
                        "with cause bit 2" % (lane, hit, trailer["status"], trailer["cause"]))
    for number, fields in sorted(mine.items()):
        if number != hit and fields["cause"] & (1 << 2):
            problems.append("tap %d segment %d also has cause bit 2" % (lane, number))
        if fields["frame"] != number * seg_lines:
            problems.append("tap %d segment %d carries frame %d" % (lane, number, fields["frame"]))
    after = mine.get(hit + 1)
    if after is None or after["status"] & packets.STATUS_TRUNCATED:
        problems.append("tap %d did not rejoin with a whole segment %d" % (lane, hit + 1))
    for tap, items in sorted(trailers.items()):
        if tap != lane and sorted(number for number, _ in items) != sorted(mine):
            problems.append("segment numbers of tap %d %s differ from tap %d %s" % (
                lane, sorted(mine), tap, sorted(number for number, _ in items)))
            break
    return problems


def limit_problems(case, size):
    """The largest first segment, whose last word the size limit cuts.

    Its trailer must come with status 1, cause bit 3 alone and the limit
    as its size, and the tap's next segment must start at the next
    boundary and be whole.
    """
    from hsi_model import packets

    sizes = case["segment_sizes"]
    tap = max(range(TAPS), key=lambda t: sizes[t])
    mine = sorted((fields for _, fields in trailers_by_tap(case).get(tap, [])), key=lambda f: f["frame"])
    problems = []
    first = [fields for fields in mine if fields["frame"] == 0]
    if not first:
        problems.append("tap %d sent no trailer for frame 0 (natural size %d bytes, limit %d)"
                        % (tap, sizes[tap], case["size_limit"]))
    elif first[0]["status"] != packets.STATUS_TRUNCATED or first[0]["cause"] != 1 << 3 \
            or first[0]["size"] != size:
        problems.append("tap %d frame 0: status %d cause 0x%02X size %d, expected status 1, cause 0x08 "
                        "and size %d" % (tap, first[0]["status"], first[0]["cause"], first[0]["size"], size))
    later = [fields for fields in mine if fields["frame"] > 0]
    if not later or later[0]["frame"] != case["seg_lines"] or later[0]["status"] != 0:
        problems.append("tap %d: after the cut segment trailers %s, expected a whole segment of frame %d"
                        % (tap, [(f["frame"], f["status"], f["cause"]) for f in later[:2]], case["seg_lines"]))
    return problems


def sync_reset_problems(folder, case, text, starts):
    """rx resets at boundary lines: every tap sends a whole segment from
    each of the given lines, located by frame number or by content, and
    no data packet is left without its trailer.
    """
    problems = []
    done = re.findall(r"SYNCRESET domain 1 line (\d+): edge 56 at \d+ ns, ([\d.]+) ns after", text)
    if len(done) != len(case["sync_resets"]):
        problems.append("%d of %d resets aimed at a line sync were made" % (len(done), len(case["sync_resets"])))
    log = (folder / "check.log").read_text()
    located = set((int(t), int(a)) for t, a in
                  re.findall(r"tap (\d+) segment \d+ \(frame \d+\) (?:holds|exact,) lines (\d+) to \d+", log))
    for tap in range(TAPS):
        missing = [line for line in starts if (tap, line) not in located]
        if missing:
            problems.append("tap %d: no whole segment from line%s %s" % (
                tap, "s" if len(missing) > 1 else "", ", ".join(str(line) for line in missing)))
    orphans = re.findall(r"tap (\d+): (\d+) data packets of segment (\d+) without a trailer", log)
    for tap, count, number in orphans:
        problems.append("tap %s: %s data packets of segment %s without a trailer" % (tap, count, number))
    return problems


def delay_problems(text, tap, value):
    """LANE_DELAY written during an rx reset, judged on the DELAYF of the tap."""
    written = re.search(r"DELAY written (\d+) to tap %d during rx reset at (\d+) ns" % tap, text)
    if not written:
        return ["no LANE_DELAY write during an rx reset"]
    when = int(written.group(2))
    released = [int(t) for t in re.findall(r"DELAY rx reset released taps \d+ at (\d+) ns", text)
                if int(t) > when]
    if not released:
        return ["the rx reset did not end after the write"]
    end = released[0]
    headers = [(int(f), flags, int(taps), int(t)) for f, flags, taps, t in
               re.findall(r"DELAY header tap %d frame (\d+) flags (\d+) taps (\d+) at (\d+) ns" % tap, text)
               if int(t) > end]
    loads = [int(t) for t in re.findall(r"DELAY load tap %d at (\d+) ns" % tap, text) if int(t) > end]
    if not headers:
        return ["tap %d wrote no header word after the rx reset" % tap]
    problems = []
    frame, flags, taps, first = headers[0]
    if taps != value:
        problems.append("DELAYF of tap %d at %d taps at the first header word after the reset (frame %d), "
                        "expected %d" % (tap, taps, frame, value))
    if not [t for t in loads if t < first]:
        problems.append("no LOADN pulse of tap %d between the reset and its first header word" % tap)
    if flags[0] != "1":
        problems.append("first header word after the reset without bit 27 (flags %s)" % flags)
    later = [h for h in headers[1:] if h[2] != value]
    if later:
        problems.append("DELAYF of tap %d at %d taps at the header word of frame %d" % (tap, later[0][2], later[0][0]))
    return problems



# ---------------------------------------------------------------------------
# Domain reset with an access at every port in its first cycle
# ---------------------------------------------------------------------------

DOMAINS = ["core", "rx", "tx", "spi"]
SIZE_ABOVE_WORST = 0x00370000
SIZE_CUT = 0x00360000


def first_line_of(text):
    found = re.search(r"FIRST line (\d+) frame (\d+) cuts line", text)
    return (int(found.group(1)), int(found.group(2))) if found else (None, None)


def first_window(folder, spec, text):
    """Disturbed window of the scenario, from the line that the bench chose."""
    domain = spec["first"][0]
    line, _ = first_line_of(text)
    case = json.loads((folder / "case.json").read_text())
    if line is None:
        case["disturbed"] = None
    elif domain == 0:
        # Open segments are lost. Line k arrives while the input FIFO restarts,
        # so the segment that it opens may be missing, but not cut.
        case["disturbed"] = dict(taps=["all"], lines=[line - 4, line], causes=0, may_drop=True)
    elif domain == 1:
        # Cause 6 cuts the open segment, and the lines before the settings
        # are applied again are skipped. Later segments are found by number
        # or by content. first_problems allows cause 1 only on the segment
        # that the end of the run cuts.
        case["disturbed"] = dict(taps=["all"], lines=[line - 4, 10 ** 6], causes=(1 << 6) | (1 << 1),
                                 may_drop=True, renumber=True)
    elif domain == 2:
        # Line k - 1 is cut short, and lost packets are marked with cause 7.
        # The downlink check skips a segment with lost packets, so it is let
        # off as missing there, and first_problems requires its marked trailer.
        case["disturbed"] = dict(taps=["all"], lines=[line - 4, line], causes=(1 << 1) | (1 << 7),
                                 may_drop=True)
    else:
        case["disturbed"] = dict(taps=["all"], lines=[line - 4, line - 1], causes=1 << 1)
    cut = re.search(r"FIRST cut line (\d+) after (\d+) samples", text)
    if cut and domain in (2, 3):
        case["short_lines"] = [[tap, int(cut.group(1)), int(cut.group(2))] for tap in range(TAPS)]
    (folder / "case.json").write_text(json.dumps(case, indent=1))


def lost_packet_problems(case):
    """After a tx reset every segment that lost a packet carries cause 7."""
    sys.path.insert(0, str(ROOT / "tb" / "top"))
    import check_downlink
    from hsi_model import packets

    check = check_downlink.Check()
    stream, frame, starts, _ = check_downlink.read_capture(case["capture"], check)
    found = check_downlink.split_packets(stream, frame, starts, True, check)
    problems = []
    for tap, items in sorted(packets.by_tap(found).items()):
        segments = {}
        for item in items:
            segments.setdefault(item["segment"], []).append(item)
        closed = [n for n, group in segments.items() if any(i["type"] == packets.TYPE_TRAILER for i in group)]
        for number in range(min(closed or [0]), max(closed or [0]) + 1):
            if number not in closed:
                problems.append("tap %d segment %d: no trailer" % (tap, number))
        for number, group in sorted(segments.items()):
            trailers = [i for i in group if i["type"] == packets.TYPE_TRAILER]
            if not trailers:
                continue
            good = [i for i in trailers if i["crc_ok"]]
            if not good:
                problems.append("tap %d segment %d: no trailer with a good CRC" % (tap, number))
                continue
            fields = packets.parse_trailer(good[-1]["payload"])
            data = [i for i in group if i["type"] == packets.TYPE_DATA]
            whole = sorted(i["sequence"] for i in data if i["crc_ok"])
            lost = whole != list(range(fields["count"])) or any(not i["crc_ok"] for i in data)
            if lost and not (fields["status"] & packets.STATUS_TRUNCATED and fields["cause"] & (1 << 7)):
                problems.append("tap %d segment %d lost packets but its trailer has status %d cause 0x%02X"
                                % (tap, number, fields["status"], fields["cause"]))
    return problems


def first_problems(folder, spec, text, planted=False):
    """First-cycle accesses of one scenario, judged against section 8.5.

    Returns (name, problem) pairs, or with planted set the (name, caught)
    pairs of the expectations that the planted judgement reverses.
    """
    domain = spec["first"][0]
    name = DOMAINS[domain]
    size = spec.get("size_limit", SIZE_DEFAULT)
    case = json.loads((folder / "case.json").read_text())
    problems = []

    def problem(key, message):
        problems.append((key, message))

    line, frame = first_line_of(text)
    if line is None:
        problem("line", "the bench chose no first-cycle line")
        return problems if not planted else [("sensor", False), ("spi", False)]

    # Sensor line k in the first cycle
    sensor_cycle = 2 if planted else 1
    found = re.search(r"FIRST sensor line %d \(frame \d+\) start word in cycle (-?\d+) of %s" % (line, name), text)
    if not found:
        problem("sensor", "no start word of line %d after the %s reset" % (line, name))
    elif int(found.group(1)) != sensor_cycle:
        problem("sensor", "start word of line %d in cycle %s of the %s domain, expected %d"
                % (line, found.group(1), name, sensor_cycle))

    # SPI frame in the first cycle and its documented response
    if domain == 3:
        found = re.search(r"FIRST spi read \w+ first edge 50 ns after CS_n, status (\w+) data (\w+)", text)
        want = SIZE_CUT if planted else size
        if not found:
            problem("spi", "no SPI frame after CS_n")
        elif int(found.group(2), 16) != want or int(found.group(1), 16) & 0x40:
            problem("spi", "first frame after CS_n: SIZE_LIMIT %s status %s, expected %08x"
                    % (found.group(2), found.group(1), want))
    else:
        found = re.search(r"FIRST spi (\w+) \w+ reaches the core in cycle (-?\d+), [-\d.]+ ns after the release, "
                          r"status (\w+) data (\w+)", text)
        if not found:
            problem("spi", "no SPI command after the %s reset" % name)
        else:
            cycle, status, data = int(found.group(2)), int(found.group(3), 16), int(found.group(4), 16)
            want = {0: 0, 1: SIZE_ABOVE_WORST, 2: size}[domain]
            if planted:
                want = {0: size, 1: size, 2: 0}[domain]
            if cycle != 1:
                problem("spi-cycle", "SPI command reached the core in cycle %d after the %s reset" % (cycle, name))
            if data != want or (domain == 1 and status & 0x40):
                problem("spi", "SPI %s in the first cycle after the %s reset: status %02X data %08X, expected %08X"
                        % (found.group(1), name, status, data, want))

    # Lane words and descriptors offered in the first core cycle
    found = re.search(r"FIRST lanes offer words ([01]+) descriptors ([01]+) in the first core cycle", text)
    if not found:
        problem("lanes", "no lane observation in the first core cycle")
    elif domain in (0, 1) and (int(found.group(1), 2) or int(found.group(2), 2)):
        # The core reset empties the output FIFOs. The rx reset cuts every
        # open segment about 100 us before it ends, and no lane holds a word
        # by then.
        problem("lanes", "lanes offer words %s descriptors %s in the first cycle after the %s reset"
                % (found.group(1), found.group(2), name))
    elif domain in (2, 3) and not (int(found.group(1), 2) or int(found.group(2), 2)):
        problem("lanes", "no lane word or descriptor offered in the first cycle after the %s reset" % name)

    # Downlink from the first cycle
    if domain in (0, 2):
        found = re.search(r"FIRST downlink after the release: packet tail (\d+) bytes \((\d+) nonzero before the "
                          r"CRC\), (\d+) idle, (\d+) training, (\d+) idle, (\d+) other, next packet byte (\w+)", text)
        if not found:
            problem("downlink", "no packet on the downlink after the %s reset" % name)
        else:
            tail, nonzero, lead, training, idle, other = (int(v) for v in found.groups()[:6])
            marker = found.group(7).upper()
            if other or marker != "1D":
                problem("downlink", "after the %s reset: %d bytes other than idle or training, next byte %s"
                        % (name, other, marker))
            if domain == 2 and (tail or training != 1024 or idle < 8):
                problem("downlink", "after the tx reset: tail %d, %d training bytes, %d idle before the packet"
                        % (tail, training, idle))
            if domain == 0 and (training or nonzero or lead + idle < 8):
                problem("downlink", "after the core reset: %d training bytes, %d nonzero bytes in the cut packet, "
                        "%d idle" % (training, nonzero, lead + idle))

    # Commands after the first cycle, and the reset acting once
    found = re.search(r"FIRST after: ID (\w+), SIZE_LIMIT (\w+) status (\w+), resets again (\d+)", text)
    if not found:
        problem("after", "the scenario did not finish its SPI frames")
    elif int(found.group(1), 16) != ID_VALUE or int(found.group(2), 16) != size \
            or int(found.group(3), 16) & 0x40 or int(found.group(4)):
        problem("after", "after the %s reset: ID %s, SIZE_LIMIT %s status %s, %s reads in reset again"
                % ((name,) + found.groups()))

    # Segments
    trailers = trailers_by_tap(case)
    if domain == 1:
        # A whole segment is found by its frame number, or by its content
        # when the number is not the model's. The planted judgement asks for
        # one after the end of the run.
        located = [(int(t), int(a)) for t, a in
                   re.findall(r"tap (\d+) segment \d+ \(frame \d+\) (?:holds|exact,) lines (\d+) to \d+",
                              (folder / "check.log").read_text())]
        after = case["lines"] if planted else line
        for tap in range(TAPS):
            if not any(f["status"] & 1 and f["cause"] & (1 << 6) for _, f in trailers.get(tap, [])):
                problem("segments", "tap %d: no segment truncated with cause 6 by the rx reset" % tap)
            if not any(t == tap and first >= after for t, first in located):
                problem("segments", "tap %d: no whole segment after line %d" % (tap, after))
            cut = [number for number, f in trailers.get(tap, []) if f["cause"] & (1 << 1)]
            last = max([number for number, _ in trailers.get(tap, [])] or [0])
            if any(number != last for number in cut):
                problem("segments", "tap %d: cause 1 on segments %s, allowed only on the last one (%d)"
                        % (tap, cut, last))
    if domain == 2:
        for text_line in lost_packet_problems(case):
            problem("segments", text_line)
        for tap in range(TAPS):
            for _, fields in trailers.get(tap, []):
                if fields["frame"] == frame and fields["cause"] & (1 << 1):
                    problem("segments", "tap %d: segment of frame %d, opened in the first cycle, has cause 1"
                            % (tap, frame))

    if planted:
        names = set(key for key, _ in problems)
        caught = [("sensor", "sensor" in names), ("spi", "spi" in names)]
        return caught + [("segments", "segments" in names)] if domain == 1 else caught
    return problems


# ---------------------------------------------------------------------------
# Port monitor planted errors
# ---------------------------------------------------------------------------

PORT_RULES = ["sensor_write", "fifo_read", "lane_word", "lane_descriptor", "spi_command", "spi_frame",
              "packet_write", "packet_read", "downlink"]


def run_ports_planted(args, runner):
    """Power-up runs of 60 us, each with one port rule broken by the bench.

    The port monitor must report the rule and fail the bench.
    """
    global NBANDS
    NBANDS = args.nbands
    label = "top" + ("" if NBANDS == 160 else "-%d" % NBANDS)
    binary = runner.verilate(label, "tb_top", top_sources(runner, args.rtl_root),
                             parameters={"NBANDS": NBANDS, "SEG_LINES": SHORT["seg_lines"]},
                             defines={"LINES_MAX": SHORT["lines_max"]}, extra=["--timescale", "1ns/1ps"])
    folder = runner.build_dir(label) / "ports-planted"
    plusargs = prepare(folder, "lossless", SCENARIOS["lossless"], SHORT, args.seed)
    (folder / "script.txt").write_text("reset_n 2\nwait 60\nend\n")

    def one(rule):
        log = folder / ("%s.log" % rule)
        run_args = [a for a in plusargs if not a.startswith("capture=")]
        run_args += ["capture=%s" % (folder / ("%s-capture.txt" % rule)), "plant_port=%s" % rule]
        code, text = runner.simulate(binary, run_args, log, timeout=1800)
        if "planted %s at" % rule not in text:
            return ("top-ports-%s-planted" % rule, False, "the planted error never happened (%s)" % log)
        return runner.planted_result("top-ports-%s" % rule, code, text, "PORT %s at" % rule, log)

    with concurrent.futures.ThreadPoolExecutor(max_workers=max(1, args.jobs)) as pool:
        return list(pool.map(one, PORT_RULES))

def run_four_state(args, runner):
    """Icarus run: no unknown on any control output after reset.

    Icarus does not read every construct of the RTL, so Yosys first
    elaborates the design (read_slang, proc) into plain Verilog, which is
    simulated with the primitive models. A direct Icarus build of the RTL is
    also tried and its result reported.
    """
    global NBANDS
    NBANDS = args.nbands
    folder = runner.build_dir("top-x")
    sources = runner.rtl_files(args.rtl_root, ["rtl"])
    prims = sorted((Path(args.rtl_root) / "sim/prims").glob("*.sv"))
    if not prims:
        raise runner.BenchError("no primitive models in %s/sim/prims" % args.rtl_root)
    bench = [ROOT / "tb/top/sensor_source.sv", ROOT / "tb/top/tb_top_x.sv"]
    (folder / "command.f").write_text("+timescale+1ns/1ps\n")
    # Direct build of the RTL, reported only
    direct = icarus(folder, "direct", sources + prims + bench, [])
    note = "direct Icarus build of the RTL: %s" % ("passes" if direct is None else "fails, " + direct)
    print("NOTE top-x: " + note)
    results = []

    # Elaborated netlist
    netlist = folder / "hsi_top_elab.v"
    if netlist.exists():
        netlist.unlink()
    datdir = subprocess.run(["yosys-config", "--datdir"], capture_output=True, text=True).stdout.strip()
    script = "read_slang -D SYNTHESIS -v %s/ecp5/cells_bb.v --top hsi_top -G NBANDS=%d -G SEG_LINES=4 %s; " \
             "proc; bwmuxmap; opt_clean; write_verilog -noattr %s" % (datdir, NBANDS, " ".join(str(s) for s in sources), netlist)
    yosys = subprocess.run(["yosys", "-q", "-l", str(folder / "elaborate.log"), "-p", script],
                           capture_output=True, text=True)
    if yosys.returncode != 0 or not netlist.is_file():
        log = (folder / "elaborate.log").read_text(errors="replace") if (folder / "elaborate.log").exists() else ""
        lines = [l for l in (log + yosys.stderr).splitlines() if "rror" in l][:6]
        results.append(("top-x", False, "Yosys elaboration failed (%s)\n    %s" % (
            folder / "elaborate.log", "\n    ".join(lines))))
        return results
    # The packetizer's selects instantiate the slice mux, whose model comes
    # from the installed cell library, as in the netlist smoke test.
    fabric = Path(datdir) / "ecp5/common_sim.vh"
    if not fabric.is_file():
        results.append(("top-x", False, "missing cell models %s" % fabric))
        return results
    failure = icarus(folder, "elaborated", [netlist] + prims + [fabric] + bench,
                     ["-DELABORATED", "-I%s" % fabric.parent])
    if failure:
        results.append(("top-x", False, "Icarus build of the elaborated design failed:\n    " + failure))
        return results
    # The planted run reads dl_frame as unknown and must fail.
    image = str(folder / "elaborated.vvp")
    runs = [(["vvp", "-n", image], folder / "run.log"),
            (["vvp", "-n", image, "+plant"], folder / "planted.log")]
    with concurrent.futures.ThreadPoolExecutor(max_workers=2) as pool:
        (code, text), (planted_code, planted_text) = pool.map(
            lambda item: runner.simulate_command(item[0], item[1], timeout=3600), runs)
    ok = runner.bench_passed(code, text)
    summary = [l for l in text.splitlines() if l.startswith("four-state:")]
    results.append(("top-x", ok, "\n    ".join(summary + ([] if ok else [str(folder / "run.log"),
                                                                      runner.failure_lines(text)]))))
    # vvp exits with 0 after $finish, so only the bench's verdict counts
    caught = "TEST FAILED tb_top_x" in planted_text and "four-state:" in planted_text
    results.append(("top-x-planted", caught, "planted unknown caught" if caught
                    else "planted unknown not caught (%s)" % (folder / "planted.log")))
    return results


def icarus(folder, name, sources, flags):
    """Build one Icarus image; returns None or the first error lines."""
    image = folder / (name + ".vvp")
    if image.exists():
        image.unlink()
    build = subprocess.run(["iverilog", "-g2012", "-c", str(folder / "command.f"), "-s", "tb_top_x",
                            "-P", "tb_top_x.NBANDS=%d" % NBANDS, "-P", "tb_top_x.SEG_LINES=4",
                            "-o", str(image)] + flags + [str(s) for s in sources],
                           capture_output=True, text=True)
    (folder / (name + ".log")).write_text(build.stdout + build.stderr)
    if build.returncode == 0 and image.is_file():
        return None
    lines = [l for l in (build.stdout + build.stderr).splitlines() if l.strip()]
    return "%s\n    %s" % (folder / (name + ".log"), "\n    ".join(lines[:6]))


def run_planted(args, runner):
    """Checker self-test on a capture built from the model's packets.

    The unchanged capture must pass and the same capture with one payload
    byte changed must fail, whatever state the design is in.
    """
    from hsi_model import coder, packets

    global NBANDS
    NBANDS = args.nbands
    folder = runner.build_dir("top") / "checker-selftest"
    prepare(folder, "lossless", SCENARIOS["lossless"], SHORT, args.seed)
    case = json.loads((folder / "case.json").read_text())
    limits = np.loadtxt(case["limits"], dtype=np.int64)
    seg_lines = case["seg_lines"]
    line_cycles = WORDS_PER_LINE * 14 * 2.5 / 40.0

    queues = []
    for tap, path in enumerate(case["cubes"]):
        cube = np.load(path)
        queue = []
        for first in range(0, cube.shape[0] - seg_lines + 1, seg_lines):
            data = coder.encode_segment(cube[first:first + seg_lines], limits, tap=tap)
            stamp = int(round(40000 + first * line_cycles))
            more, _ = packets.segment_packets(data, tap, first, case["mode"], seg_lines, stamp,
                                              nbands=cube.shape[2])
            queue += more
        queues.append(queue)
    lines = ["I 1 00 8", "I 1 f0 1024", "I 1 00 6"]
    while any(queues):
        for queue in queues:
            if queue:
                lines += ["P 1 " + queue.pop(0).hex(), "I 0 00 6"]

    def check(name, text):
        (folder / name).write_text("\n".join(text) + "\n")
        case["capture"] = str(folder / name)
        (folder / "case.json").write_text(json.dumps(case, indent=1))
        return subprocess.run([sys.executable, str(ROOT / "tb/top/check_downlink.py"), str(folder / "case.json")],
                              capture_output=True, text=True).stdout

    clean = check("capture.txt", lines)
    for index, line in enumerate(lines):
        if line.startswith("P") and len(line) > 400:
            data = bytearray.fromhex(line.split()[2])
            data[100] ^= 0x04
            lines[index] = "P 1 " + data.hex()
            break
    planted = check("capture-planted.txt", lines)
    passed = "CHECK PASSED" in clean
    caught = "CHECK FAILED" in planted and "byte 100:" in planted
    detail = "clean capture %s, planted byte %s" % ("passed" if passed else "FAILED", "caught" if caught else "NOT caught")
    if not passed:
        detail += "\n    " + "\n    ".join(clean.splitlines()[-4:])
    return [("top-planted", passed and caught, detail)]


def run_handshake_planted(args, runner):
    """Lossless run with lane 0's desc_valid forced high after its first pop.

    The handshake monitor must report it and fail the bench.
    """
    global NBANDS
    NBANDS = args.nbands
    label = "top" + ("" if NBANDS == 160 else "-%d" % NBANDS)
    binary = runner.verilate(label, "tb_top", top_sources(runner, args.rtl_root),
                             parameters={"NBANDS": NBANDS, "SEG_LINES": SHORT["seg_lines"]},
                             defines={"LINES_MAX": SHORT["lines_max"]}, extra=["--timescale", "1ns/1ps"])
    folder = runner.build_dir(label) / "handshake-planted"
    plusargs = prepare(folder, "lossless", SCENARIOS["lossless"], SHORT, args.seed) + ["plant_handshake"]
    log = folder / "run.log"
    code, text = runner.simulate(binary, plusargs, log, timeout=3600)
    if "planted desc_valid high" not in text:
        return [("top-handshake-planted", False, "the planted force never happened (%s)" % log)]
    return [runner.planted_result("top-handshake", code, text, "HANDSHAKE", log)]
