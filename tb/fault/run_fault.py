#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# run_fault.py
# Fault injection runs of the triplicated groups and memories
# ---------------------------------------------------------------------------
"""Fault injection into the triplicated copies and the SECDED memories.

Each run simulates the unit twice, clean and with one upset, and compares
every output in every cycle. The last line is "N passed, N failed", and the
exit code is nonzero when a run failed or could not run.
"""
import argparse
import concurrent.futures
import hashlib
import json
import os
import re
import subprocess
import sys
import time
import zlib
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent.parent
sys.path.insert(0, str(ROOT / "tb" / "fault"))

import datapath  # noqa: E402
import flops  # noqa: E402

BUILD = Path(os.environ.get("HSI_FAULT_BUILD", ROOT / "build" / "fault"))
VERILATOR = ["verilator", "--binary", "--timing", "-j", "4", "-Wno-fatal", "-Wno-lint",
             "-Wno-style", "-Wno-MULTIDRIVEN", "-Wno-UNOPTFLAT", "-Wno-TIMESCALEMOD",
             "--x-assign", "0", "--x-initial", "0"]
COMMON = ["rtl/common/hsi_pkg.sv", "rtl/common/hsi_secded.sv", "rtl/common/hsi_vote.sv",
          "rtl/common/hsi_sync.sv", "rtl/common/hsi_copy_reg.sv"]


class RunError(Exception):
    pass


# ---------------------------------------------------------------------------
# Build and run
# ---------------------------------------------------------------------------

def sources(names):
    paths = []
    for name in names:
        found = sorted(ROOT.glob(name))
        if not found:
            raise RunError("missing source %s" % name)
        paths += found
    return paths


def verilate(bench, top, files, generated, defines=()):
    out = BUILD / bench
    out.mkdir(parents=True, exist_ok=True)
    args = VERILATOR + ["-I%s" % generated, "--top-module", top, "-Mdir", str(out / "obj")]
    args += ["-D%s" % name for name in defines]
    args += [str(f) for f in files]
    digest = hashlib.sha256(" ".join(args).encode())
    for path in files + sorted(Path(generated).glob("*.svh")):
        digest.update(Path(path).read_bytes())
    stamp = out / "stamp"
    binary = out / "obj" / ("V" + top)
    if binary.is_file() and stamp.is_file() and stamp.read_text() == digest.hexdigest():
        return binary
    if stamp.exists():
        stamp.unlink()
    log = out / "build.log"
    with open(log, "w") as handle:
        result = subprocess.run(args, stdout=handle, stderr=subprocess.STDOUT, cwd=ROOT)
    if result.returncode != 0 or not binary.is_file():
        errors = [line for line in log.read_text(errors="replace").splitlines()
                  if "%Error" in line][:6]
        raise RunError("build of %s failed (%s)\n    %s" % (bench, log, "\n    ".join(errors)))
    stamp.write_text(digest.hexdigest())
    return binary


def generate(bench, top, task, paths, rtl, parameters, exclude=()):
    work = BUILD / bench / "gen"
    try:
        listing = flops.generate(sources(COMMON + rtl), top, parameters, task, paths,
                                 set(exclude), work)
    except flops.FlopError as error:
        raise RunError(str(error))
    return work, listing


def simulate(binary, plusargs, log, timeout=600):
    command = [str(binary)] + ["+" + item for item in plusargs]
    try:
        result = subprocess.run(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT,
                                timeout=timeout, cwd=log.parent)
    except subprocess.TimeoutExpired:
        log.write_text("timeout after %d s\n" % timeout)
        return None, "timeout"
    text = result.stdout.decode(errors="replace")
    log.write_text(text)
    if result.returncode != 0:
        return None, "exit code %d" % result.returncode
    summary = [line for line in text.splitlines() if line.startswith("SUMMARY ")]
    if len(summary) != 1:
        return None, "no SUMMARY line"
    fields = summary[0].split()[1:]
    values = {}
    for key, value in zip(fields[0::2], fields[1::2]):
        try:
            values[key] = int(value)
        except ValueError:
            values[key] = value
    values["text"] = text
    return values, ""


def spread(index, count, first, last):
    """Injection cycle of flip <index>, spread over [first, last)."""
    return first + (index * 7919 + count * 104729) % (last - first)


# ---------------------------------------------------------------------------
# Lane: controller copies and the lane memories
# ---------------------------------------------------------------------------

LANE_RTL = ["rtl/lane/hsi_lane_ctrl.sv", "rtl/lane/hsi_in_fifo.sv", "rtl/lane/hsi_lane.sv",
            "rtl/pred/*.sv", "rtl/coder/*.sv"]
LANE_SEGMENTS = 4
LANE_PHASES = (1, 2, 3, 4, 6, 11)
# held read-ahead word: 30 data bits (the FIFO's error flag and the word)
# and 7 check bits
LANE_AHEAD_BITS = 37

# memory, word address (0 when the bench picks it), bits flipped
LANE_SINGLE = [
    ("infifo_new", 0, [0, 14, 28, 29, 35]),
    ("infifo_line", 0, [0, 26, 28, 33]),
    ("infifo_head", 0, [3, 20, 32]),
    ("infifo_ahead", 0, [0, 14, 28, 35]),
    ("row", 81, [0, 13, 27, 30, 34]),
    ("state", 6, [0, 40, 63, 66, 71]),
    ("state", 7, [5, 37, 55, 70]),
    ("accumulator", 5, [0, 4, 19, 26, 29]),
    ("outfifo", 0, [0, 31, 63, 66, 71]),
    ("outfifo_tail", 0, [5, 70]),
    ("neighbour", 5, [0, 13, 14, 27, 28, 34]),
]
# The row buffer word is watched from row 0 on. The newest input FIFO word
# is flipped 3 cycles after the fourth line starts, while the next words are
# written behind it. The output FIFO tail case flips the last word of the
# first segment while the sinks hold, so that the word leaves after the
# segment's descriptor.
LANE_AT = {"row": 3000, "infifo_line": 7803, "outfifo_tail": 4500}

LANE_DOUBLE = [
    ("infifo_new", 0, (2, 9)),
    ("infifo_ahead", 0, (2, 9)),
    ("row", 81, (1, 20)),
    ("state", 6, (3, 50)),
    ("accumulator", 5, (1, 2)),
    ("outfifo", 0, (10, 60)),
    ("outfifo_tail", 0, (5, 40)),
    ("neighbour", 5, (1, 20)),
    ("neighbour", 5, (0, 34)),
]


# Walk and pointer copies of the lane memories: module, instance path
# without the copy index, source, parameters, steps at which each bit is
# flipped (None for spread flips only) and the walk bound in the cycles that
# the bench counts for it, and the last cycle of a flip. The steps are those
# that a clean run passes through. Step 0 of the accumulator walk stands for
# any cycle outside a coded segment. The bounds are the walk periods of the
# specification at 8 bands plus the cycle of the registered pass pulse. The
# input FIFO walk meets a live word mostly in the second line of the bench,
# early enough that the lines still to come hold words for one walk period.
LANE_WALKS = {
    "infifo_walk": ("hsi_in_fifo_walk_copy", "fault.dut.in_fifo.walk", "rtl/lane/hsi_in_fifo.sv",
                    {}, (0, 1, 2, 3), 1024 * 5 + 1, 2800),
    "infifo_write": ("hsi_in_fifo_write_copy", "fault.dut.in_fifo.write",
                     "rtl/lane/hsi_in_fifo.sv", {}, None, None, 15000),
    "infifo_read": ("hsi_in_fifo_read_copy", "fault.dut.in_fifo.read", "rtl/lane/hsi_in_fifo.sv",
                    {}, None, None, 15000),
    "outfifo_walk": ("hsi_coder_fifo_walk_copy", "fault.dut.coder.fifo.walk",
                     "rtl/coder/hsi_coder_fifo.sv", {}, (0, 1, 2, 3, 4), 4614 + 1, 11000),
    "outfifo_pointer": ("hsi_coder_fifo_pointer_copy", "fault.dut.coder.fifo.pointer",
                        "rtl/coder/hsi_coder_fifo.sv", {}, None, None, 15000),
    "accumulator_walk": ("hsi_coder_adapt_walk_copy", "fault.dut.coder.adapt.walk",
                         "rtl/coder/hsi_coder_adapt.sv", {"NBANDS": 8}, (0,), 8 * 3 // 2 + 1,
                         15000),
    "pred_scrub": ("hsi_pred_scrub_copy", "fault.dut.predictor.scrub",
                   ["rtl/pred/hsi_pred_pkg.sv", "rtl/pred/hsi_pred_scrub_copy.sv"],
                   {"ROW_LAST": 319, "NEIGHBOUR_LAST": 7, "STATE_LAST": 15}, None, None, 15000),
}


