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
