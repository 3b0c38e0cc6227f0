# Synthesis 03: Area Round

The image of runs/synth-02-three-fits.md packed into 99.5 % of the logic
cells, which left no room for placement. Every unit was restructured, with
the same behaviour at its ports, until the image packed into 72.4 %. The
figures below come from `make synth pack` (flow/synth.tcl, NBANDS 160,
SEG_LINES 64) on two clean trees: commit dd2cfb1 before the round and commit
2f5db67 after it. The after-run is the synthesis of a full `make test`,
which passed.

## Result

The packed utilization of the two runs is below.

| Resource | dd2cfb1 | 2f5db67 | Device |
|---|---:|---:|---:|
| TRELLIS_COMB | 83,280 (99.6 %) | 60,528 (72.4 %) | 83,640 |
| TRELLIS_FF | 57,121 (68.3 %) | 54,483 (65.1 %) | 83,640 |
| DP16KD | 173 | 181 (87.0 %) | 208 |
| MULT18X18D | 104 | 104 | 156 |
| Yosys time | 608 s | 462 s | |

Per unit, in LUT equivalents of scripts/report_util.py (a LUT4 counts one, a
carry or distributed-RAM cell two), against the requirements' estimate:

| Unit | dd2cfb1 | 2f5db67 | Estimate |
|---|---:|---:|---:|
| Tap receiver and deskew | 1,237 | 1,066 | 1,760 |
| Predictor and quantizer, with input FIFO | 38,651 | 26,043 | 25,600 |
| Entropy coder and bit packer | 14,414 | 11,577 | 8,800 |
| Triplicated lane control and voters | 10,648 | 7,091 | 3,600 |
| Segment packetizer and downlink | 6,516 | 4,704 | 2,400 |
| Host, registers, clock and reset supervisor | 5,018 | 3,926 | 1,200 |
| Total | 76,578 | 54,502 | 46,560 |

The receiver was not changed; its 171 LUTs of difference are the spread that
ABC gives a flattened image between runs, which is a few hundred LUTs per
unit either way.

## Changes

Each commit names what its author ran; the main steps are these.

| Commit | Unit | Change | Saving |
|---|---|---|---:|
| 78366fb | predictor | memories without read-during-write bypass (a simulation assertion stops on any collision), row buffer in 1,024-word banks, fewer adders and shifters | 1,440 a lane |
| 129bd80 | coder | output FIFO walk by a shifted one, packer on 32-bit halves, accumulator walk through the coder pipeline | 379 a lane |
| 70e713c | host | register-bank next values and frame comparator formed once from the vote | 1,376 |
| 5d27890 | lane control | conditions formed once from the vote, shift-register wait counter, input FIFO walk through the head decoder | 568 a lane |
| 2f5db67 | packetizer | one kept eight-way selection, per-copy count RAMs, busy flag and last-push index | 2,100 |

The predictor change adds one block RAM a lane at 160 bands (181 in all, the
same figure as at 176 bands).

## Synthesis options

Before the round, the same tree was synthesized with other options of
synth_ecp5 to see whether the flow alone could free cells. `-abc9` gave the
same netlist, cell for cell, because Yosys 0.69 already maps with ABC9 by
default (its log reads abc9_map.v). Leaving out `-nowidelut` gave 89,091
logic cells (106 %), because the PFUMX and L6MUX cells of wide LUTs take
slice positions that the packer cannot share. The flow keeps `-nowidelut`.

## The 176-band image

The 176-band image of dd2cfb1 packed into 83,957 logic cells (100.4 %) with
181 block RAMs. After the round, commit 7e839d5 (which also builds the
packetizer copies' small memories from flip-flops) packs at 176 bands into
61,674 logic cells (73.7 %), 55,458 flip-flops, 181 block RAMs and 104
multipliers, 55,756 LUT equivalents in all; Yosys took 496 s. It was not
placed.

## Weak points

The shared logic that saves most in the host, the lane controllers and the
packetizer is a single point for a configuration upset or a transient, as
the shared voters were already (design review, finding C1). The review of
these changes (doc/design_review.rst, section 5) found two upsets that the
restructuring had left unmasked.
