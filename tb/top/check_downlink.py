#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# check_downlink.py
# Captured downlink against the model packets
# ---------------------------------------------------------------------------
"""Compare a captured downlink with the model, packet by packet.

The case file (JSON, written by top_case.py) names the capture, the cube of
each tap, the error limits, the camera mode, SEG_LINES, the number of lines
sent and the disturbances of the scenario. Exits 0 only when every expected
segment of every tap was received byte for byte (trailer time stamp and
trailer CRC excepted, the CRC then checked on the capture), every other
segment is an allowed truncation, and the bus framing follows the
specification.
"""

import json
import subprocess
import sys
from pathlib import Path

import numpy as np

ROOT = Path(__file__).resolve().parent.parent.parent
sys.path.insert(0, str(ROOT / "model"))

from hsi_model import coder, header, packets  # noqa: E402

TRAINING_BYTE = 0xF0
TRAINING_BYTES = 1024
IDLE_MIN = 4
LINE_OSC_CYCLES = 249998 * 2.5 / 40.0      # sensor line period in 25 MHz cycles
STAMP_TOLERANCE = 0.001
STAMP_LATENCY = 2000                         # header read after the input backlog


class Check:
    def __init__(self):
        self.errors = []
        self.notes = []

    def fail(self, text):
        self.errors.append(text)

    def note(self, text):
        self.notes.append(text)


# ---------------------------------------------------------------------------
# Capture
# ---------------------------------------------------------------------------

def read_capture(path, check):
    """Byte stream, frame flags and the edge of each packet's first byte."""
    stream = bytearray()
    frame = bytearray()
    starts = []
    runs = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.split()
            if not fields:
                continue
            if fields[0] == "P" and len(fields) == 3:
                data = bytes.fromhex(fields[2])
                starts.append((len(stream), int(fields[1])))
                stream += data
                frame += b"\x01" * len(data)
            elif fields[0] == "P" and len(fields) == 2:
                check.fail("empty packet run at capture line %d" % number)
            elif fields[0] == "I" and len(fields) == 4:
                value, count = int(fields[2], 16), int(fields[3])
                runs.append((len(stream), value, count))
                stream += bytes([value]) * count
                frame += b"\x00" * count
            else:
                raise ValueError("unparsed capture line %d: %r" % (number, line[:60]))
    return bytes(stream), bytes(frame), starts, runs


def check_framing(starts, runs, allow_training_again, check):
    if not starts:
        check.fail("no packets captured")
        return
    for offset, rising in starts:
        if not rising:
            check.fail("packet at byte %d starts on a falling clock edge" % offset)
            break

    first = starts[0][0]
    before = [r for r in runs if r[0] < first]
    training = [r for r in before if r[1] == TRAINING_BYTE and r[2] >= TRAINING_BYTES]
    if not training:
        check.fail("no run of %d training bytes before the first packet" % TRAINING_BYTES)
    else:
        after = [r for r in before if r[0] > training[-1][0]]
        if any(r[1] != 0x00 for r in after):
            check.fail("bytes other than idle between training and the first packet")

    # Idle gaps between packets
    packet_starts = set(s[0] for s in starts)
    for offset, value, count in runs:
        if offset < first:
            continue
        end = offset + count
        if value == TRAINING_BYTE and allow_training_again and count >= TRAINING_BYTES:
            continue
        if value != 0x00:
            check.fail("frame-low byte 0x%02X x %d at byte %d" % (value, count, offset))
            return
        if end in packet_starts and count < IDLE_MIN:
            check.fail("only %d idle bytes before the packet at byte %d" % (count, end))
            return


# ---------------------------------------------------------------------------
# Model
# ---------------------------------------------------------------------------

