# Top-Level Testbench Against the Model

The top-level testbench (tb/top/tb_top.sv) runs hsi_top under Verilator with
timing and the behavioural ECP5 models, NBANDS 160 and SEG_LINES 4. It drives
eight taps from model cubes with a drifting sensor clock and whole-bit skew
between taps, sets the design up over SPI, captures the downlink and compares
every packet of every tap with the model, the trailer time stamp excepted.
Every scenario codes 24 segments (three per tap); the first of each tap starts
mid-stream and is allowed to end truncated.

## Result

The table is from `python3 tb/run.py top --scenario all --jobs 4` on the
commit that added the lane read-ahead, after that fix.

| Scenario | Result | Packets | Exact segments | Note |
|---|---|---:|---:|---|
| lossless | pass | 1,136 | 16 | |
| mixed per-band limits | pass | 908 | 16 | |
| raw | pass | 3,880 | 16 | full line rate, no truncation |
| incompressible | pass | 4,055 | 16 | full line rate, no truncation |
| reset-core | pass | | 16 | |
| reset-tx | pass | 634 | 16 | |
| settings | pass | 768 | 16 | |
| size-limit | pass | | | |
| ram-double | pass | 2,315 | 15 | one segment truncated with cause 2 |
| broken | fail | | | truncated body differs from the model cut at samples coded |
| reset-rx | fail | | | same, on every tap |
| pll-unlock | fail | | | no closing trailer after a PLL loss of lock |

broken and reset-rx later passed once the checker read short lines and rx
resets as the specification states (runs/truncation-fix.md). Four scenarios
were added for the second review's cases S2 and S3: header-double-check and
header-double-frame flip two bits of a line's header word in the input FIFO,
and delay-rx-reset and delay-clock-stop write LANE_DELAY while the rx domain
is in reset. header-double-frame failed until the lane showed the head
word's double-bit flag to its controller; on the tree of commit 3d0ddb2,
all ten scenarios then run passed (header-double-frame,
header-double-check, lossless, broken, ram-double, reset-rx, mixed, raw and
two planted twins). The delay scenarios passed before the change and were
not run after it.

## Cause and fix before this run

Before the fix every scenario failed with 33 mismatches: every lane cut each
segment with cause 1 after about 7,900 samples of its first line. The input
FIFO shows its next word four core cycles after a pop, and the lane took the
second sample of a word three cycles after the first, so each pair stalled
one cycle (3.5 cycles a sample). The input backlog then outgrew the FIFO and
the receiver broke the line. A two-word read-ahead in hsi_lane removed the
stall; the same lossless run then passed.

## Descriptor handshake monitor

From commit 1a8e66d the packetizer's pop and lost-packet pulse reach each
lane a cycle later, through registers at both ends (specification, section
5.5). tb/top/handshake_monitor.sv watches the descriptor ports of every lane
on the core clock in every top-level run and fails the bench on any of the
rules below. The checks are skipped while the core is in reset and for two
cycles after it.

| Rule | Check |
|---|---|
| gap | `desc_valid` is low in the two cycles after `desc_pop` |
| pop | `desc_pop` only after a cycle with `desc_valid` high, once per shown descriptor |
| stable | `desc` does not change while `desc_valid` stays high |
| lost | `packet_double` only without a pending descriptor in the cycle before, or with one popped then |
| sent | one `segment_sent` pulse per shown descriptor, no later than its first cycle |
| end | no descriptor shown or announced and not shown when the run ends |

`top-handshake-planted` runs the short lossless scenario with lane 0's
`desc_valid` forced high for one cycle after its first pop, and passes only
when the monitor reports it. With the monitor in, `python3 tb/run.py ci` gave
30 passed, 0 failed, and the reset-tx scenario, outside CI, also passed. The
number of `packet_double` pulses in that run was not counted, and no CI
scenario sends a damaged packet, so the lost rule may not have been
exercised. The monitor cannot tell a dropped pop after a time-out push
(section 5.5) from a wrong pop, and no scenario reaches that time-out.