def walk_runs(args, walks):
    """Every bit of copy 0 of each walk and pointer group, against the clean twin.

    A walk bit is flipped once at each listed step, with a live word at the
    walk address, and the walk must pass its last address again within its
    bound. A pointer bit is flipped once at a spread cycle.
    """
    runs = []

    def clean_ok(result):
        return (result["segments"] == LANE_SEGMENTS and result["segments_fault"] == LANE_SEGMENTS
                and result["truncated"] == 0 and result["truncated_fault"] == 0)

    for group, (_, _, _, _, steps, bound, last) in LANE_WALKS.items():
        listing = walks[group]
        for index in range(listing["flops"]):
            moments = [(None, spread(index, 0, 1500, last))]
            if steps:
                moments += [(step, spread(index, step + 2, 1500, last)) for step in steps]
            for step, at in moments:
                def check(result, name, step=step, bound=bound):
                    if result["took"] != 1:
                        return "the flip did not change the copy's bit"
                    if step is not None and result["walk_step"] != step:
                        return "no flip at step %d with a live word" % step
                    if result["mismatches"] != 0:
                        return "output changed: %s" % first_line(result, "MISMATCH")
                    if not clean_ok(result):
                        return "segments differ: %s" % summary_text(result)
                    if bound is not None and not 0 <= result["walk_pass"] <= bound:
                        return "no pass within %d cycles (%d)" % (bound, result["walk_pass"])
                    return ""
                plus = ["mode=walk", "group=%s" % group, "flop=%d" % index, "copies=1",
                        "at=%d" % at]
                label = "any"
                if step is not None:
                    plus.append("step=%d" % step)
                    label = "step%d" % step
                runs.append(("lane-%s-flop-%d-%s" % (group.replace("_", "-"), index, label),
                             plus, check, group))

        # A step or fix bit flipped in two copies reaches the vote. The step
        # code is then not one-hot and the walk must return to IDLE, and a
        # fix flag without a check of its address must not write.
        if not steps:
            continue
        for item, start in registers(listing):
            if item["name"] not in ("step", "fix"):
                continue
            for index in range(start, start + item["bits"]):
                for step in steps:
                    def check_two(result, name, step=step, bound=bound):
                        if result["took"] != 1:
                            return "the flip did not change the copies' bit"
                        if result["walk_step"] != step:
                            return "no flip at step %d with a live word" % step
                        if result["mismatches"] != 0:
                            return "output changed: %s" % first_line(result, "MISMATCH")
                        if not clean_ok(result):
                            return "segments differ: %s" % summary_text(result)
                        if not 0 <= result["walk_pass"] <= bound:
                            return "no pass within %d cycles (%d)" % (bound, result["walk_pass"])
                        return ""
                    runs.append(("lane-%s-two-copies-%d-step%d" % (group.replace("_", "-"), index,
                                                                   step),
                                 ["mode=walk", "group=%s" % group, "flop=%d" % index, "copies=3",
                                  "step=%d" % step, "at=%d" % spread(index, step, 1500, last)],
                                 check_two, group + "-two"))
    return runs


def registers(listing):
    """Each register run of a listing with its first flat index."""
    start = 0
    for item in listing["registers"]:
        yield item, start
        start += item["bits"]


def bit_index(listing, name, bit):
    """Flat index of one bit of a named register."""
    for item, start in registers(listing):
        if item["name"] == name and item["first"] <= bit < item["first"] + item["bits"]:
            return start + bit - item["first"]
    raise RunError("%s has no bit %s[%d]" % (listing["module"], name, bit))


def state_bit(field, bit):
    """Bit of a field of the lane controller state, from its packed struct."""
    text = (ROOT / "rtl/lane/hsi_lane_ctrl.sv").read_text()
    match = re.search(r"typedef struct packed \{(.*?)\} ctrl_state_t;", text, re.S)
    if not match:
        raise RunError("hsi_lane_ctrl.sv has no ctrl_state_t")
    widths = {"phase_t": 4}
    fields = []
    for line in match.group(1).splitlines():
        line = line.split("//")[0].strip()
        if not line:
            continue
        typed = re.fullmatch(r"(logic(?:\s*\[(\d+):(\d+)\])?|\w+)\s+(\w+);", line)
        if not typed:
            raise RunError("unparsed ctrl_state_t line: %s" % line)
        if typed.group(1).startswith("logic"):
            width = int(typed.group(2)) - int(typed.group(3)) + 1 if typed.group(2) else 1
        elif typed.group(1) in widths:
            width = widths[typed.group(1)]
        else:
            raise RunError("unknown type in ctrl_state_t: %s" % typed.group(1))
        fields.append((typed.group(4), width))
    offset = sum(width for _, width in fields)
    for name, width in fields:
        offset -= width
        if name == field:
            if not 0 <= bit < width:
                raise RunError("ctrl_state_t.%s has no bit %d" % (field, bit))
            return offset + bit
    raise RunError("ctrl_state_t has no field %s" % field)


def read_dump(path):
    words = {0: [], 1: []}
    descs = {0: [], 1: []}
    for line in Path(path).read_text().splitlines():
        part = line.split()
        if part[0] == "WORD":
            words[int(part[1])].append(part[2])
        elif part[0] == "DESC":
            frame, count, lines, samples, cause, status, mode = part[2:]
            descs[int(part[1])].append({"frame": int(frame), "words": int(count),
                                        "lines": int(lines), "samples": int(samples),
                                        "cause": int(cause, 16), "status": int(status),
                                        "mode": int(mode)})
    segments = {}
    for env in (0, 1):
        position = 0
        segments[env] = []
        for desc in descs[env]:
            body = words[env][position:position + desc["words"]]
            position += desc["words"]
            segments[env].append((desc, body))
        if position != len(words[env]):
            segments[env].append(({"frame": -1, "words": len(words[env]) - position},
                                  words[env][position:]))
    return segments


def lane_runs(args, binary, listing):
    runs = []
    out = BUILD / "lane" / "runs"
    out.mkdir(parents=True, exist_ok=True)

    def clean_ok(result):
        return (result["segments"] == LANE_SEGMENTS and result["segments_fault"] == LANE_SEGMENTS
                and result["truncated"] == 0 and result["truncated_fault"] == 0)

    # clean twin
    def check_clean(result, name):
        if result["mismatches"] != 0 or not clean_ok(result):
            return "twins differ or segments missing: %s" % summary_text(result)
        return ""
    runs.append(("lane-clean", ["mode=clean"], check_clean, "clean"))

    # one flip a bit, copy 0 (copies 1 and 2 in the full run)
    total = listing["flops"] + listing["memory_bits"]
    repeats = 4 if args.full else 1
    for index in range(total):
        for repeat in range(repeats):
            copy = repeat % 3
            at = spread(index, repeat, 1500, 23000)

            def check(result, name):
                if result["mismatches"] != 0:
                    return "output changed: %s" % first_line(result, "MISMATCH")
                if not clean_ok(result):
                    return "segments differ: %s" % summary_text(result)
                return ""
            runs.append(("lane-ctrl-flop-%d-%d" % (index, repeat),
                         ["mode=flop", "flop=%d" % index, "copies=%d" % (1 << copy),
                          "at=%d" % at], check, "flop"))

    # Phases of one or a few cycles, each bit of the state (every bit in the
    # full run) flipped while the voted phase is REQUEST, LATCH, START, INIT,
    # CLOSE or PUSH
    state_first = next(start for item, start in registers(listing)
                       if item["name"] == "state_q")
    targeted = range(total) if args.full else range(state_first, total)
    for index in targeted:
        for phase in LANE_PHASES:
            def check(result, name, phase=phase):
                if result["phase"] != phase:
                    return "flip landed in phase %s" % result["phase"]
                if result["mismatches"] != 0:
                    return "output changed: %s" % first_line(result, "MISMATCH")
                if not clean_ok(result):
                    return "segments differ: %s" % summary_text(result)
                return ""
            runs.append(("lane-ctrl-phase-%d-%d" % (index, phase),
                         ["mode=flop", "flop=%d" % index, "copies=1", "phase=%d" % phase,
                          "at=%d" % spread(index, phase, 1500, 15000)], check, "phase"))

    # STOP, DRAIN and SETTLE follow a fault only. Both twins read a row
    # buffer word with two flipped bits and truncate the segment of frame 2,
    # and the faulty twin also takes one flip while it truncates.
    for index in targeted:
        for phase in (7, 8, 10):
            def check_stop(result, name, phase=phase):
                if result["phase"] != phase:
                    return "flip landed in phase %s" % result["phase"]
                if result["mismatches"] != 0:
                    return "output changed: %s" % first_line(result, "MISMATCH")
                if result["truncated"] != 1 or result["truncated_fault"] != 1:
                    return "truncation missing: %s" % summary_text(result)
                return ""
            runs.append(("lane-ctrl-truncate-%d-%d" % (index, phase),
                         ["mode=truncate", "ram=row", "address=81", "bit=1", "bit2=20",
                          "bits=2", "flop=%d" % index, "copies=1", "phase=%d" % phase,
                          "at=3000"], check_stop, "truncate"))

    # a damaged packet of the open segment (cause 7)
    name = "lane-packet-double"
    dump = out / (name + ".txt")
    runs.append((name, ["mode=packet", "at=6000", "dump=%s" % dump],
                 lambda result, name, dump=dump: check_truncation(
                     result, read_dump(dump), cause=0x80, memory=False), "packet"))

    # the same bit in two copies must show: cause bit 0, the raw bit of the
    # settings and band bit 7
    for index, at in ((bit_index(listing, "state_q", state_bit("cause", 0)), 6000),
                      (bit_index(listing, "hold_q", 0), 6000),
                      (bit_index(listing, "state_q", state_bit("band", 7)), 12000)):
        def check_double(result, name):
            if result["mismatches"] == 0:
                return "flip of two copies was not seen at any output"
            return ""
        runs.append(("lane-ctrl-two-copies-%d" % index,
                     ["mode=flop", "flop=%d" % index, "copies=3", "at=%d" % at],
                     check_double, "detect"))

    # One copy's vote of desc_valid held at 0 for a cycle while a descriptor
    # waits, in each copy
    for copy in range(3):
        def check_vote(result, name):
            if result["took"] != 1:
                return "the forced vote did not reach the copy's register"
            if result["mismatches"] != 0:
                return "output changed: %s" % first_line(result, "MISMATCH")
            if not clean_ok(result):
                return "segments differ: %s" % summary_text(result)
            return ""
        runs.append(("lane-vote-desc_valid-%d" % copy,
                     ["mode=vote", "copy=%d" % copy, "at=%d" % (3000 + 2600 * copy)],
                     check_vote, "vote"))

    # One copy's own wait count set to the time-out state in REQUEST, RUN and
    # CLOSE, in each copy. The check must reject the same set in all three
    # copies in RUN.
    def check_timeout(result, name, phase):
        if result["phase"] != phase:
            return "time-out set in phase %s" % result["phase"]
        if result["took"] != 1:
            return "the copy did not take the time-out"
        if result["mismatches"] != 0:
            return "output changed: %s" % first_line(result, "MISMATCH")
        if not clean_ok(result):
            return "segments differ: %s" % summary_text(result)
        return ""
    for phase in (1, 5, 6):
        for copy in range(3):
            runs.append(("lane-timeout-%d-%d" % (phase, copy),
                         ["mode=timeout", "copy=%d" % copy, "phase=%d" % phase,
                          "at=%d" % spread(copy, phase, 1500, 15000)],
                         lambda result, name, phase=phase: check_timeout(result, name, phase),
                         "timeout"))
    runs.append(("lane-planted-timeout-three-copies",
                 ["mode=timeout", "copy=3", "phase=5", "at=%d" % spread(3, 5, 1500, 15000)],
                 planted(lambda result, name: check_timeout(result, name, 5)), "planted"))

    # Every bit of both held read-ahead words, and two bits of each word
    for word in range(2):
        for bit in range(LANE_AHEAD_BITS):
            name = "lane-ahead-%d-bit%d" % (word, bit)
            dump = out / (name + ".txt")

            def check_ahead(result, name, dump=dump):
                if result["took"] != 1:
                    return "no live word was flipped"
                if read_dump(dump)[0] != read_dump(dump)[1]:
                    return "segment streams differ"
                if result["mismatches"] != 0:
                    return "output changed: %s" % first_line(result, "MISMATCH")
                if not clean_ok(result):
                    return "segments differ: %s" % summary_text(result)
                if result["corrected_fault"] <= result["corrected_clean"]:
                    return "no corrected-error pulse for the held word"
                return ""
            runs.append((name, ["mode=ahead", "word=%d" % word, "bit=%d" % bit, "bits=1",
                                "at=%d" % spread(bit, word, 3000, 15000), "dump=%s" % dump],
                         check_ahead, "ahead1"))
    for word, (first, second) in ((0, (3, 20)), (1, (0, 36))):
        name = "lane-ahead2-%d-bits%d-%d" % (word, first, second)
        dump = out / (name + ".txt")

        def check_ahead_two(result, name, dump=dump):
            if result["took"] != 1:
                return "no live word was flipped"
            return check_truncation(result, read_dump(dump), memory=False)
        runs.append((name, ["mode=ahead", "word=%d" % word, "bit=%d" % first,
                            "bit2=%d" % second, "bits=2", "at=6000", "dump=%s" % dump],
                     check_ahead_two, "ahead2"))

    # single RAM bits
    for memory, address, bits in LANE_SINGLE:
        for bit in bits:
            name = "lane-ram-%s-%d-bit%d" % (memory, address, bit)
            dump = out / (name + ".txt")
            plus = ["mode=ram", "ram=%s" % memory, "address=%d" % address, "bit=%d" % bit,
                    "bits=1", "at=%d" % LANE_AT.get(memory, 6000),
                    "dump=%s" % dump]

            def check_single(result, name, memory=memory, dump=dump):
                segments = read_dump(dump)
                if segments[0] != segments[1]:
                    return "segment streams differ"
                if not clean_ok(result):
                    return "segments differ: %s" % summary_text(result)
                if memory == "infifo_ahead":
                    if result["single"] != 0 or result["double"] != 0:
                        return "a free word was reported"
                    if result["mismatches"] != 0:
                        return "output changed in some cycle"
                    return ""
                if result["single"] < 1 and result["scrubbed"] < 1:
                    return "the memory reported no correction"
                if result["corrected_fault"] < 1:
                    how = "scrubber" if result["scrubbed"] else "read"
                    return "no corrected-error pulse at the lane output (%s correction)" % how
                if result["double"] != 0:
                    return "double error reported for one flipped bit"
                if result["mismatches"] != 0 and not memory.startswith("infifo"):
                    return "output changed in some cycle: %s" % first_line(result, "MISMATCH")
                return ""
            runs.append((name, plus, check_single, "ram1"))

    # The single-bit check must reject a word with two flipped bits
    name = "lane-planted-row-two-bits"
    dump = out / (name + ".txt")
    single_check = None
    for entry in runs:
        if entry[3] == "ram1" and entry[0].startswith("lane-ram-row"):
            single_check = entry[2]
    runs.append((name, ["mode=ram", "ram=row", "address=81", "bit=1", "bit2=20", "bits=2",
                        "at=3000", "dump=%s" % dump],
                 planted(lambda result, name, dump=dump: single_check(result, name, "row", dump)),
                 "planted"))

    # two bits of one word
    for memory, address, (first, second) in LANE_DOUBLE:
        name = "lane-ram2-%s-%d-bits%d-%d" % (memory, address, first, second)
        dump = out / (name + ".txt")
        plus = ["mode=ram", "ram=%s" % memory, "address=%d" % address, "bit=%d" % first,
                "bit2=%d" % second, "bits=2", "at=%d" % LANE_AT.get(memory, 6000),
                "dump=%s" % dump]

        def check_two(result, name, memory=memory, dump=dump):
            segments = read_dump(dump)
            if memory == "infifo_ahead":
                if segments[0] != segments[1] or result["mismatches"] != 0:
                    return "a free word with two flipped bits changed the output"
                if result["single"] != 0 or result["double"] != 0:
                    return "a free word was reported"
                return ""
            return check_truncation(result, segments)
        runs.append((name, plus, check_two, "ram2"))
    return runs


