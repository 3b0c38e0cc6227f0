# ---------------------------------------------------------------------------
# coder_case.py
# Coder bench cases from the model segment writer
# ---------------------------------------------------------------------------

from pathlib import Path

import numpy as np

from unit import predictor_case

ROOT = Path(__file__).resolve().parent.parent.parent
NBANDS = 160
LINES = predictor_case.LINES

# Each segment: cube kind, raw, tap, stop_after (fraction of the samples),
# word_limit (fraction of the full segment's words), extra input gap.
CASES = {
    "lossless": dict(limits=0, stall=30, segments=[
        dict(kind="noisy", tap=5), dict(kind="noisy", tap=5, gap=6)]),
    "mixed": dict(limits="mixed", stall=30, segments=[
        dict(kind="edges", tap=2, gap=4), dict(kind="saturated", tap=7)]),
    "raw": dict(limits=2, stall=20, segments=[
        dict(kind="incompressible", tap=1, raw=True), dict(kind="smooth", tap=1)]),
    "flush": dict(limits=1, stall=30, segments=[
        dict(kind="noisy", tap=3, stop=0.4), dict(kind="noisy", tap=3, gap=3),
        dict(kind="incompressible", tap=3, raw=True, stop=0.7)]),
    "limit": dict(limits=0, stall=30, segments=[
        dict(kind="incompressible", tap=4, limit=0.5), dict(kind="smooth", tap=4),
        dict(kind="incompressible", tap=4, raw=True, limit=0.3)]),
    "clear": dict(limits=3, stall=30, segments=[
        dict(kind="noisy", tap=0, stop=0.3, clear=True), dict(kind="noisy", tap=0, gap=2)]),
    "ecc-single": dict(limits=1, stall=85, inject=1, segments=[
        dict(kind="noisy", tap=2), dict(kind="smooth", tap=2)]),
    "ecc-double": dict(limits=1, stall=30, inject=2, segments=[
        dict(kind="noisy", tap=2), dict(kind="smooth", tap=2)]),
    "ecc-free": dict(limits=1, stall=85, inject=3, segments=[
        dict(kind="noisy", tap=2), dict(kind="smooth", tap=2)]),
    "stalls": dict(limits=0, stall=75, segments=[
        dict(kind="incompressible", tap=6), dict(kind="edges", tap=6, gap=2)]),
}

# Upsets of one accumulator write flag in bubble cycles of the second line,
# which must leave the output exact. The flags are the walk flags of stages
# 4 and 5, set in all three walk copies, the sample write flag and the RAM
# write enable.
for flag in ("scrub", "fix", "write", "ram"):
    CASES["upset-" + flag] = dict(limits=0, stall=30, upset=flag, upset_at=20000, segments=[
        dict(kind="noisy", tap=5, gap=2), dict(kind="smooth", tap=5)])


def write_words(path, data, plant=False):
    if len(data) % 8:
        raise RuntimeError("segment of %d bytes is not whole words" % len(data))
    words = np.frombuffer(data, ">u8").copy()
    if plant:
        words[10] ^= 1
    with open(path, "w") as handle:
        for word in words:
            handle.write("%016x\n" % int(word))
    return len(words)


def prepare(folder, spec, seed, plant=False):
    from hsi_model import coder

    folder.mkdir(parents=True, exist_ok=True)
    if spec["limits"] == "mixed":
        limits = predictor_case.mixed_limits(NBANDS, seed)
    else:
        limits = np.full(NBANDS, spec["limits"], dtype=np.int64)
    predictor_case.write_hex(folder / "limits.hex", limits, 2)

    plan = []
    for index, segment in enumerate(spec["segments"]):
        part = folder / ("segment%d" % index)
        part.mkdir(exist_ok=True)
        table, columns = predictor_case.model_trace(part, segment["kind"], limits, seed + index)
        cube = np.load(part / "cube.npy")
        col = {c: columns.index(c) for c in ("z", "s", "delta", "t")}
        z, t = table[:, col["z"]], table[:, col["t"]]
        raw = bool(segment.get("raw"))
        mapped = table[:, col["s"]] if raw else table[:, col["delta"]]
        count = len(z)
        last = np.zeros(count, dtype=np.int64)
        last[-1] = 1
        first = (t == 0).astype(np.int64)
        predictor_case.write_hex(part / "mapped.hex",
                                 mapped | (z << 16) | (first << 24) | (last << 25), 7)

        full = coder.encode_segment(cube, limits, tap=segment["tap"], raw=raw)
        stop = int(count * segment["stop"]) if "stop" in segment else -1
        limit = -1
        if "limit" in segment:
            limit = int(len(full) // 8 * segment["limit"])
        if segment.get("clear"):
            data = full
        else:
            data = coder.encode_segment(cube, limits, tap=segment["tap"], raw=raw,
                                        stop_after=stop if stop >= 0 else None,
                                        word_limit=limit if limit >= 0 else None)
        write_words(part / "words.hex", data, plant and index == 0)
        plan.append("%s %s %d %d %d %d %d %d" % (part / "mapped.hex", part / "words.hex", int(raw),
                                                 segment["tap"], limit, stop, segment.get("gap", 0),
                                                 int(segment.get("clear", False))))
    (folder / "plan.txt").write_text("\n".join(plan) + "\n")
    plusargs = ["plan=%s" % (folder / "plan.txt"), "limits=%s" % (folder / "limits.hex"),
                "stall=%d" % spec["stall"], "inject=%d" % spec.get("inject", 0),
                "verilator+seed+%d" % seed]
    if "upset" in spec:
        plusargs += ["upset=%s" % spec["upset"], "upset_at=%d" % spec["upset_at"]]
    return plusargs


def run(args, runner):
    global NBANDS
    NBANDS = predictor_case.NBANDS = args.nbands
    names = [args.case] if args.case else list(CASES)
    for name in names:
        if name not in CASES:
            raise runner.BenchError("unknown coder case %s (%s)" % (name, ", ".join(CASES)))
    sources = runner.rtl_files(args.rtl_root, ["rtl/coder"])
    sources += [Path(args.rtl_root) / "rtl/common/hsi_vote.sv", ROOT / "tb/unit/tb_coder.sv"]
    label = "coder" if NBANDS == 160 else "coder-%d" % NBANDS

    results = []
    for name in names:
        inject = "inject" in CASES[name] or "upset" in CASES[name]
        try:
            binary = runner.verilate(label + ("-inject" if inject else ""), "tb_coder", sources,
                                     parameters={"NBANDS": NBANDS, "SEG_LINES": LINES},
                                     defines={"INJECT": 1} if inject else None)
        except runner.BenchError as error:
            results.append(("unit-coder/%s" % name, False, str(error)))
            continue
        test = "unit-coder/%s" % name
        folder = runner.build_dir(label) / (name + ("-planted" if args.plant else ""))
        try:
            plusargs = prepare(folder, CASES[name], args.seed, args.plant)
        except Exception as error:
            results.append((test, False, "case preparation failed: %s" % error))
            continue
        log = folder / "run.log"
        code, text = runner.simulate(binary, plusargs, log, timeout=1800)
        if args.plant:
            results.append(runner.planted_result(test, code, text, "segment 0 word 10:", log))
            continue
        ok = runner.bench_passed(code, text)
        results.append((test, ok, "" if ok else "%s\n    %s" % (log, runner.failure_lines(text))))
    return results
