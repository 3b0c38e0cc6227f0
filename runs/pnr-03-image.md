# Place and Route 03: The Image Without Regions

No placement with the copy regions finished (runs/pnr-02-floorplan-fixes.md),
so the image was placed without flow/floorplan.py to find out whether it
routes and where its timing stands. These runs do not meet the requirement
that the copies sit in separate regions, and each was run with
`--timing-allow-fail` so that a missed clock would still leave its reports.
The copy-input buffers of flow/buffer_copy_inputs.py were in every run.

## Runs

The runs below used nextpnr-ecp5 0.11 with router2. The placer's Fmax
figures are its estimates before routing.

| Run | Netlist | Placer, seed | core_clk | tx_sclk | rx_sclk | Router2, overused wires | Outcome |
|---|---|---|---:|---:|---:|---|---|
| nofp | 2f5db67 | heap, 1 | 43.88 | 83.81 | 102.87 | 100,598 at pass 1, least 29,440 at pass 7, 31,984 at pass 10 | stopped, growing again |
| heap beta 0.75 | f1db121 | heap, 1 | | | | 49,834 at pass 3 (49,154 at default beta) | stopped, no better |
| staticnofp | f1db121 | static, 1 | 34.27 | 107.11 | 67.71 | 96,708 at pass 1, least 13,086 at pass 12, 13,813 at pass 15 | stopped, stalled |
| staticnofp2 | f1db121 | static, 2 | 38.33 | 125.85 | 67.35 | 96,348 at pass 1, least 10,139 at pass 12, 11,167 at pass 15 | stopped, growing again |

The static placement took about 17 minutes (the same placement written
without routing, place1) and left less than half the router's overuse of
the heap placement after the same number of passes. Neither seed cleared
its overuse.

Packed utilization of f1db121 (pnr.log of the static placement):

```
Info:                 DCCA:       5/     56     8%
Info:               DP16KD:     181/    208    87%
Info:           MULT18X18D:     104/    156    66%
Info:           TRELLIS_FF:   55458/  83640    66%
Info:         TRELLIS_COMB:   61779/  83640    73%
Info:         TRELLIS_RAMW:     488/  10455     4%
```

Per unit, from the placed netlist of staticnofp (scripts/report_util.py).
The top-level glue holds the 422 copy-input buffers and the carry feed-in
cells that the packer adds outside the named hierarchy.

| Unit | LUTs | Estimate | FFs | RAMs | Estimate | MULTs |
|---|---:|---:|---:|---:|---:|---:|
| Tap receiver and deskew | 1,188 | 1,760 | 1,102 | 0 | 0 | 0 |
| Predictor and quantizer, with input FIFO | 27,784 | 25,600 | 33,139 | 152 | 136 | 104 |
| Entropy coder and bit packer | 11,788 | 8,800 | 8,693 | 24 | 8 | 0 |
| Triplicated lane control and voters | 7,168 | 3,600 | 6,930 | 0 | 0 | 0 |
| Segment packetizer and downlink | 5,423 | 2,400 | 2,668 | 2 | 4 | 0 |
| Host, registers, clock and reset supervisor | 3,945 | 1,200 | 2,901 | 3 | 0 | 0 |
| Top-level glue | 4,483 | | 25 | 0 | | 0 |
| Total | 61,779 | 46,560 | 55,458 | 181 | 148 | 104 |

The placement of staticnofp, coloured by lane and with the three copies of
each lane controller in red, green and blue, is runs/pnr-03-placement.png.
The copies lie beside one another, which is what the regions must prevent.

## Where the router stalls

A repeat of staticnofp with `--router2-heatmap` gave the congestion of each
pass. After pass 2 it is spread over the whole die, mostly between 1,500
and 3,300 overused wire-uses in each block of 16 x 12 tiles, with no single
hot spot; the most overused wires are the short H02, V02, H06 and V06 segments
next to the slices. The nets with the most congested wires were these:

| Net | Congested wires |
|---|---:|
| packetizer.core_voted[30] | 558 |
| core_rst | 490 |
| packetizer.core_voted[29] | 403 |
| constant nets (GND, VCC) | 234, 213 |
| a host frame-comparator net | 147 |
| core_por | 90 |

core_rst and core_por reach almost every flip-flop of the core through
general routing, because only the five clocks were promoted to global
nets, and two voted state bits of the packetizer fan out to most of its
logic.

## Cause and next steps

The image now fits, but at 73 % of the logic cells with 55,458 flip-flops
and 373 distinct LSR signals outside the copies, the slices around the block RAM rows are
dense, and the router finds no way to clear the last 10,000 conflicts. The
placer's estimates put core_clk at 34 to 44 MHz against 75 MHz, so even a
routed image would miss the core clock by about half. Neither the routed
critical paths nor a crossing or hold check exist for the image, because
no route finished.

The steps that these results point to are below. Only the first was tried.

1. Drive core_rst and the other domain resets through DCCA global buffers,
   or release them per lane from local copies, to take the largest nets
   off the general routing. On a copy of commit c73ac1c with core_rst and
   core_por on DCCA buffers (static placer, seed 1, not committed), nextpnr
   promoted both to global nets, but router2 left 18,515 overused wires
   after pass 9 against 14,709 without them, so the global resets alone do
   not help.
2. Register the packetizer's voted state and the eight-way lane selection
   near their users, so that no single net spans the die.
3. Remove the per-bank LSR of the row-buffer hold registers and lower the
   count of distinct LSR signals, which also helps the regions.
4. Find the paths behind the core_clk estimate; the predictor alone reaches
   85.5 to 92.1 MHz out of context, so the long paths lie between units.

## Not checked

No run finished routing, so there is no routed Fmax, worst path, hold,
crossing, floorplan or pin report of the image, and no seed comparison.
Every run was stopped by hand once its overuse grew again.