## Not run

The 176-band top-level run and the four-state top-level run were not run.
The 64-line segments are recorded in runs/full-segment.md. pll-unlock stays
in the set as a listed miss.

## Ports in reset and first-cycle accesses

tb/top/port_monitor.sv checks in every top-level run that no port accepts a
transfer while the logic behind it is in reset (nine rules: sensor write and
FIFO read per lane, SPI command and frame, lane word and descriptor, packet
FIFO write and read, downlink pins). top-ports-planted breaks each rule once
in the power-up resets, and all nine are caught. With it, tb/run.py ci gave
39 passed, 0 failed, in about 28 minutes on a loaded machine (RTL of 26d9f35).

The scenarios reset-core-first, reset-rx-first, reset-tx-first and
reset-spi-first (15 lines, SEG_LINES 4) reset one domain in line 3 and start
line 4 early so that its start word arrives in the first cycle after the
release. An SPI command reaches the core in that cycle, and the lanes and the
downlink are observed from it. All four and their planted twins passed
(tb/run.py top --scenario first, 454 to 590 s each, outside CI).

| Reset | First-cycle SPI | Line 4         | Segments around the reset           |
|-------|-----------------|----------------|-------------------------------------|
| core  | read dropped, 0 | accepted       | open segments lost, then exact      |
| rx    | write executed  | not accepted   | cause 6 on every tap, exact from 8  |
| tx    | read executed   | accepted       | cause 7 on 3 taps, 1,024 training   |
| spi   | read executed   | accepted       | cut write frame without effect      |

The bench runs SCK at 62.5 MHz (core) and 20 MHz (tx) for the first 23 edges
of those frames, because a 10 MHz frame cannot reach the first cycle after
these resets. The CRC of the packet cut by the core reset was not checked, and
only seed 1 at 160 bands was run. The plants fire only in the power-up
resets; the lane_word plant forces the monitor's copy of out_pop. The packet
FIFO rules use the input FIFO's four-cycle bound, as the specification gives
none for the packet FIFO. reset-rx-first lets cause 1 through on each tap's
last segment, and reset-tx-first counts segments with lost packets as missing
but requires a trailer marked with cause 7 and no gap between trailers.

## Frame Numbers Through rx Resets and the Closing Trailers at a Loss of Lock

The scenario reset-rx now makes two rx resets inside segment 1 and requires
strictly increasing segment and frame numbers in the good trailers of every
tap, with a planted repeated trailer that must be caught. On 26d9f35 it fails
with segments 0, 1, 0, 0 on every tap; with the frame counter cleared only
at power-on and advanced at the first line sync after the reset it passes
with 0, 1, 2, 3. The scenario pll-unlock now passes with its check
unchanged: every tap gets a closing trailer for segment 1 with cause 0x20
and packet counts of 18 or 19, and FAULT reads 0x20. Both ran on the
receiver branch of this round before the integration; the integration's CI
run includes neither (they are not CI scenarios).

The four first-cycle scenarios were run again on the triplicated RTL of
commit 46d3b1c (`tb/run.py top --scenario first --jobs 4`). reset-core-first,
reset-tx-first and reset-spi-first and all four planted twins pass.
reset-rx-first fails: after the rx reset no tap sends a whole segment from
line 4 on, and LANE_STATUS counts two segments a tap. It passed on 26d9f35,
before the frame counter was made to advance to the next multiple of
SEG_LINES after an rx reset. Its check was written for the counter that
restarted at 0; whether the check or the RTL is at fault was not examined,
and the scenario is listed in tests/known_misses.txt.

## reset-rx-first Explained, and the Time-Stamp Codeword in the Trailer

