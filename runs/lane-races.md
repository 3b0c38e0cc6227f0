# Lane Close and Start Races

Commit 586c4af mends four defects of the lane controller that were present
at fe8fae2 (design review, section 8, B1 to B4). The new lane event
testbench (`tb/run.py unit-lane-events`, specification section 9.5) and two
top-level scenarios show them on the old RTL and pass on the new.

## Causes and Fixes

An event in CLOSE sent the lane through STOP to DRAIN. By then the coder had
taken the last sample and was closing by itself, so it ignored the flush,
and its `seg_done` arrived while the lane was in STOP, which does not read
it. DRAIN then waited for the 65,535-cycle time-out. An event in CLOSE now
only sets the truncated bit and its cause, and the lane waits for
`seg_done` as for a whole segment.

An event in the cycle in which START sends the coder its start withdrew the
pulse but kept `coder_open`, so STOP flushed a coder that had never started,
and DRAIN again timed out. The truncation now keeps `coder_open` as it was.

After a coder time-out the lane sized the segment from a balance of free
words and pops, which missed the words in the output FIFO's read pipeline
and, when the coder had never started, used a balance loaded by the previous
segment. The lane now takes the coder's own write count, which `start`
clears and `clear` keeps. The balance counter is gone, which also saves
logic:

| Netlist, 160 bands | LUTs | Flip-flops |
|---|---:|---:|
| fe8fae2 (runs/synth-05-area.md) | 76,330 | 62,043 |
| 586c4af | 75,884 | 61,739 |

A cut in INIT left the band count at the number of band-table entries
forwarded, which the descriptor reported as samples. The cut now clears it.

## Tests on the Old RTL

On fe8fae2 each single-cycle event of unit-lane-events fails 19 of its 79
cycle positions (limit_hit 18 of 74, size_limit 3 of 22, coder_timeout 1 of
1). Lines from those runs:

```
FAIL sensor_lost close cycle 19389 (last issue+32): no descriptor for frame 2 by cycle 19592, 200 cycles after the later of the event and seg_done
FAIL size limit close 312 words, limit_hit cycle 19391 (last issue+34): ... size limit 312 words, descriptor words 308, expected exactly the limit
FAIL reset_fault start cycle 10403 (grant+2): ... frame 2: coder never started, descriptor words 313, expected 0
FAIL limit_hit start cycle 10417 (grant+16): frame 2: descriptor samples 1, samples issued 0
```

The top-level scenario limit-last-word (176 bands, two-line segments) gave
`tap 3 frame 0: status 5 cause 0x08 size 4294967295, expected status 1,
cause 0x08 and size 30688`, and tap 3's later segment began with byte 0xB1
instead of its header byte. In rx-reset-start tap 0's segment of frame 2
closed by the time-out (status 5, cause 0x40), and the downlink then stopped
for every tap, with 38 mismatches.

## Runs on 586c4af

| Run | Result |
|---|---|
| `tb/run.py ci --jobs 4` | 60 passed, 0 failed (unit-lane-events 9 cases and its planted twin included) |
| `tb/run.py top --scenario limit-last-word,rx-reset-start` | 5 passed, 0 failed, with the planted twins caught |
| `make synth` | 75,884 LUTs, 61,739 flip-flops, 183 DP16KD, 104 MULT18X18D |

The top-level scenarios ran only at 176 bands and seed 1. The bench forces
overflow, the coder's double-error flag and limit_hit rather than making
them, and it places each event in one segment at 16 bands.

Packing (nextpnr-ecp5, after the carry-end hook) counted 78,176 logic cells
at 160 bands (93.5 %, from the place-and-route runs of runs/pnr-10-slabs.md),
and `make synth pack NBANDS=176` gave 76,326 LUTs, 61,747 flip-flops and
78,520 logic cells (93.9 %), against 76,883 LUTs and 79,077 cells before.
