# Place and Route 09: The Reduced Image With and Without Regions

The netlist of commit 9ad75d5 (runs/synth-05-area.md, 78,524 logic cells,
93.9 %) was placed four ways on a machine shared with syntheses, the
full-segment runs and CI (load average 11 to 14 on 15 cores): the static
placer without regions on seeds 1 and 3, the heap placer without regions
on seed 2, and the static placer with every copy bound to its region by
flow/floorplan.py (`PNR_REGIONS=1`) on seed 1. The carry-end hook of
specification section 11.5 ran before packing in every run, and nextpnr
counted 78,622 logic cells after it.

## Regions

The regions of Place and Route 08 were sized for the copies of de9d522. On
this netlist a lane region of 9 x 6 tiles had to hold about 650 LUTs of
lane copies, more than its 432 sites, and flow/floorplan.py stopped:

```
RuntimeError: floorplan: no legal site in copy_14_26_22_31 for the cluster of lane[1].lane.in_fifo.walk_0.slot_LUT4_B_1_Z_LUT4_Z_C_LUT4_Z (1 cells)
```

The lane regions are now 11 x 10 tiles in rows 24-33, 48-57 and 72-81, and
also take the receiver line copies of their tap, and the shared regions
45 x 11 tiles in columns 80 to 124 (specification, section 10.3). The script
then bound 38,328 cells of the 79 groups:

| Region | LUTs | Flip-flops | Tiles used |
|---|---:|---:|---:|
| lane copy 0 or 1 | 758 | 336 | 101 of 110 |
| lane copy 2 | 802 to 810 | 336 | 107 or 108 of 110 |
| shared copy 0, 1 or 2 | 2,637 or 2,638 | 1,271 | 370 of 495 |

## Runs

| Run | Placer | Outcome |
|---|---|---|
| r1 | static, copies bound to regions, seed 1 | placed: strict legalisation of 72,226 cells passed; router1 stalled, stopped |
| s1, s3 | static, no regions, seeds 1 and 3 | no progress in "Strict legalising 96793 cells" for 80 minutes; stopped |
| h2 | heap, no regions, seed 2 | stopped by the legaliser, below |

The heap placer's legaliser gave up on one flip-flop of a packetizer copy:

```
ERROR: Unable to find legal placement for cell 'packetizer.core_2.sent[5]_TRELLIS_FF_Q_3' of type 'TRELLIS_FF' after 10001 attempts, check constraints and utilisation.
```

The flip-flop is fed through DI by a LUT4, with a clock enable and a
constant LSR, like its three neighbours in the same register. A second run
with `--placer-heap-cell-placement-timeout 200000` stopped with the same
message and count, which was not examined further. The static placer
without regions stops in the phase in which Place and Route 08 found a cell
without any legal site, and prints nothing there. With the copies bound
first, the same placer legalised the remaining 72,226 cells, so the free
placement at 94 % fails in legalisation, not for want of sites in total.

## Placement With Regions

The placer's estimates after refinement of r1, in MHz:

| Clock | Target | r1 |
|---|---:|---:|
| core_clk | 75 | 27.73 |
| rx_sclk | 100 | 59.18 |
| tx_sclk | 100 | 53.50 |
| osc_clk | 25 | 53.77 |
| spi_sck | 10 | 84.57 |

The wirelength after refinement was 1,458,542, against 899,518 for A2 of
Place and Route 08 at 76 % and 644,115 without regions there. router1 began
with 345,336 arcs and had 322,362 left after 112,000 iterations and
3,526 s, with about 40 % of the routed arcs ripped up again:

```
Info:    IterCnt |  w/ripup   wo/ripup |  w/r  wo/r |      arcs| batch(sec) total(sec)|
Info:       1000 |      373        626 |  373   626 |    344890|      11.23      11.23|
Info:      52000 |    19283      32716 |  391   609 |    329340|      16.13     281.75|
Info:      91000 |    35704      55295 |  436   564 |    324146|      58.32    1916.90|
Info:     112000 |    44852      67147 |  385   615 |    322362|      62.25    3526.06|
```

The remaining arcs fell by about 1,000 for every 10,000 iterations, which
took 300 to 600 s each, so the run would not end in a session, and it was
stopped after 59 minutes of routing, as were s1 and s3.

## Placement Picture and Floorplan Check

nextpnr writes its netlist only at the end of a run, so pnr.sh now also
runs flow/placement_snapshot.py before routing, which writes the bel of
every cell. r1 was run again (r1b, the same seed and netlist, the same
wirelength after refinement) and stopped once the snapshot was written.
Its placement is drawn in runs/pnr-09-placement.png (copies red, green and
blue, lanes in their own colours). scripts/check_floorplan.py on that
placement finds every group at least 12 tiles apart except one:

```
packetizer.core: copies 0 and 1 -23 tiles apart
packetizer.core: copies 0 and 2 -13 tiles apart
packetizer.core: copies 1 and 2 -1 tiles apart
check_floorplan: 3 problems
```

58 cells of the packetizer core copies lie outside their regions, all in
the eight-way select stages that end in a PFUMX (scan_select 51,
sent_select 5, last_select 2). flow/floorplan.py binds carry chains,
distributed RAMs, LUT5 pairs and DI pairs, but not these selects, which
the packetizer took up in this round, so the placer put them near their
loads. Binding them is the next fix of the script.

## Not Checked

No run placed and routed, so there is no routed timing, hold, crossing,
floorplan or pin result for this image. The cause of the router
stall in r1 was not located; router2's congestion heatmap, which located
the overuse of Place and Route 08, was not run. Whether the static
legaliser without regions would end given more time is not known.