The failure of reset-rx-first lay in its check. After the rx reset the lanes
skip line 4, because no setting has been applied again yet (specification,
section 4.3), and segment 1 (lines 4 to 7) is dropped on every tap. Segment 2
(lines 8 to 11) then arrives exact under its own frame number, which since
the change for finding C6 keeps rising through the reset, so the downlink
check counted it as exact by number and printed no "holds lines" note, and
the scenario check found no whole segment after line 4. The check now takes
a whole segment found by its number as well as one found by its content, and
its planted twin asks for one after the end of the run, which it must
report. On the RTL of commit 1ae1be5 reset-rx-first passes (594 packets,
8 exact segments, 16 truncated), its planted twin catches the sensor, SPI
and segment plants, and reset-rx still passes (617 packets, 16 exact), so
the scenario leaves the known misses.

The new scenario stamp-upset (outside CI) covers finding C4 at the top
level. In mid-segment 1 it flips one bit of the time-stamp codeword
``segment_time`` of tap 3 and two bits of tap 5. The downlink check must
then report the time stamps of tap 5 and nothing else. On commit 1ae1be5 it
did, with every segment otherwise exact (1,136 packets, 16 exact):

```
MISMATCH tap 5: time stamps 38259 (segment 0) and 105553116367200 (segment 1) differ by 105553116328941, expected about 62499
```

So the single flip of tap 3 is corrected in the trailer, and the double flip
shows that the check sees a wrong time stamp. Only bits 45 and 46 of the
codeword and one seed were run.

With the pop of the lock record returned as a toggle (review finding L2,
commit 31ee91f), lock-upset (1,136 packets, 16 exact segments) and
pll-unlock (881 packets, 8 exact, 16 truncated, the closing trailers with
cause 0x20) pass again.

## stamp-upset on the Reduced Packetizer

Commit 9ad75d5 removed the packetizer's time decoder. The trailer's time
word now keeps the lane's check bits into the packet FIFO, so the tx
decoder corrects a single upset, and a double error there is a double
error of a packet FIFO word: the trailer leaves with a complemented CRC and
then again, marked with cause 7, carrying the stamp as stored
(specification, section 6.5). stamp-upset now also flips bit 40 of the
time-stamp counter of supervisor copy 1 in segment 0 (finding C3), and its
rule is that every mismatch of the downlink check names a tap with a double
flip, and each such tap shows the complemented CRC. On 7323a24 (RTL of
9ad75d5) it passes with 1,137 packets and 16 exact segments. The check
reports for tap 5:

```
MISMATCH tap 5 segment 1: trailer CRC wrong
MISMATCH tap 5 segment 1: sequence or segment numbers out of order
MISMATCH tap 5: time stamps 38259 (segment 0) and 105553116367200 (segment 1) differ by 105553116328941, expected about 62499
```

and nothing for tap 3 or for the counter flip. On 6e93ccd, the same RTL, lock-upset
(1,136 packets, 16 exact), pll-unlock (881 packets, 8 exact, 16 truncated)
and reset-rx-first with its planted twin pass.

## All Scenarios on the Lane Race Fixes

`tb/run.py top --scenario all --jobs 3` was run on the RTL of 586c4af (the
lane's close, start and size-count fixes, runs/lane-races.md). All 36 runs
passed in 55 minutes, the 24 scenarios at 160 bands, their planted twins
and the two new scenarios at 176 bands with two-line segments:

| Scenario | Packets | Exact | Truncated |
|---|---:|---:|---:|
| lossless | 1,136 | 16 | 8 |
| size-limit | 792 | 0 | 24 |
| broken | 2,508 | 14 | 10 |
| reset-rx | 617 | 16 | 16 |
| lock-upset | 1,136 | 16 | 8 |
| stamp-upset | 1,137 | 16 | 8 |
| pll-unlock | 881 | 8 | 16 |
| ram-double | 2,315 | 15 | 9 |
| reset-rx-first | 594 | 8 | 16 |
| reset-tx-first | 4,978 | 16 | 13 |
| limit-last-word | 1,464 | 23 | 1 |
| rx-reset-start | 1,491 | 72 | 64 |

The packet counts of the scenarios that ran before are those of earlier
runs (lossless, lock-upset, stamp-upset, pll-unlock, reset-rx-first). Only seed 1
was run.
