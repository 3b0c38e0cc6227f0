# Place and Route 02: Why the Copies Could Not Be Placed

runs/pnr-01-first-image.md put the failed placements down to the density
of the image. Runs on small designs and on the image showed two faults of
the flow that stopped placement with the floorplan regions at any density.

## Carry cells left out of the regions

flow/floorplan.py looked up the packer's carry cells under the IdString
objects that nextpnr's Python API returns, while its table was keyed by
strings, so no carry cell made by the packer was ever constrained. A chain
whose cells were split between a region and the free device could not be
legalised. Three kept copies of a 16-bit accumulator
(tests/cases/floorplan/copies.sv) reproduce the first run's error:

```
ERROR: Unable to find legal placement for cell '$nextpnr_CCU2C_4$CCU2_COMB0'
of type 'TRELLIS_COMB' after 10001 attempts, check constraints and utilisation.
```

The floorplan now follows carry chains through their FCI and FCO links
only, because the constant nets reach cells of every region, and repeats
until every feed-in cell has its region (commit 32cde58).

## Shared chains tied to three regions

With that fixed, the heap placer still stopped, first on the image of
dd2cfb1 (99.6 % of the logic cells) and then on the same image with the
smaller predictor (85.7 %), each time on the carry chain that forms the
sample count of lane 6's controller. The static placer never left strict
legalisation on either (killed after 41 and 30 minutes).

| Run | Netlist | Placer | Outcome |
|---|---|---|---|
| pnr6-heap | dd2cfb1, 99.6 % | heap | stopped on `$nextpnr_CCU2C_2448`, lane 6 sample count |
| pnr6-static | dd2cfb1, 99.6 % | static | strict legalisation not finished after 41 min |
| early heap, seeds 1 and 2 | predictor cut, 85.7 % | heap | stopped on `$nextpnr_CCU2C_1486`, lane 6 sample count |
| early heap, no attempt limit | predictor cut, 85.7 % | heap | no progress after 17 min |
| early static | predictor cut, 85.7 % | static | strict legalisation not finished after 30 min |

nextpnr-ecp5 pairs every flip-flop with the cell that drives its data input,
whatever the hierarchy. The sample count is formed once outside the copies
and registered in all three, so sum bits of one chain were paired with
flip-flops of different copies, and the chain had to lie in three regions at
once. A shared adder registered in three kept copies gives the same error on
the small design. flow/buffer_copy_inputs.py now puts a LUT buffer on every
copy input driven by a carry or distributed-RAM output (357 bits in that
image), so that the copy flip-flop pairs with the buffer. The floorplan
pulls each copy flip-flop's slice partner into its region, and a cell tied
to two regions stops the run at once with its name (commit 656822f).
scripts/check_floorplan_selftest.py places the small design with the
buffers, requires the floorplan to stop without them, and requires
check_floorplan.py to fail on a placement without regions; the floorplan
script before 32cde58 fails it.

## Regions on the smaller image

After the area round (runs/synth-03-area.md) the same fixes were tried on
the image of 2f5db67 (72.4 % of the logic cells) and of f1db121, which
builds the packetizer copies' small memories from flip-flops. No placement
with the regions finished. All runs used the heap placer, seed 1 unless
noted, and were stopped by hand when the first analytic iteration made no
progress for the time given.

| Run | Netlist | Regions | Outcome |
|---|---|---|---|
| heapA | 2f5db67 | lanes 6 x 10 at rows 20, 40, 60, shared 24 x 12, rest of the device kept out | no progress in 8 min |
| big_nonex | 2f5db67 | lanes 9 x 14 at rows 12, 36, 60, shared 26 x 16, others free to enter | a LUT of lane 1's copy 2 not placed after 80 million attempts |
| big_excl, union1, union2 (seeds 1 and 2) | 2f5db67 | as big_nonex, rest kept out, clusters followed whole | a distributed-RAM cell of descriptor copy 0 not placed after 80 million attempts |
| wt3 seed 1 | f1db121 | as union1 | no progress in 12 min |
| limit 10,000 | f1db121 | as union1 | a row-buffer hold flip-flop of lane 6 not placed |
| fpA, fpB (beta 0.9, 0.8) | f1db121 | lanes 9 x 6 and shared 34 x 10, between the block RAM and multiplier rows, rest kept out | no progress in 13 min |
| limit 10,000 | f1db121 | as fpA | a row-buffer hold flip-flop of lane 0 not placed |
| fpC | f1db121 | as fpA, others free to enter | a carry cell not placed after 132 million attempts |

Three properties of the device and of nextpnr-ecp5 0.11 explain these
stops, as far as the logs and the placer's source show them.

1. The block RAMs sit in rows 22, 46, 70 and 82 and the multipliers in rows
   10, 34 and 58. The first regions covered rows 22, 46 and 70 in every lane
   column, so the logic beside the row-buffer RAMs had to move away from
   them.
2. Every flip-flop of a logic tile must share one clock and one LSR signal.
   Each row-buffer bank clears its 35 hold registers through LSR, so a lane
   has seven such signals and the image 56, each needing tiles of its own
   beside its block RAM.
3. The strict legaliser never rips up a placed cluster, and every LUT paired
   with a flip-flop is one. A region that other clusters fill first has no
   room left for its copy, and keeping all other cells out of the regions
   raises the density of the rest of the device to about 80 %.

One trial of the second cause was made on a copy of commit df9ca46, not
committed: the row-buffer hold registers load the block RAM output
unconditionally and a registered bank select gates them in the OR of the
banks, so that they take no LSR signal (unit-predictor passed 5 of 5). The
image then packed into 62,493 logic cells, and with the committed floorplan
and a limit of 10,000 attempts a cell, the placer no longer stopped, but its
first analytic iteration had not finished after 21 minutes and was stopped.

## Not done

No placement with the regions exists, so check_floorplan.py has not been
run on the image. Fewer distinct LSR signals across the whole image and
more, smaller copy regions are the next steps that these causes point to. The runs without
regions are recorded in runs/pnr-03-image.md.
