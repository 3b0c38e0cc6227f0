# ---------------------------------------------------------------------------
# lane_case.py
# Lane event sweeps at segment close and start
# ---------------------------------------------------------------------------

import concurrent.futures
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent.parent
NBANDS = 16
SEG_LINES = 2

# One bench run per event. Each sweeps the event over the close and the
# start of one segment; size_limit cuts with real word limits and
# coder_timeout holds back seg_done once.
EVENTS = ["sensor_lost", "sync_missing", "reset_fault", "size_limit", "limit_hit", "overflow",
          "packet_double", "ram_double", "coder_timeout"]


def build(args, runner):
    sources = runner.rtl_files(args.rtl_root, ["rtl/common", "rtl/lane", "rtl/pred", "rtl/coder"])
    sources.append(ROOT / "tb/unit/tb_lane_events.sv")
    return runner.verilate("lane-events", "tb_lane_events", sources,
                           parameters={"NBANDS": NBANDS, "SEG_LINES": SEG_LINES})


def run(args, runner):
    names = [args.case] if args.case else EVENTS
    for name in names:
        if name not in EVENTS:
            raise runner.BenchError("unknown lane event %s (%s)" % (name, ", ".join(EVENTS)))
    binary = build(args, runner)
    folder = runner.build_dir("lane-events")

    def one(name):
        log = folder / ("%s.log" % name)
        code, text = runner.simulate(binary, ["event=%s" % name], log, timeout=1800)
        ok = runner.bench_passed(code, text)
        summary = [line for line in text.splitlines() if line.startswith("SUMMARY")]
        detail = "\n    ".join(summary) if ok else "%s\n    %s" % (log, runner.failure_lines(text))
        return ("unit-lane-events/%s" % name, ok, detail)

    with concurrent.futures.ThreadPoolExecutor(max_workers=max(1, args.jobs)) as pool:
        return list(pool.map(one, names))


def run_planted(args, runner):
    """Reference run with the first segment's word count expected one high."""
    binary = build(args, runner)
    log = runner.build_dir("lane-events") / "planted.log"
    code, text = runner.simulate(binary, ["plant"], log, timeout=600)
    return [runner.planted_result("unit-lane-events", code, text,
                                  "frame 0: descriptor words", log)]