def model_packets(case, tap, frame0, folder):
    """Expected packets of one tap from the model's expected-packet tool."""
    prefix = folder / ("expect-f%d-tap%d" % (frame0, tap))
    command = [sys.executable, str(ROOT / "model/downlink.py"), "expect",
               "--cube", case["cubes"][tap], "--frame", str(frame0), "--mode", str(case["mode"]),
               "--limits", case["limits"], "--tap", str(tap), "--seg-lines", str(case["seg_lines"]),
               str(prefix)]
    result = subprocess.run(command, cwd=ROOT, capture_output=True, text=True)
    if result.returncode != 0:
        raise RuntimeError("model expect failed: %s" % result.stderr.strip()[-300:])
    stream = open(str(prefix) + ".bin", "rb").read()
    mask = bytes(int(v, 16) for v in open(str(prefix) + ".mask.hex").read().split())
    found = packets.split_stream(stream)
    segments = {}
    for item in found:
        start = item["offset"]
        item["mask"] = mask[start:start + len(item["raw"])]
        segments.setdefault(item["segment"], []).append(item)
    return segments


def split_packets(stream, frame, starts, cut_allowed, check):
    """Parse each frame-high run as one packet with the model's parser.

    A tx reset may cut the packet in flight; where the scenario has one, a
    cut packet is noted and left out, otherwise it fails the check.
    """
    found = []
    for index, (offset, _) in enumerate(starts):
        end = offset
        while end < len(frame) and frame[end]:
            end += 1
        try:
            items = packets.split_stream(stream[offset:end + 1], frame[offset:end + 1])
        except packets.PacketError as error:
            if cut_allowed:
                check.note("cut packet at byte %d: %s" % (offset, error))
                continue
            raise
        if len(items) != 1:
            raise packets.PacketError("frame run at byte %d holds %d packets" % (offset, len(items)))
        items[0]["offset"] = offset
        found += items
    return found


def segment_groups(items, check, tap):
    """Captured packets of one tap grouped into segments closed by trailers."""
    groups = []
    current = []
    for item in items:
        if current and item["segment"] != current[-1]["segment"]:
            check.note("tap %d: %d data packets of segment %d without a trailer"
                       % (tap, len(current), current[-1]["segment"]))
            groups.append(current)
            current = []
        current.append(item)
        if item["type"] == packets.TYPE_TRAILER:
            groups.append(current)
            current = []
        elif item["type"] != packets.TYPE_DATA:
            check.fail("tap %d: packet type %d" % (tap, item["type"]))
    if current:
        check.note("tap %d: %d data packets after the last trailer (segment still open)"
                   % (tap, len(current)))
    return groups


def masked_equal(got, want, mask):
    if len(got) != len(want):
        return False
    a = np.frombuffer(got, np.uint8)
    b = np.frombuffer(want, np.uint8)
    m = np.frombuffer(mask, np.uint8) != 0
    return bool(np.array_equal(a[m], b[m]))


def first_difference(got, want, mask):
    for i in range(min(len(got), len(want))):
        if mask[i] and got[i] != want[i]:
            return "byte %d: got 0x%02X expected 0x%02X" % (i, got[i], want[i])
    return "length %d, expected %d" % (len(got), len(want))


def truncated_prefix_ok(body, full):
    """Body equals the model coding cut after some codeword and zero-filled."""
    n = len(body)
    if n == 0:
        return True
    if n > len(full) or n % 8:
        return False
    if body[:n - 8] != full[:n - 8]:
        return False
    got = int.from_bytes(body[n - 8:], "big")
    want = int.from_bytes(full[n - 8:n], "big")
    if got == 0:
        return True
    shift = (got & -got).bit_length() - 1
    return (got >> shift) == (want >> shift)


def model_segment_coding(case, tap, first_line, cubes, stop_after=None):
    cube = cubes[tap]
    lines = case["seg_lines"]
    part = cube[first_line:first_line + lines]
    if part.shape[0] < lines:
        pad = np.zeros((lines - part.shape[0],) + cube.shape[1:], cube.dtype)
        part = np.concatenate([part, pad])
    limits = np.array([int(v) for v in open(case["limits"]).read().split()])
    return coder.encode_segment(part, limits, tap=tap, raw=bool(case["mode"] & 1), stop_after=stop_after)


# ---------------------------------------------------------------------------
# Comparison
# ---------------------------------------------------------------------------