def took(check):
    """A flip or force counts only when the bit was seen to change."""
    def run(result, name):
        if result["took"] != 1:
            return "the flip did not change the copy's bit"
        return check(result, name)
    return run


def planted(check):
    """A planted run passes only when its check reports the fault."""
    def run(result, name):
        return "" if check(result, name) else "planted fault passed the check"
    return run


def check_truncation(result, segments, cause=0x04, memory=True):
    """One segment truncated with the cause, every other one as in the clean twin."""
    if memory and result["double"] < 1:
        return "no double-error pulse from the memory"
    if memory and result["cause_double"] < 1:
        return "no fault_cause[2] pulse"
    clean = {desc["frame"]: (desc, body) for desc, body in segments[0]}
    hit = [desc for desc, _ in segments[1]
           if desc.get("status", 0) & 1 and desc.get("cause", 0) & cause]
    if len(hit) != 1:
        return "expected one truncated segment with cause %02x, found %d" % (cause, len(hit))
    after = 0
    for desc, body in segments[1]:
        if desc is hit[0]:
            continue
        if desc["frame"] not in clean or clean[desc["frame"]] != (desc, body):
            return "segment of frame %d differs from the clean twin" % desc["frame"]
        if desc["frame"] > hit[0]["frame"]:
            after += 1
    if after == 0:
        return "no clean segment after the truncated one"
    return ""


# ---------------------------------------------------------------------------
# Lane: forced votes of the pointer and walk copies
# ---------------------------------------------------------------------------

# Bits of each group's vote, by field, chosen so that the forced copy's next
# state always differs. An input FIFO read copy forced from RUN to READY
# steps back to RUN, so that field takes another bit. The input FIFO walk's
# cancel flag is written afresh in a walk read, and a walk at rest returns to
# IDLE from any step code, so the walk takes its IDLE bit at cycles in which
# it steps.
LANE_VOTE_BITS = {
    "infifo_write": {"pointer0": 2, "state0": 13},
    "infifo_read": {"pointer0": 0, "state1": 12},
    "infifo_walk": {"offset0": 2, "step0": 12},
    "outfifo_pointer": {"count1": 10, "read1": 1},
    "outfifo_walk": {"offset0": 1, "idle": 10},
    "accumulator_walk": {"address0": 5, "stage1": 1},
    "pred_scrub": {"address0": 2, "step0": 18},
}


def group_vote_runs():
    """One bit of one copy's own vote forced for a clock, every copy.

    The forced copy must take the wrong next state, which the other two
    outvote on the next clock, and every output must stay equal to the
    clean twin's in every cycle.
    """
    runs = []
    for group, fields in LANE_VOTE_BITS.items():
        for field, bit in fields.items():
            for copy in range(3):
                def check(result, name):
                    if result["took"] != 1:
                        return "the forced vote did not reach the copy's register"
                    if result["mismatches"] != 0:
                        return "output changed: %s" % first_line(result, "MISMATCH")
                    if (result["segments"] != LANE_SEGMENTS
                            or result["segments_fault"] != LANE_SEGMENTS
                            or result["truncated"] != 0 or result["truncated_fault"] != 0):
                        return "segments differ: %s" % summary_text(result)
                    return ""
                at = spread(bit, copy + 5 * len(runs), 1500, 15000)
                runs.append(("lane-vote-%s-%s-%d" % (group.replace("_", "-"), field, copy),
                             ["mode=group_vote", "group=%s" % group, "copy=%d" % copy,
                              "vote_bit=%d" % bit, "at=%d" % at], check, "group-vote"))
    return runs


# ---------------------------------------------------------------------------
# Lane datapath
# ---------------------------------------------------------------------------

# The segment of frame 2 is open for about 4,650 cycles, and each flip
# lands 200 to 4,400 cycles after it opens.
DATAPATH_FRAME = 2
# flips per register: one per 32 bits, at least one, at most 3
DATAPATH_SHARE = 32
DATAPATH_MOST = 3


def datapath_task(work):
    """Writes the flip task of the committed datapath list.

    The list must match the RTL, so that no register goes unlisted.
    """
    try:
        entries = datapath.check_list(BUILD / "datapath" / "list")
    except flops.FlopError as error:
        raise RunError(str(error))
    (work / "flip_datapath.svh").write_text(
        datapath.write_task(entries, ["fault.dut", "clean.dut"]))
    return entries