def flag_settings(want):
    """Model packets of a segment with the receiver-settings status bit set."""
    trailer = dict(want[-1])
    raw = bytearray(trailer["raw"])
    status = packets.HEADER_BYTES + 22
    raw[status + 1] |= packets.STATUS_SETTINGS
    trailer["raw"] = bytes(raw)
    return want[:-1] + [trailer]


def compare_tap(case, tap, groups, expected, frame0, cubes, check):
    seg_lines = case["seg_lines"]
    disturbed = case.get("disturbed") or {}
    disturbed_taps = disturbed.get("taps", [])
    disturbed_lines = disturbed.get("lines", [0, -1])
    allowed_causes = disturbed.get("causes", 0)
    exact = 0
    truncated = 0
    seen = set()
    located = set()
    stamps = []

    for group in groups:
        if group[-1]["type"] != packets.TYPE_TRAILER:
            number = group[-1]["segment"]
            first_line = number * seg_lines - frame0
            in_window = (tap in disturbed_taps or "all" in disturbed_taps) and \
                first_line <= disturbed_lines[1] and first_line + seg_lines > disturbed_lines[0]
            if not (in_window and disturbed.get("may_drop")):
                check.fail("tap %d segment %d: %d data packets and no trailer" % (tap, number, len(group)))
            continue
        trailer = packets.parse_trailer(group[-1]["payload"])
        number = group[-1]["segment"]
        first_line = trailer["frame"] - frame0
        body = b"".join(item["payload"] for item in group[:-1])
        sequence_ok = all(item["sequence"] == i & 0xFFFF and item["segment"] == number
                          for i, item in enumerate(group))
        if not group[-1]["crc_ok"]:
            check.fail("tap %d segment %d: trailer CRC wrong" % (tap, number))
        for item in group[:-1]:
            if not item["crc_ok"]:
                check.fail("tap %d segment %d sequence %d: CRC wrong%s" % (
                    tap, number, item["sequence"], " (inverted)" if item["crc_inverted"] else ""))

        in_window = (tap in disturbed_taps or "all" in disturbed_taps) and \
            first_line <= disturbed_lines[1] and first_line + seg_lines > disturbed_lines[0]
        if not sequence_ok:
            if in_window and case.get("tx_reset"):
                check.note("tap %d segment %d: packets lost in the disturbed window" % (tap, number))
                continue
            check.fail("tap %d segment %d: sequence or segment numbers out of order" % (tap, number))
            continue
        want = expected.get(number)
        settings = case.get("settings") or {}
        if want is not None and tap in settings.get("taps", []) and \
                first_line <= settings["line"] < first_line + seg_lines:
            want = flag_settings(want)
        if disturbed.get("renumber") and not trailer["status"] & packets.STATUS_TRUNCATED and (
                want is None or not all(masked_equal(g["raw"], r["raw"], r["mask"]) for g, r in zip(group, want))):
            # After a receiver reset the frame counter may restart, so the
            # segment is located by its content instead of its number.
            for line in range(0, case["lines"] - seg_lines + 1):
                if model_segment_coding(case, tap, line, cubes) == body:
                    check.note("tap %d segment %d (frame %d) holds lines %d to %d" % (
                        tap, number, trailer["frame"], line, line + seg_lines - 1))
                    exact += 1
                    located.add(line)
                    break
            else:
                check.fail("tap %d segment %d (frame %d): matches no run of lines of the model"
                           % (tap, number, trailer["frame"]))
            continue
        if want is not None and not trailer["status"] & packets.STATUS_TRUNCATED:
            seen.add(number)
            if len(want) != len(group):
                check.fail("tap %d segment %d: %d packets, model %d" % (tap, number, len(group), len(want)))
                continue
            for got, ref in zip(group, want):
                if not masked_equal(got["raw"], ref["raw"], ref["mask"]):
                    check.fail("tap %d segment %d packet %d: %s" % (
                        tap, number, got["sequence"], first_difference(got["raw"], ref["raw"], ref["mask"])))
                    break
            else:
                exact += 1
                stamps.append((number, trailer["time_stamp"]))
                check.note("tap %d segment %d (frame %d) exact, lines %d to %d" % (
                    tap, number, trailer["frame"], first_line, first_line + seg_lines - 1))
            continue

        # A segment the model does not have complete: it must be an allowed truncation.
        end_of_run = first_line + seg_lines > case["lines"]
        causes = trailer["cause"]
        if not trailer["status"] & packets.STATUS_TRUNCATED:
            check.fail("tap %d segment %d (frame %d): not in the model and not truncated"
                       % (tap, number, trailer["frame"]))
            continue
        if end_of_run and causes & ~(1 << 1) == 0 and causes:
            pass
        elif in_window and causes & ~allowed_causes == 0 and causes:
            pass
        else:
            check.fail("tap %d segment %d (frame %d): truncated with cause 0x%02X, not allowed here"
                       % (tap, number, trailer["frame"], causes))
            continue
        if number in expected:
            seen.add(number)
        if not trailer["status"] & packets.STATUS_UNKNOWN and trailer["size"] != len(body):
            check.fail("tap %d segment %d: trailer size %d, body %d bytes" % (tap, number, trailer["size"], len(body)))
        if trailer["count"] != len(group) - 1:
            check.fail("tap %d segment %d: trailer counts %d packets, %d sent" % (
                tap, number, trailer["count"], len(group) - 1))
        per_line = cubes[tap].shape[1] * cubes[tap].shape[2]
        train_from = train_to = None
        started = -(-trailer["samples"] // per_line)
        for cut_tap, cut_line, delivered in case.get("short_lines", []):
            if cut_tap == tap and first_line <= cut_line < first_line + seg_lines:
                want_samples = (cut_line - first_line) * per_line + delivered
                if want_samples <= trailer["samples"] <= want_samples + 8:
                    train_from, train_to = want_samples, trailer["samples"]
                if not want_samples <= trailer["samples"] <= want_samples + 8:
                    check.fail("tap %d segment %d: %d samples coded, the short line leaves %d in the FIFO"
                               % (tap, number, trailer["samples"], want_samples))
        if trailer["samples"] > seg_lines * per_line or trailer["lines"] != started:
            check.fail("tap %d segment %d: %d samples coded in %d lines" % (
                tap, number, trailer["samples"], trailer["lines"]))
        if 0 <= first_line < case["lines"]:
            full = model_segment_coding(case, tap, first_line, cubes)
            header_words = -(-header.length(cubes[tap].shape[2]) // 8)
            if trailer["samples"] == 0 and not trailer["status"] & packets.STATUS_UNKNOWN and (
                    not body or (len(body) <= 8 * header_words and truncated_prefix_ok(body, full))):
                # Cut before its first sample: no word when the coder was
                # never started, else the header fields written before the cut.
                check.note("tap %d segment %d (frame %d) cut before its first sample, %d bytes"
                           % (tap, number, trailer["frame"], len(body)))
            elif trailer["status"] & packets.STATUS_UNKNOWN:
                if body != full[:len(body)]:
                    check.fail("tap %d segment %d: body of %d bytes before the size became unknown "
                               "is no prefix of the model coding" % (tap, number, len(body)))
            elif causes & (1 << 3):
                # Size limit: the words after the limit are dropped.
                if body != full[:len(body)] or len(body) != case["size_limit"] // 8 * 8:
                    check.fail("tap %d segment %d: %d bytes at the size limit, not the first %d of the model"
                               % (tap, number, len(body), case["size_limit"] // 8 * 8))
            else:
                if train_from is not None:
                    work = [c.copy() for c in cubes]
                    flat = work[tap][first_line:first_line + seg_lines].reshape(-1)
                    flat[train_from:train_to] = 0x3F80
                    work[tap][first_line:first_line + seg_lines] = flat.reshape(work[tap][first_line:first_line + seg_lines].shape)
                    cut = model_segment_coding(case, tap, first_line, work, trailer["samples"])
                else:
                    cut = model_segment_coding(case, tap, first_line, cubes, trailer["samples"])
                if body != cut and disturbed.get("renumber"):
                    for line in range(0, case["lines"]):
                        if model_segment_coding(case, tap, line, cubes, trailer["samples"]) == body:
                            check.note("tap %d truncated segment %d (frame %d) holds line %d on" % (tap, number, trailer["frame"], line))
                            cut = body
                            break
                if body != cut:
                    check.fail("tap %d segment %d: truncated body of %d bytes differs from the model cut after "
                               "%d samples (%d bytes)%s" % (tap, number, len(body), trailer["samples"], len(cut),
                                                            "" if truncated_prefix_ok(body, full) else
                                                            ", and is no prefix of the whole segment"))
        truncated += 1

    # Time stamps of whole segments follow the line period of the sensor.
    per_segment = seg_lines * LINE_OSC_CYCLES
    for (first, stamp), (second, later) in zip(stamps, stamps[1:]):
        span = (second - first) * per_segment
        if abs((later - stamp) - span) > STAMP_TOLERANCE * span + STAMP_LATENCY:
            check.fail("tap %d: time stamps %d (segment %d) and %d (segment %d) differ by %d, expected about %d"
                       % (tap, stamp, first, later, second, later - stamp, span))

    for number in sorted(expected):
        if number in seen:
            continue
        first_line = number * seg_lines - frame0
        if first_line in located:
            continue
        in_window = (tap in disturbed_taps or "all" in disturbed_taps) and \
            first_line <= disturbed_lines[1] and first_line + seg_lines > disturbed_lines[0]
        if in_window and disturbed.get("may_drop"):
            check.note("tap %d segment %d dropped in the disturbed window" % (tap, number))
        else:
            check.fail("tap %d segment %d: missing from the capture" % (tap, number))
    return exact, truncated


def main():
    if len(sys.argv) != 2:
        sys.exit("usage: check_downlink.py CASE.json")
    check = Check()
    try:
        case = json.load(open(sys.argv[1]))
        folder = Path(sys.argv[1]).resolve().parent
        capture = Path(case["capture"])
        if not capture.is_file():
            raise RuntimeError("capture %s missing" % capture)
        stream, frame, starts, runs = read_capture(capture, check)
        check_framing(starts, runs, case.get("tx_reset", False), check)
        found = split_packets(stream, frame, starts, case.get("tx_reset", False), check)
        if not found:
            raise RuntimeError("no packets in the capture")
        lanes = packets.by_tap(found)
        cubes = [np.load(path) for path in case["cubes"]]

        # Frame number of the first line sent: the counter may count the
        # first sync as 0 or as 1.
        # The offset is the one under which more captured segments open
        # with the model's first data packet.
        best = None
        for frame0 in (0, 1):
            trial = Check()
            totals = [0, 0]
            openings = 0
            for tap in range(len(case["cubes"])):
                groups = segment_groups(lanes[tap], trial, tap)
                expected = model_packets(case, tap, frame0, folder)
                for group in groups:
                    want = expected.get(group[-1]["segment"])
                    if want and len(want) > 1 and len(group) > 1 and \
                            masked_equal(group[0]["raw"], want[0]["raw"], want[0]["mask"]):
                        openings += 1
                exact, truncated = compare_tap(case, tap, groups, expected, frame0, cubes, trial)
                totals[0] += exact
                totals[1] += truncated
            score = (openings, -len(trial.errors))
            if best is None or score > best[0]:
                best = (score, frame0, trial, totals)
        _, frame0, trial, totals = best
        check.errors += trial.errors
        check.notes += trial.notes
        for tap in range(len(case["cubes"])):
            if not lanes[tap]:
                check.fail("tap %d sent no packets" % tap)
        if totals[0] < case.get("min_exact", 1):
            check.fail("%d exact segments, at least %d needed" % (totals[0], case.get("min_exact", 1)))
        print("first line counted as frame %d: %d packets, %d exact segments, %d truncated"
              % (frame0, len(found), totals[0], totals[1]))
    except (RuntimeError, ValueError, OSError, KeyError, packets.PacketError) as error:
        check.fail("%s: %s" % (type(error).__name__, error))

    for text in check.notes:
        print("note: %s" % text)
    for text in check.errors[:20]:
        print("MISMATCH %s" % text)
    if check.errors:
        print("CHECK FAILED: %d errors" % len(check.errors))
        return 1
    print("CHECK PASSED")
    return 0


if __name__ == "__main__":
    sys.exit(main())