def datapath_sample(entries):
    """Flat indices of the flipped bits and their register.

    The stages of the predictor context count as one register per field, so
    that each field is flipped in stages spread along the pipeline.
    """
    groups = {}
    for low, high, entry in datapath.bits(entries):
        key = re.sub(r"\[\d+\]\.", ".", entry[1])
        groups.setdefault(key, []).extend(range(low, high))
    picks = []
    for key, indices in groups.items():
        count = len(indices)
        share = min(count, 1 + count // DATAPATH_SHARE, DATAPATH_MOST)
        picks += [(indices[(2 * k + 1) * count // (2 * share)], key) for k in range(share)]
    return picks


def check_segments(segments, hit_frame):
    """Segments other than the one hit equal the clean twin's, none missing."""
    clean = segments[0]
    fault = segments[1]
    if any(desc["frame"] < 0 for desc, _ in clean):
        return "the clean twin left words outside its segments"
    if len(clean) != LANE_SEGMENTS:
        return "clean twin closed %d segments" % len(clean)
    if any(desc["frame"] < 0 for desc, _ in fault):
        return "%d words after the last descriptor" % fault[-1][0]["words"]
    if [desc["frame"] for desc, _ in fault] != [desc["frame"] for desc, _ in clean]:
        return "segments of frames %s, clean %s" % ([desc["frame"] for desc, _ in fault],
                                                    [desc["frame"] for desc, _ in clean])
    for (desc, body), (clean_desc, clean_body) in zip(fault, clean):
        if desc["frame"] == hit_frame:
            continue
        if desc != clean_desc:
            return "descriptor of frame %d differs: %s" % (desc["frame"], desc)
        if body != clean_body:
            return "words of frame %d differ" % desc["frame"]
    return ""


def datapath_runs(entries):
    runs = []
    out = BUILD / "datapath" / "runs"
    out.mkdir(parents=True, exist_ok=True)

    dump = out / "datapath-clean.txt"

    def check_clean(result, name, dump=dump):
        segments = read_dump(dump)
        if segments[0] != segments[1] or result["mismatches"] != 0:
            return "twins differ"
        return check_segments(segments, -1)
    runs.append(("datapath-clean", ["mode=clean", "dump=%s" % dump], check_clean, "clean"))

    # The segment check must reject a twin whose segment of frame 2 was
    # truncated, when it is told that frame 0 was hit.
    dump = out / "datapath-planted.txt"
    runs.append(("datapath-planted-later-segment",
                 ["mode=ram", "ram=row", "address=81", "bit=1", "bit2=20", "bits=2",
                  "at=3000", "dump=%s" % dump],
                 planted(lambda result, name, dump=dump: check_segments(read_dump(dump), 0)),
                 "planted"))

    # The simulation checks of the predictor and coder may fire after an
    # upset. The run goes on, and the outputs decide.
    for index, register in datapath_sample(entries):
        name = "datapath-%d" % index
        dump = out / (name + ".txt")

        def check(result, name, dump=dump):
            if result["took"] != 1:
                return "the flip did not change the bit"
            if result["hit_open"] != 1 or result["hit_frame"] != DATAPATH_FRAME:
                return "flip outside the segment of frame %d" % DATAPATH_FRAME
            return check_segments(read_dump(dump), DATAPATH_FRAME)
        runs.append((name, ["mode=datapath", "flop=%d" % index, "frame=%d" % DATAPATH_FRAME,
                            "at=%d" % spread(index, 0, 200, 4400), "dump=%s" % dump,
                            "verilator+error+limit+1000"],
                     check, "datapath-" + register.split(".")[0] if "." in register
                     else "datapath-lane"))
    return runs


def bench_datapath(args):
    work, _ = generate("datapath", "hsi_lane_ctrl_copy", "flip_lane_ctrl",
                       ["fault.dut.ctrl.copy_%d" % i for i in range(3)],
                       ["rtl/lane/hsi_lane_ctrl.sv"], {"NBANDS": 8, "SEG_LINES": 2})
    for group, (module, path, rtl, parameters, _, _, _) in LANE_WALKS.items():
        generate("datapath", module, "flip_" + group, ["%s_%d" % (path, i) for i in range(3)],
                 rtl if isinstance(rtl, list) else [rtl], parameters)
    entries = datapath_task(work)
    binary = verilate("datapath", "tb_fault_lane",
                      sources(COMMON + LANE_RTL + ["tb/fault/tb_fault_lane.sv"]), work,
                      defines=["HSI_DATAPATH"])
    listing = {"module": "hsi_lane datapath",
               "flops": sum(width * words for kind, _, _, width, words in entries
                            if kind == "reg"),
               "memory_bits": sum(width * words for kind, _, _, width, words in entries
                                  if kind == "array")}
    return binary, listing, datapath_runs(entries)


# ---------------------------------------------------------------------------
# Host: register file copies and the band table
# ---------------------------------------------------------------------------

HOST_RTL = ["rtl/host/hsi_host_pkg.sv", "rtl/host/hsi_vote_counter.sv", "rtl/host/hsi_regs_copy.sv",
            "rtl/host/hsi_spi.sv", "rtl/host/hsi_reader_vote.sv", "rtl/host/hsi_select_vote.sv",
            "rtl/host/hsi_host.sv"]
HOST_ACTIVE = 256 + 3
HOST_STAGING = 5

# Votes forced for one cycle, by the bench's target: the own vote of copy 0,
# 1 or 2, the receivers' delay vote (3) and the lanes' settings vote (4). The
# bench forces bit 6 of tap 3's LANE_DELAY, bit 0 of the active mode and bit
# 2 of lane 3's segment count, whose vote sits in the copy's incrementer.
HOST_VOTES = [(0, "lane_delay"), (1, "lane_delay"), (2, "lane_delay"), (3, "lane_delay"),
              (0, "mode_active"), (1, "mode_active"), (2, "mode_active"), (4, "mode_active"),
              (0, "segments"), (1, "segments"), (2, "segments")]


def package_bit(struct, field, bit):
    """Bit of a field of a packed struct of hsi_host_pkg."""
    text = (ROOT / "rtl/host/hsi_host_pkg.sv").read_text()
    match = re.search(r"typedef struct packed \{([^{}]*)\} %s;" % struct, text)
    if not match:
        raise RunError("hsi_host_pkg.sv has no %s" % struct)
    widths = {"phase_t": 2}
    fields = []
    for line in match.group(1).splitlines():
        line = line.split("//")[0].strip()
        if not line:
            continue
        typed = re.fullmatch(r"(logic(?:\s*\[(\d+):(\d+)\])?|\w+)\s+(\w+);", line)
        if not typed:
            raise RunError("unparsed %s line: %s" % (struct, line))
        if typed.group(1).startswith("logic"):
            width = int(typed.group(2)) - int(typed.group(3)) + 1 if typed.group(2) else 1
        elif typed.group(1) in widths:
            width = widths[typed.group(1)]
        else:
            raise RunError("unknown type in %s: %s" % (struct, typed.group(1)))
        fields.append((typed.group(4), width))
    offset = sum(width for _, width in fields)
    for name, width in fields:
        offset -= width
        if name == field:
            if not 0 <= bit < width:
                raise RunError("%s.%s has no bit %d" % (struct, field, bit))
            return offset + bit
    raise RunError("%s has no field %s" % (struct, field))


def host_runs(args, binary, listing):
    runs = []

    def check_clean(result, name):
        if result["mismatches"] != 0 or result["read_errors"] != 0 or result["grants"] == 0:
            return "clean twin failed: %s" % summary_text(result)
        return ""
    runs.append(("host-clean", ["mode=clean"], check_clean, "clean"))

    def check_masked(result, name):
        if result["mismatches"] != 0:
            return "output changed: %s" % first_line(result, "MISMATCH")
        if result["read_errors"] != 0:
            return "register reads wrong: %s" % first_line(result, "READ ERROR")
        return ""

    total = listing["flops"] + listing["memory_bits"]
    repeats = 4 if args.full else 1
    for index in range(total):
        for repeat in range(repeats):
            copy = repeat % 3
            runs.append(("host-regs-flop-%d-%d" % (index, repeat),
                         ["mode=flop", "flop=%d" % index, "copies=%d" % (1 << copy),
                          "at=%d" % spread(index, repeat, 700, 16500)], check_masked, "flop"))

    # table_limit[0] and mode_active[0] of two copies must show
    for index, at in ((bit_index(listing, "state", package_bit("regs_t", "table_limit", 0)), 9000),
                      (bit_index(listing, "state", package_bit("regs_t", "mode_active", 0)), 5000)):
        def check_double(result, name):
            return "" if result["mismatches"] != 0 else "flip of two copies was not seen"
        runs.append(("host-regs-two-copies-%d" % index,
                     ["mode=flop", "flop=%d" % index, "copies=3", "at=%d" % at],
                     check_double, "detect"))

    # One bit of a vote forced for one cycle. A copy's own vote changes that
    # copy alone, which the others outvote on the next clock, and a reader's
    # vote changes only what that reader sees in the forced cycle.
    for target, field in HOST_VOTES:
        def check_vote(result, name, target=target):
            if result["forced"] != 1:
                return "the vote was not forced"
            if result["read_errors"] != 0:
                return "register reads wrong: %s" % first_line(result, "READ ERROR")
            if result["state_differs"] != 0:
                return "copy state differs from the clean twin after the forced cycle"
            if target < 3:
                if result["copy_hit"] != 1:
                    return "the forced vote did not reach its copy"
                if result["mismatches"] != 0:
                    return "output changed: %s" % first_line(result, "MISMATCH")
            elif result["copy_hit"] != 0 or result["mismatches"] != 1:
                return "expected one output cycle changed and no copy: %s" % summary_text(result)
            return ""
        runs.append(("host-vote-%s-%d" % (field, target),
                     ["mode=vote", "target=%d" % target, "field=%s" % field, "at=5000"],
                     check_vote, "vote"))

    # band table words, one copy or all three
    def check_repaired(result, name):
        message = check_masked(result, name)
        if message:
            return message
        if result["writebacks"] < 1 or result["restored"] != 1:
            return "word not written back: %s" % summary_text(result)
        return ""

    def check_voted_single(result, name):
        message = check_repaired(result, name)
        if not message and result["single"] < 1:
            message = "no single-error decode"
        return message

    for address, at in ((HOST_ACTIVE, 13000), (HOST_STAGING, 3000)):
        for bit in range(13):
            runs.append(("host-table-%d-bit%d" % (address, bit),
                         ["mode=table", "address=%d" % address, "bit=%d" % bit, "copies=1",
                          "at=%d" % at], check_repaired, "ram1"))
        for bit in (0, 6, 9, 12):
            runs.append(("host-table-voted-%d-bit%d" % (address, bit),
                         ["mode=table", "address=%d" % address, "bit=%d" % bit, "copies=7",
                          "at=%d" % at], check_voted_single, "ram1"))
        runs.append(("host-table2-%d" % address,
                     ["mode=table", "address=%d" % address, "bit=2", "bit2=7", "bits=2",
                      "copies=1", "at=%d" % at], check_repaired, "ram2"))

    # Two bits of the voted word: decoded as a double error and left alone.
    def check_voted_double(result, name):
        if result["double"] < 1:
            return "no double-error decode"
        if result["writebacks"] != 0:
            return "an uncorrectable word was written back"
        return ""
    runs.append(("host-table2-voted-%d" % HOST_ACTIVE,
                 ["mode=table", "address=%d" % HOST_ACTIVE, "bit=2", "bit2=7", "bits=2",
                  "copies=7", "at=13000"], check_voted_double, "ram2"))

    # The same word must also be flagged to the host, because the lanes take
    # an uncorrected limit from it. No FAULT bit exists for it.
    def check_flagged(result, name):
        if result["irq_extra"] == 0:
            return "double error in the voted band-table word raised no interrupt"
        return ""
    runs.append(("host-table2-voted-flagged",
                 ["mode=table", "address=%d" % HOST_ACTIVE, "bit=2", "bit2=7", "bits=2",
                  "copies=7", "at=13000"], check_flagged, "ram2"))
    return runs


def bench_host(args):
    work, listing = generate("host", "hsi_regs_copy", "flip_regs",
                             ["fault.dut.copy_%d" % i for i in range(3)],
                             ["rtl/host/hsi_host_pkg.sv", "rtl/host/hsi_vote_counter.sv",
                              "rtl/host/hsi_regs_copy.sv"],
                             {"NBANDS": 8}, exclude=["table_memory"])
    binary = verilate("host", "tb_fault_host",
                      sources(COMMON + HOST_RTL + ["tb/fault/tb_fault_host.sv"]), work)
    return binary, listing, host_runs(args, binary, listing)


# ---------------------------------------------------------------------------
# Supervisor copies
# ---------------------------------------------------------------------------

SUPERVISOR_RTL = ["rtl/host/hsi_host_pkg.sv", "rtl/host/hsi_vote_counter.sv",
                  "rtl/host/hsi_supervisor_copy.sv", "rtl/host/hsi_reader_vote.sv",
                  "rtl/host/hsi_supervisor.sv"]


def supervisor_runs(args, binary, listing):
    runs = []

    def events_ok(result):
        return all(result[key] >= 1 for key in ("core_resets", "rx_resets", "tx_resets",
                                               "sensor_lost", "sync_missing", "locks"))

    def check_masked(result, name):
        if result["mismatches"] != 0:
            return "output changed: %s" % first_line(result, "MISMATCH")
        if not events_ok(result):
            return "sequence incomplete: %s" % summary_text(result)
        return ""
    runs.append(("supervisor-clean", ["mode=clean"], check_masked, "clean"))

    repeats = 4 if args.full else 1
    for index in range(listing["flops"] + listing["memory_bits"]):
        for repeat in range(repeats):
            copy = repeat % 3
            runs.append(("supervisor-flop-%d-%d" % (index, repeat),
                         ["mode=flop", "flop=%d" % index, "copies=%d" % (1 << copy),
                          "at=%d" % spread(index, repeat, 50, 15000)], check_masked, "flop"))

    # A one-cycle glitch on the reset toggles of one register-file copy
    for copy in range(3):
        runs.append(("supervisor-toggle-glitch-%d" % copy,
                     ["mode=glitch", "glitch=%d" % copy, "at=%d" % (5000 + 1000 * copy)],
                     check_masked, "glitch"))

    # Bit 40 of the time-stamp counter, one copy at a time, must not reach
    # time_stamp, time_code or pps_time
    counter_bit = bit_index(listing, "state", package_bit("supervisor_t", "counter", 40))
    for copy in range(3):
        runs.append(("supervisor-counter-bit40-copy%d" % copy,
                     ["mode=flop", "flop=%d" % counter_bit, "copies=%d" % (1 << copy),
                      "at=2500"], check_masked, "counter"))

    # Counter bit 40 and core_timer bit 3 in one copy's own vote, forced for
    # one cycle, change that copy alone
    for field in ("counter", "core_timer"):
        for copy in range(3):
            def check_vote(result, name):
                if result["forced"] != 1 or result["copy_hit"] != 1:
                    return "the forced vote did not reach its copy: %s" % summary_text(result)
                return check_masked(result, name)
            runs.append(("supervisor-vote-%s-%d" % (field, copy),
                         ["mode=vote", "field=%s" % field, "target=%d" % copy, "at=6500"],
                         check_vote, "vote"))

    # core_assert, sensor_lost, counter bit 40 and power-on count bit 2 of
    # two copies must show
    indices = [bit_index(listing, "state", package_bit("supervisor_t", field, bit))
               for field, bit in (("core_assert", 0), ("sensor_lost", 0), ("counter", 40))]
    for index in indices + [bit_index(listing, "power_count", 2)]:
        def check_double(result, name):
            return "" if result["mismatches"] != 0 else "flip of two copies was not seen"
        runs.append(("supervisor-two-copies-%d" % index,
                     ["mode=flop", "flop=%d" % index, "copies=3", "at=5000"],
                     check_double, "detect"))
    return runs


def bench_supervisor(args):
    work, listing = generate("supervisor", "hsi_supervisor_copy", "flip_supervisor",
                             ["fault.dut.copy_%d" % i for i in range(3)],
                             ["rtl/host/hsi_host_pkg.sv", "rtl/host/hsi_vote_counter.sv",
                              "rtl/host/hsi_supervisor_copy.sv"],
                             {"RX_SETTLE": 200, "CLOCK_LOST": 50, "SYNC_LOST": 1000})
    binary = verilate("supervisor", "tb_fault_supervisor",
                      sources(COMMON + SUPERVISOR_RTL + ["tb/fault/tb_fault_supervisor.sv"]),
                      work)
    return binary, listing, supervisor_runs(args, binary, listing)


# ---------------------------------------------------------------------------
# Receiver frame counter and line state copies
# ---------------------------------------------------------------------------

RX_RTL = ["sim/prims/IDDRX2F.sv", "sim/prims/DELAYF.sv", "rtl/rx/hsi_rx_pkg.sv", "rtl/rx/hsi_rx.sv",
          "rtl/rx/hsi_rx_frame_copy.sv", "rtl/rx/hsi_rx_lane.sv", "rtl/rx/hsi_rx_line_copy.sv",
          "rtl/rx/hsi_rx_settings.sv"]
RX_LINE_LANE = 3
RX_NBANDS = 8


def receiver_runs(args, binary, listings):
    runs = []

    def check_masked(result, name):
        if result["mismatches"] != 0:
            return "output changed: %s" % first_line(result, "MISMATCH")
        if result["headers"] != 6 or result["last_frame"] != 5:
            return "lines missing: %s" % summary_text(result)
        return ""
    runs.append(("receiver-clean", ["mode=clean"], check_masked, "clean"))

    def check_double(result, name):
        return "" if result["mismatches"] != 0 else "flip of two copies was not seen"

    repeats = 4 if args.full else 1
    for group, listing in listings.items():
        for index in range(listing["flops"]):
            for repeat in range(repeats):
                copy = repeat % 3
                runs.append(("receiver-%s-flop-%d-%d" % (group, index, repeat),
                             ["mode=flop", "group=%s" % group, "flop=%d" % index,
                              "copies=%d" % (1 << copy),
                              "at=%d" % spread(index, repeat, 500, 17000)], check_masked, "flop"))

    # Every line copy bit once more in APPLY, where the quad count and the
    # sequence count are live. The sequence of a setting of 3 lasts 28 cycles.
    for index in range(listings["line"]["flops"]):
        runs.append(("receiver-line-apply-%d" % index,
                     ["mode=flop", "group=line", "flop=%d" % index, "copies=%d" % (1 << (index % 3)),
                      "phase=apply", "at=%d" % (index * 7 % 24)], check_masked, "flop"))

    # The same bit in two copies must reach an output: a count bit of the
    # frame counter, and bit 0 of the line phase in mid-line (LINE to SKIP).
    phase_bit = line_field_bit("phase", 0)
    runs.append(("receiver-frame-two-copies",
                 ["mode=flop", "group=frame",
                  "flop=%d" % bit_index(listings["frame"], "count", 3), "copies=3", "at=5000"],
                 check_double, "detect"))
    runs.append(("receiver-line-two-copies",
                 ["mode=flop", "group=line",
                  "flop=%d" % bit_index(listings["line"], "state", phase_bit), "copies=3",
                  "at=5000"],
                 check_double, "detect"))

    # The sample count of a lane is a single register. Each bit is flipped
    # early, in the middle and near the end of a line. Every line must then
    # equal the clean one or be flagged to the lane controller, the other
    # lanes must not change, and the last line must be clean again.
    count_bits = (80 * RX_NBANDS - 1).bit_length() + 1

    def check_count(result, name):
        if result["count_bits"] != count_bits:
            return "sample count has %d bits, the bench expects %d" % (result["count_bits"], count_bits)
        if result["took"] != 1:
            return "flip not applied"
        if result["other"] != 0:
            return "another lane or the delay settings changed: %s" % first_line(result, "MISMATCH")
        if result["silent"] != 0:
            return "line changed without a flag: %s" % first_line(result, "SILENT")
        if result["last_equal"] != 1:
            return "last line differs from the clean run"
        return ""

    for bit in range(count_bits):
        for line, sample in ((1, 20), (2, 320), (3, 636)):
            runs.append(("receiver-count-%d-%d" % (bit, line),
                         ["mode=count", "flop=%d" % bit, "line=%d" % line, "sample=%d" % sample],
                         check_count, "datapath"))

    # The pair phase flipped in all three copies shifts the pairs of a line
    # without changing its length, which the line check must report. This
    # is why the pair phase stays in the copies.
    def check_silent(result, name):
        return "" if result["silent"] != 0 else "pair shift not reported: %s" % summary_text(result)
    runs.append(("receiver-half-three-copies", ["mode=half", "line=2", "sample=100"],
                 check_silent, "detect"))
    return runs


def line_field_bit(field, bit):
    """Bit of a field of the receiver line state, from its packed struct."""
    text = (ROOT / "rtl/rx/hsi_rx_pkg.sv").read_text()
    match = re.search(r"typedef struct packed \{(.*?)\} line_state_t;", text, re.S)
    if not match:
        raise RunError("line_state_t not found in hsi_rx_pkg.sv")
    widths = {"QUAD_BITS": 8}
    fields = []
    for line in match.group(1).splitlines():
        found = re.match(r"\s*(\w+)\s*(?:\[(\w+)(?:-1)?:0\])?\s+(\w+);", line)
        if not found:
            continue
        kind, top, name = found.groups()
        if kind == "line_phase_t":
            width = 3
        elif top is None:
            width = 1
        elif top.isdigit():
            width = int(top) + 1
        else:
            width = widths[top]
        fields.append((name, width))
    position = sum(width for _, width in fields)
    for name, width in fields:
        position -= width
        if name == field:
            return position + bit
    raise RunError("line_state_t has no field %s" % field)


def bench_receiver(args):
    listings = {}
    work, listings["frame"] = generate(
        "receiver", "hsi_rx_frame_copy", "flip_frame", ["fault.dut.frame_%d" % i for i in range(3)],
        ["rtl/rx/hsi_rx_pkg.sv", "rtl/rx/hsi_rx_frame_copy.sv"], {})
    work, listings["line"] = generate(
        "receiver", "hsi_rx_line_copy", "flip_line",
        ["fault.dut.lane[%d].receiver.line_%d" % (RX_LINE_LANE, i) for i in range(3)],
        ["rtl/rx/hsi_rx_pkg.sv", "rtl/rx/hsi_rx_line_copy.sv"], {})
    binary = verilate("receiver", "tb_fault_rx",
                      sources(COMMON + RX_RTL + ["tb/fault/tb_fault_rx.sv"]), work)
    combined = {"module": "hsi_rx_frame_copy, hsi_rx_line_copy",
                "flops": sum(item["flops"] for item in listings.values()),
                "memory_bits": sum(item["memory_bits"] for item in listings.values())}
    return binary, combined, receiver_runs(args, binary, listings)


# ---------------------------------------------------------------------------
# Packetizer copies and the packet FIFO
# ---------------------------------------------------------------------------

PACKETIZER_RTL = ["rtl/pkt/hsi_packet_pkg.sv", "rtl/pkt/hsi_pkt_*_copy.sv",
                  "rtl/pkt/hsi_pkt_ram.sv", "rtl/pkt/hsi_pkt_select.sv",
                  "rtl/pkt/hsi_pkt_vote.sv", "rtl/pkt/hsi_packetizer.sv"]
PACKETIZER_CYCLES = 16000
PACKETIZER_SEGMENTS = 24

# Registers of the packetizer's own module that hold no control state from
# one cycle to the next: lane fields, the write stage and the tx datapath.
# Every other register outside the copies is flipped and must be masked.
PACKETIZER_DATAPATH = [
    "lane_rest", "lane_segment", "lane_damaged",
    "wr_en_q", "wr_addr_q", "wr_word_q", "wr_time_q", "wr_check_q",
    "raw_q", "word_q", "word_single_q", "word_double_q",
    "chunk_q", "data_q", "check_q", "invert_q", "frame_q",
    "chunk_late_q", "data_late_q", "check_late_q", "invert_late_q", "frame_late_q",
    "data_high_q", "data_low_q", "crc_q", "line_q", "line_frame_q",
    "corrected_toggle", "activity_count", "activity",
]
# Copies that sit below the packetizer's own module
PACKETIZER_PATHS = {"walk": "fault.dut.packet_ram.%s"}

# Votes inside copy 0 of each group: group, module, net and clock. Each bit
# is forced to its inverse for one cycle of that clock.
PACKETIZER_VOTES = [
    ("core", "hsi_pkt_core_copy", "voted", "core"),
    ("core", "hsi_pkt_core_copy", "peer_voted", "core"),
    ("core", "hsi_pkt_core_copy", "queue_voted", "core"),
    ("tx", "hsi_pkt_tx_copy", "voted", "tx"),
    ("tx", "hsi_pkt_tx_copy", "core_down", "tx"),
    ("tx", "hsi_pkt_tx_copy", "queue_rd", "tx"),
    ("tx", "hsi_pkt_tx_copy", "queue_wr_seen", "tx"),
    ("tx", "hsi_pkt_tx_copy", "desc_words", "tx"),
    ("desc", "hsi_pkt_desc_copy", "wr_voted", "core"),
    ("desc", "hsi_pkt_desc_copy", "retire_voted", "core"),
    ("desc", "hsi_pkt_desc_copy", "rd_voted", "tx"),
    ("desc", "hsi_pkt_desc_copy", "ack_voted", "tx"),
]

# Last stage of the reset synchronizer in each copy: group and register
PACKETIZER_SYNCS = [("core", "tx_down_sync.stable"), ("tx", "core_down_sync.stable")]


def read_packets(path):
    packets = {0: [], 1: []}
    current = {0: [], 1: []}
    for line in Path(path).read_text().splitlines():
        part = line.split()
        env = int(part[1])
        if part[0] == "B":
            current[env].append(int(part[2], 16))
        elif current[env]:
            packets[env].append(bytes(current[env]))
            current[env] = []
    for env in (0, 1):
        if current[env]:
            packets[env].append(bytes(current[env]))
    return packets


def crc_state(packet):
    stored = int.from_bytes(packet[-4:], "big")
    good = zlib.crc32(packet[:-4])
    if stored == good:
        return "good"
    if stored == good ^ 0xFFFFFFFF:
        return "inverted"
    return "wrong"


def check_damaged(packets):
    """One data packet damaged with an inverted CRC, its trailer marked."""
    clean, fault = packets[0], packets[1]
    if len(clean) != len(fault):
        return "packet counts differ: %d and %d" % (len(clean), len(fault))
    if any(crc_state(packet) != "good" for packet in clean):
        return "clean twin sent a bad CRC"
    differ = [i for i, (a, b) in enumerate(zip(clean, fault)) if a != b]
    data = [i for i in differ if fault[i][1] >> 4 == 1]
    trailers = [i for i in differ if fault[i][1] >> 4 == 2]
    if len(data) != 1 or crc_state(fault[data[0]]) != "inverted":
        return "expected one data packet with an inverted CRC, found %s" % data
    if len(trailers) != 1 or trailers[0] < data[0]:
        return "expected the segment's trailer to change after it, found %s" % trailers
    damaged, trailer = fault[data[0]], fault[trailers[0]]
    if trailer[1] & 7 != damaged[1] & 7 or trailer[2:4] != damaged[2:4]:
        return "the changed trailer belongs to another segment"
    status = int.from_bytes(trailer[8 + 22:8 + 24], "big")
    cause = int.from_bytes(trailer[8 + 24:8 + 26], "big")
    if not status & 1 or not cause & 0x80 or crc_state(trailer) != "good":
        return "trailer not marked: status %x cause %x" % (status, cause)
    return ""


def check_one_segment(packets):
    """Packets that differ from the clean twin's all belong to one segment."""
    clean, fault = packets[0], packets[1]
    if len(clean) != len(fault):
        return "packet counts differ: %d and %d" % (len(clean), len(fault))
    if any(crc_state(packet) != "good" for packet in clean + fault):
        return "a packet has a bad CRC"
    segments = {(b[1] & 7, b[2:4]) for a, b in zip(clean, fault) if a != b}
    segments |= {(a[1] & 7, a[2:4]) for a, b in zip(clean, fault) if a != b}
    if not segments:
        return "no packet changed"
    if len(segments) > 1:
        return "packets of %d segments changed: %s" % (
            len(segments), sorted((tap, int.from_bytes(seg, "big")) for tap, seg in segments))
    return ""


def check_time_double(packets):
    """Lane 0, segment 1: trailer damaged once, sent again marked."""
    clean, fault = packets[0], packets[1]

    def of_segment(packet):
        return packet[1] & 7 == 0 and int.from_bytes(packet[2:4], "big") == 1

    # the resend may change how the taps interleave, never a tap's own order
    for tap in range(8):
        if ([p for p in clean if p[1] & 7 == tap and not of_segment(p)]
                != [p for p in fault if p[1] & 7 == tap and not of_segment(p)]):
            return "packets of other segments of tap %d changed" % tap
    clean_data = [p for p in clean if of_segment(p) and p[1] >> 4 == 1]
    fault_data = [p for p in fault if of_segment(p) and p[1] >> 4 == 1]
    if clean_data != fault_data:
        return "data packets of the segment changed"
    trailers = [p for p in fault if of_segment(p) and p[1] >> 4 == 2]
    if len(trailers) != 2:
        return "expected two trailers of the segment, found %d" % len(trailers)
    if crc_state(trailers[0]) != "inverted" or crc_state(trailers[1]) != "good":
        return "CRCs of the trailers: %s, %s" % (crc_state(trailers[0]), crc_state(trailers[1]))
    status = int.from_bytes(trailers[1][8 + 22:8 + 24], "big")
    cause = int.from_bytes(trailers[1][8 + 24:8 + 26], "big")
    if not status & 1 or not cause & 0x80:
        return "second trailer not marked: status %x cause %x" % (status, cause)
    return ""


def packetizer_runs(args, listings):
    runs = []
    out = BUILD / "packetizer" / "runs"
    out.mkdir(parents=True, exist_ok=True)

    def complete(result):
        return (result["closed"] == PACKETIZER_SEGMENTS
                and result["closed_fault"] == PACKETIZER_SEGMENTS
                and result["misframed"] == 0)

    def check_masked(result, name):
        if result["mismatches"] != 0:
            return "output changed: %s" % first_line(result, "MISMATCH")
        if not complete(result):
            return "segments missing: %s" % summary_text(result)
        return ""

    dump = out / "packetizer-clean.txt"

    def check_clean(result, name, dump=dump):
        message = check_masked(result, name)
        if message:
            return message
        packets = read_packets(dump)
        trailers = [p for p in packets[0] if p[1] >> 4 == 2]
        if any(crc_state(p) != "good" for p in packets[0]) or packets[0] != packets[1]:
            return "clean packets bad or twins differ"
        if len(trailers) != PACKETIZER_SEGMENTS:
            return "%d trailers" % len(trailers)
        if result["passes"] < 1 or result["scrubbed"] != 0:
            return "packet FIFO walk: %d passes, %d write-backs" % (result["passes"],
                                                                   result["scrubbed"])
        return ""
    runs.append(("packetizer-clean", ["mode=clean", "dump=%s" % dump], check_clean, "clean"))

    repeats = 4 if args.full else 1
    for group in ("core", "tx", "desc", "walk"):
        listing = listings[group]
        for index in range(listing["flops"] + listing["memory_bits"]):
            for repeat in range(repeats):
                copy = repeat % 3
                runs.append(("packetizer-%s-flop-%d-%d" % (group, index, repeat),
                             ["mode=flop", "group=%s" % group, "flop=%d" % index,
                              "copies=%d" % (1 << copy),
                              "at=%d" % spread(index, repeat, 100, 12000)],
                             check_masked, "flop-" + group))

    # Control registers outside the copies, flipped in the fault twin alone
    # in the first word of a data payload and of a trailer
    for index in range(listings["top"]["flops"]):
        for repeat, moment in enumerate(("payload", "trailer")):
            runs.append(("packetizer-top-%s-%d" % (moment, index),
                         ["mode=flop", "group=top", "flop=%d" % index, "copies=1",
                          "moment=%s" % moment, "at=%d" % spread(index, repeat, 100, 8000)],
                         check_masked, "flop-top"))

    # The single-copy packet count of the lane being written, one flip per
    # bit in a data payload. The lanes' ports must not change, and the
    # downlink may differ only in the packets of that lane's segment.
    def check_count(result, name, folder=out):
        if result["took"] != 1:
            return "flip did not take"
        if result["core_mismatches"] != 0:
            return "core-side output changed: %s" % first_line(result, "MISMATCH")
        if not complete(result):
            return "segments missing: %s" % summary_text(result)
        return check_one_segment(read_packets(folder / (name + ".txt")))
    for bit in range(14):
        name = "packetizer-count-bit%d" % bit
        runs.append((name, ["mode=flop", "group=count", "flop=%d" % bit, "copies=1",
                            "moment=payload", "at=%d" % spread(bit, 0, 1000, 8000),
                            "dump=%s" % (out / (name + ".txt"))], check_count, "count"))
    # The same check must reject a flip of every lane's count at once
    name = "packetizer-planted-count-lanes"
    runs.append((name, ["mode=flop", "group=count", "flop=3", "copies=1", "lanes=255",
                        "moment=payload", "at=5000", "dump=%s" % (out / (name + ".txt"))],
                 planted(check_count), "planted"))

    # Last stage of one copy's reset synchronizer, in a payload word and in
    # a trailer word
    for group, register in PACKETIZER_SYNCS:
        index = bit_index(listings[group], register, 0)
        for copy in range(3):
            for repeat, moment in enumerate(("payload", "trailer")):
                runs.append(("packetizer-%s-sync-%d-%s" % (group, copy, moment),
                             ["mode=flop", "group=%s" % group, "flop=%d" % index,
                              "copies=%d" % (1 << copy), "moment=%s" % moment,
                              "at=%d" % spread(index + copy, repeat, 100, 8000)],
                             check_masked, "sync"))

    # One bit of a vote inside copy 0 forced to its inverse for one cycle, in
    # a payload word and in a trailer word
    for target, (group, net, width) in enumerate(listings["votes"]):
        for bit in range(width):
            for repeat, moment in enumerate(("payload", "trailer")):
                runs.append(("packetizer-vote-%s-%s-%d-%s" % (group, net, bit, moment),
                             ["mode=force", "target=%d" % target, "flop=%d" % bit,
                              "moment=%s" % moment,
                              "at=%d" % spread(bit, repeat + 2 * target, 100, 8000)],
                             check_masked, "vote-" + group))

    # sequence and write pointer bits and the reset synchronizers of two
    # copies must show
    for group, index in (("core", bit_index(listings["core"], "state", 10)),
                         ("tx", bit_index(listings["tx"], "state", 20)),
                         ("desc", bit_index(listings["desc"], "wr_ptr", 0)),
                         ("core", bit_index(listings["core"], PACKETIZER_SYNCS[0][1], 0)),
                         ("tx", bit_index(listings["tx"], PACKETIZER_SYNCS[1][1], 0))):
        def check_double(result, name):
            return "" if result["mismatches"] != 0 else "flip of two copies was not seen"
        runs.append(("packetizer-%s-two-copies-%d" % (group, index),
                     ["mode=flop", "group=%s" % group, "flop=%d" % index, "copies=3",
                      "at=3000"], check_double, "detect"))

    # packet FIFO words
    for bit in (0, 7, 31, 63, 64, 71):
        for at in (1000, 3000):
            def check_single(result, name):
                message = check_masked(result, name)
                if not message and result["corrected_fault"] < 1:
                    message = "no corrected-error pulse"
                if not message and result["double"] != 0:
                    message = "double error reported"
                return message
            runs.append(("packetizer-ram-bit%d-at%d" % (bit, at),
                         ["mode=ram", "bit=%d" % bit, "at=%d" % at], check_single, "ram1"))
    # A live word well ahead of the tx side, which the walk corrects first
    for bit in (0, 7, 63, 64, 71):
        def check_walk(result, name):
            message = check_masked(result, name)
            if not message and (result["scrubbed"] != 1 or result["corrected_fault"] != 1):
                message = "not corrected once by the walk: %s" % summary_text(result)
            if not message and result["double"] != 0:
                message = "double error reported"
            return message
        runs.append(("packetizer-ram-walk-bit%d" % bit,
                     ["mode=ram", "moment=walk", "bit=%d" % bit, "at=3000"], check_walk, "ram1"))
    # The lane's time codeword: a single error is corrected on the way out,
    # and a double error damages the trailer once and is sent again
    # without correction, so the segment still closes.
    for bit in (0, 31, 63, 64, 71):
        def check_time(result, name):
            message = check_masked(result, name)
            if not message and result["corrected_fault"] < 1:
                message = "no corrected-error pulse"
            if not message and result["double"] != 0:
                message = "double error reported"
            return message
        runs.append(("packetizer-time-bit%d" % bit, ["mode=time", "bit=%d" % bit],
                     check_time, "time"))
    for first, second in ((7, 40), (64, 70)):
        name = "packetizer-time2-bits%d-%d" % (first, second)

        def check_time_two(result, name, dump=out / (name + ".txt")):
            if result["double"] < 1:
                return "no double-error decode"
            if not complete(result):
                return "segments missing: %s" % summary_text(result)
            return check_time_double(read_packets(dump))
        runs.append((name, ["mode=time", "bit=%d" % first, "bit2=%d" % second, "bits=2",
                            "dump=%s" % (out / (name + ".txt"))], check_time_two, "time"))
        if first == 7:
            # the same check must reject a single error, which is not resent
            planted_name = "packetizer-planted-time-single"
            runs.append((planted_name, ["mode=time", "bit=7",
                                        "dump=%s" % (out / (planted_name + ".txt"))],
                         planted(lambda result, name, dump=out / (planted_name + ".txt"):
                                 check_time_double(read_packets(dump))), "planted"))

    # The masking check must reject a word with two flipped bits
    runs.append(("packetizer-planted-two-bits",
                 ["mode=ram", "bit=7", "bit2=40", "bits=2", "at=1000"],
                 planted(check_masked), "planted"))
    for first, second, at in ((7, 40, 1000), (7, 8, 3000), (64, 70, 6000)):
        name = "packetizer-ram2-bits%d-%d-at%d" % (first, second, at)
        dump = out / (name + ".txt")

        def check_two(result, name, dump=dump, at=at):
            if result["double"] < 1:
                return "no double-error decode"
            if not complete(result):
                return "segments missing: %s" % summary_text(result)
            return check_damaged(read_packets(dump))
        runs.append((name, ["mode=ram", "bit=%d" % first, "bit2=%d" % second, "bits=2",
                            "at=%d" % at, "dump=%s" % dump], check_two, "ram2"))
    return runs


def packetizer_control(work):
    """Flip task of the packetizer's control registers outside the copies.

    Copy 0 of the task is the fault twin and copy 1 the clean one, so that
    a flip is seen to take against the clean twin.
    """
    try:
        netlist = flops.elaborate(sources(COMMON + PACKETIZER_RTL), "hsi_packetizer", {}, work)
        bits, _, scalar = flops.collect(netlist, "hsi_packetizer", set())
    except flops.FlopError as error:
        raise RunError(str(error))
    own = [item for item in flops.runs(bits) if "." not in item[0]]
    stale = sorted(set(PACKETIZER_DATAPATH) - {name for name, _, _ in own})
    if stale:
        raise RunError("hsi_packetizer has no register %s" % ", ".join(stale))
    # Every control register now sits in the copies, so the list is
    # normally empty. Any register added outside them is flipped here.
    control = [item for item in own if item[0] not in PACKETIZER_DATAPATH]

    ranges = []
    start = 0
    for name, first, count in control:
        if name in scalar:
            label = "%s\"" % name
            target = "PATH.%s" % name
        else:
            label = "%s[%%0d]\", index - %d" % (name, start - first)
            target = "PATH.%s[index - %d]" % (name, start - first)
        ranges.append((start, start + count, label, target))
        start += count

    paths = ["fault.dut", "clean.dut"]
    lines = ["// Generated by tb/fault/run_fault.py, do not edit",
             "localparam int FLIP_PKT_TOP_FLOPS = %d;" % start, "",
             "function automatic string flip_pkt_top_name(input int index);"]
    lines += ["  if (index >= %d && index < %d) return $sformatf(\"%s);" % (low, high, label)
              for low, high, label, _ in ranges]
    lines += ["  return \"none\";", "endfunction", "",
              "task automatic flip_pkt_top(input int copy, input int index);", "  case (copy)"]
    for number, path in enumerate(paths):
        lines.append("    %d: begin" % number)
        for low, high, _, target in ranges:
            lines.append("      if (index >= %d && index < %d) %s = ~%s;"
                         % (low, high, target.replace("PATH", path),
                            target.replace("PATH", path)))
        lines.append("    end")
    lines += ["    default: ;", "  endcase", "endtask", "",
              "function automatic logic flip_pkt_top_read(input int copy, input int index);",
              "  case (copy)"]
    for number, path in enumerate(paths):
        lines.append("    %d: begin" % number)
        for low, high, _, target in ranges:
            lines.append("      if (index >= %d && index < %d) return %s;"
                         % (low, high, target.replace("PATH", path)))
        lines.append("    end")
    lines += ["    default: ;", "  endcase", "  return 1'bx;", "endfunction"]
    (work / "flip_pkt_top.svh").write_text("\n".join(lines) + "\n")
    return {"module": "hsi_packetizer", "flops": start, "memory_bits": 0,
            "registers": [{"name": name, "first": first, "bits": count}
                          for name, first, count in control]}


def packetizer_votes(work):
    """Force task of the votes inside copy 0, one bit at a time.

    Each bit is forced to the inverse of its value at the moment of the
    force, which the bench then compares with the clean twin's.
    """
    targets = []
    for group, module, net, clock in PACKETIZER_VOTES:
        netlist = json.loads((work / (module + ".json")).read_text())
        wires = netlist["modules"][module]["netnames"]
        if net not in wires:
            raise RunError("%s has no net %s" % (module, net))
        path = "fault.dut" if group == "top" else "fault.dut.%s_0" % group
        targets.append((group, net, len(wires[net]["bits"]), path + "." + net, clock))

    lines = ["// Generated by tb/fault/run_fault.py, do not edit",
             "localparam int FORCE_PKT_TARGETS = %d;" % len(targets), "",
             "function automatic string force_pkt_name(input int target, input int index);",
             "  case (target)"]
    # one-bit nets are scalars
    for number, (_, _, width, path, _) in enumerate(targets):
        if width == 1:
            lines.append("    %d: return \"%s\";" % (number, path))
        else:
            lines.append("    %d: return $sformatf(\"%s[%%0d]\", index);" % (number, path))
    lines += ["    default: return \"none\";", "  endcase", "endfunction", "",
              "function automatic bit force_pkt_tx(input int target);", "  case (target)"]
    for number, (_, _, _, _, clock) in enumerate(targets):
        lines.append("    %d: return 1'b%d;" % (number, clock == "tx"))
    lines += ["    default: return 1'b0;", "  endcase", "endfunction", ""]

    for task, body in (("force_pkt", "if (%s) force %s = 1'b0; else force %s = 1'b1;"),
                       ("release_pkt", "release %s;")):
        lines += ["task automatic %s(input int target, input int index);" % task,
                  "  case (target)"]
        for number, (_, _, width, path, _) in enumerate(targets):
            lines.append("    %d: case (index)" % number)
            for bit in range(width):
                signal = path if width == 1 else "%s[%d]" % (path, bit)
                text = body % ((signal, signal, signal) if task == "force_pkt" else (signal,))
                lines.append("      %d: %s" % (bit, text))
            lines.append("      default: ;")
            lines.append("    endcase")
        lines += ["    default: ;", "  endcase", "endtask", ""]

    # the forced bit against the same bit of the clean twin
    lines += ["function automatic bit force_pkt_took(input int target, input int index);",
              "  case (target)"]
    for number, (_, _, width, path, _) in enumerate(targets):
        clean = path.replace("fault.dut", "clean.dut", 1)
        lines.append("    %d: case (index)" % number)
        for bit in range(width):
            pick = "" if width == 1 else "[%d]" % bit
            lines.append("      %d: return %s%s !== %s%s;" % (bit, path, pick, clean, pick))
        lines.append("      default: ;")
        lines.append("    endcase")
    lines += ["    default: ;", "  endcase", "  return 1'b0;", "endfunction"]
    (work / "force_pkt.svh").write_text("\n".join(lines) + "\n")
    return [(group, net, width) for group, net, width, _, _ in targets]


def bench_packetizer(args):
    listings = {}
    work = None
    for group in ("core", "tx", "desc", "walk"):
        work, listing = generate("packetizer", "hsi_pkt_%s_copy" % group, "flip_pkt_%s" % group,
                                 [PACKETIZER_PATHS.get(group, "fault.dut.%s") % group + "_%d" % i
                                  for i in range(3)],
                                 ["rtl/pkt/hsi_packet_pkg.sv", "rtl/pkt/hsi_pkt_select.sv",
                                  "rtl/pkt/hsi_pkt_%s_copy.sv" % group], {})
        listings[group] = listing
    top = packetizer_control(work)
    votes = packetizer_votes(work)
    binary = verilate("packetizer", "tb_fault_packetizer",
                      sources(COMMON + PACKETIZER_RTL + ["tb/fault/tb_fault_packetizer.sv"]),
                      work)
    combined = {"module": "hsi_pkt_core_copy, hsi_pkt_tx_copy, hsi_pkt_desc_copy, "
                          "hsi_pkt_walk_copy, hsi_packetizer",
                "flops": sum(item["flops"] for item in listings.values()),
                "memory_bits": sum(item["memory_bits"] for item in listings.values())}
    combined["flops"] += top["flops"]
    return binary, combined, packetizer_runs(args, dict(listings, top=top, votes=votes))


# ---------------------------------------------------------------------------
# Reports
# ---------------------------------------------------------------------------

def summary_text(result):
    return " ".join("%s=%s" % (k, v) for k, v in result.items() if k != "text")


def first_line(result, marker):
    for line in result["text"].splitlines():
        if line.startswith(marker):
            return line[:160]
    return ""


BENCHES = {}


def bench_lane(args):
    work, listing = generate("lane", "hsi_lane_ctrl_copy", "flip_lane_ctrl",
                             ["fault.dut.ctrl.copy_%d" % i for i in range(3)],
                             ["rtl/lane/hsi_lane_ctrl.sv"], {"NBANDS": 8, "SEG_LINES": 2})
    walks = {}
    for group, (module, path, rtl, parameters, _, _, _) in LANE_WALKS.items():
        _, walks[group] = generate("lane", module, "flip_" + group,
                                   ["%s_%d" % (path, i) for i in range(3)],
                                   rtl if isinstance(rtl, list) else [rtl], parameters)
    binary = verilate("lane", "tb_fault_lane",
                      sources(COMMON + LANE_RTL + ["tb/fault/tb_fault_lane.sv"]), work)
    runs = lane_runs(args, binary, listing) + walk_runs(args, walks) + group_vote_runs()
    combined = dict(listing)
    combined["module"] = ", ".join([listing["module"]] + [w["module"] for w in walks.values()])
    combined["flops"] += sum(w["flops"] for w in walks.values())
    return binary, combined, runs


BENCHES["lane"] = bench_lane
BENCHES["host"] = bench_host
BENCHES["supervisor"] = bench_supervisor
BENCHES["receiver"] = bench_receiver
BENCHES["packetizer"] = bench_packetizer
BENCHES["datapath"] = bench_datapath


def execute(bench, binary, run):
    name, plusargs, check, kind = run
    if "mode=flop" in plusargs or "mode=force" in plusargs:
        check = took(check)
    log = BUILD / bench / "runs" / (name + ".log")
    log.parent.mkdir(parents=True, exist_ok=True)
    try:
        result, problem = simulate(binary, plusargs, log)
    except OSError as error:
        result, problem = None, str(error)
    if result is None:
        return name, kind, False, "could not run: %s (%s)" % (problem, log), None
    try:
        message = check(result, name)
    except Exception as error:  # a check that cannot run fails
        message = "check could not run: %r (%s)" % (error, log)
    return name, kind, message == "", message, result


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--full", action="store_true", help="four flips of every bit")
    parser.add_argument("--only", action="append", choices=sorted(BENCHES))
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--record", help="write the tallies as JSON")
    args = parser.parse_args()

    passed = failed = 0
    misses = listed_misses()
    failures = []
    tallies = {}
    for bench in args.only or list(BENCHES):
        start = time.time()
        try:
            binary, listing, runs = BENCHES[bench](args)
        except (RunError, OSError) as error:
            print("FAIL %s: %s" % (bench, error))
            failed += 1
            failures.append(bench)
            continue
        counts = {}
        with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
            futures = [pool.submit(execute, bench, binary, run) for run in runs]
            for future in futures:
                name, kind, ok, message, _ = future.result()
                tally = counts.setdefault(kind, [0, 0])
                tally[0 if ok else 1] += 1
                if ok:
                    passed += 1
                    if name in misses:
                        failures.append(name)
                        print("FAIL %s: listed as a known miss but passes" % name)
                else:
                    failed += 1
                    if name in misses:
                        print("FAIL %s: %s (listed miss: %s)" % (name, message, misses[name]))
                    else:
                        failures.append(name)
                        print("FAIL %s: %s" % (name, message))
        tallies[bench] = {"flops": listing["flops"], "copy_memory_bits": listing["memory_bits"],
                          "module": listing["module"], "runs": counts,
                          "seconds": round(time.time() - start, 1)}
        text = ", ".join("%s %d passed %d failed" % (k, v[0], v[1]) for k, v in counts.items())
        print("%s: %s flip-flop bits %d, copy memory bits %d; %s (%.0f s)"
              % (bench, listing["module"], listing["flops"], listing["memory_bits"], text,
                 time.time() - start))
    if passed + failed == 0:
        print("FAIL no run was made")
        failed = 1
        failures.append("none")
    if args.record:
        Path(args.record).write_text(json.dumps(tallies, indent=1))
    print("%d passed, %d failed" % (passed, failed))
    sys.exit(1 if failures else 0)


def listed_misses():
    """Known misses of tests/known_misses.txt: name and reason."""
    entries = {}
    path = Path(__file__).resolve().parent.parent.parent / "tests" / "known_misses.txt"
    for line in path.read_text().splitlines():
        line = line.strip()
        if line and not line.startswith("#"):
            name, _, reason = line.partition(" ")
            entries[name] = reason.strip()
    return entries


if __name__ == "__main__":
    main()
