# Place and Route 10: Vote Congestion and the Slab Regions

The triplicated image still does not route with its copies in separate
regions. This round located the overuse, bound the cells that the floorplan
script had left free, moved the regions so that the votes spread over more
rows, and ran the sign-off flow (`make pnr-seeds`, four seeds with the
regions and without `--timing-allow-fail`) on the RTL of commit 586c4af.
The overuse fell by about a sixth and neither router converged.

## Cause

Every state bit of a copy is read by the voters of all three copies, so
each vote net spans the whole height of its group's stack of regions. The
regions of Place and Route 09 stacked every group in the same three row
bands, so all votes crossed the same rows. scripts/report_votes.py on the
pre-route placement of run A counted 9,286 vote nets across the boundary of
rows 33 and 34, where the whole width of the device has about 10,300
vertical wires (84 a column of V01, V02 and V06 in both directions, counted
from the chip database). The router2 heatmap of the first iteration put the
peak at columns 80 to 95, rows 40 to 47, with 87 overused wires a tile
against a device mean of 39, while rows crossed by no vote stayed at 10 to
20. Demand was 133 % of the V06 wires and 97 % of the V02. The vote nets
held 541,000 of the 1.43 million tiles of half-perimeter wirelength.

## Fixes

flow/floorplan.py collected only a copy's own cells, so the eight-way select
stages of the packetizer core, kept modules inside each copy, were placed
freely. It now walks into kept modules and fails on any copy cell left
unbound or bound outside its region. The regions are now slabs seven logic
rows high and 10 tiles apart in two tiers, with the host copies in three
column strips at the right (specification, section 10.3), and each cluster
of copies 1 and 2 first tries the place of its counterpart in copy 0. The
peak fell to 4,495 vote nets between rows 36 and 37 and 2,254 between
columns 94 and 95, and the vote wirelength to 412,000.

flow/promote_resets.py moves core_rst (9,797 LSR pins) and core_por (2,007)
onto globals through a DCCA, because nextpnr-ecp5 promotes a net only for
its clock pins (ecp5/globals.cc). It lowered the overuse by 2 to 5 %, but
flow/post_route.py does not follow a path through such a DCCA, so it is
allowed in diagnostic runs only.

## Runs

Runs A to H used the netlist of fe8fae2, seeds and routers as listed, with
the regions. Wirelength is the placer's figure after refinement, and the
clock figures are the placer's estimates in MHz.

| Run | Change tested | Wirelength | core / rx / tx | Router | Outcome |
|---|---|---:|---|---|---|
| A | old regions, select stages bound, router2, seed 1 | 1,432,722 | 27.7 / 59.2 / 63.4 | overused wires 206,271, then 233,012 | rising, stopped |
| B | old regions, router1, seed 2 | 1,417,772 | 26.6 / 59.2 / 63.4 | 329,166 of 345,326 arcs left after 50,000 iterations | stalled, stopped |
| C | A with the resets on globals | 1,420,874 | 27.4 / 59.2 / 63.4 | 204,213, then 227,566 | stopped |
| E | slab regions, router2, seed 1 | 1,381,520 | 36.0 / 55.7 / 82.2 | 198,920, 203,825, 216,407 | rising, stopped |
| F | no regions, diagnostic | 716,080 before legalisation | | | measurement only |
| G | slab regions, router1, seed 2 | 1,376,524 | 32.8 / 55.7 / 82.2 | 315,867 arcs left after 100,000 iterations | stalled, stopped |
| H | E with the resets on globals | 1,350,903 | 37.3 / 55.7 / 82.2 | 194,047, 194,629, 206,078 | stopped |

A run D with an earlier slab layout left 61 carry-chain cells of the host
copies outside their 5-column strips, so two copies were only 8 tiles
apart. Run E and later have the fix.

The sign-off runs on the netlist of 586c4af (78,176 logic cells, 93.5 %)
placed every seed:

| Seed | Wirelength | core / rx / tx | router1 arcs left |
|---:|---:|---|---|
| 1 | 1,336,494 | 35.49 / 58.20 / 82.24 | 285,992 after 278,000 iterations, 66 minutes |
| 2 | 1,325,485 | 38.31 / 58.20 / 82.24 | 285,414 after 290,000 iterations, 66 minutes |
| 3 | 1,370,695 | 39.49 / 58.20 / 82.24 | 301,027 after 172,000 iterations, 12 minutes |
| 4 | 1,336,295 | 38.70 / 58.20 / 82.24 | 302,842 after 161,000 iterations, 14 minutes |

router1 began with about 345,000 arcs on every seed. Seeds 3 and 4 were
stopped early to free cores for the other runs, and seeds 1 and 2 after 66
minutes of routing, when the arcs left fell by about 1,150 in every 10,000
iterations and each 1,000 iterations took 15 to 70 s. pnr.sh then ran its checks on the stopped runs,
and report_seeds.py failed all four:

```
1     FAIL
      status 1
      nextpnr FAIL exit 143: no ERROR line
      timing FAIL summary.txt
      utilization FAIL util.txt
      crossings FAIL cdc.txt
      hold FAIL hold.txt
report_seeds: the committed seed 1 did not pass
```

The floorplan, votes and pins lines passed. report_votes.py on seed 1
counted 9,564 vote nets with 410,082 tiles of wire against 927,305 for the
other nets, and at most 4,481 vote nets across one row boundary (rows 36
and 37). The first run of report_seeds.py rejected the checks files for
their votes line, which it did not know, and it now expects it.

scripts/check_floorplan.py on the pre-route placement of seed 1 finds all 79
groups at least 10 tiles apart. That placement is drawn in
runs/pnr-10-placement.png.

## What Limits the Image

With the regions the placement needs about 1.35 million tiles of wire, about
70 % of the device's wires in each direction, and in router2's second
iteration demand exceeds supply in almost every wire class (H02 98 %, H06
121 %, V06 100 %, V02 110 % on run E). The same netlist placed without
regions reaches 0.72 million before legalisation, so the regions about
double the wire, and with the 10-tile separation the votes cannot fall much
below 0.3 million. The host copies alone carry 2,205 vote nets. The image
needs fewer vote nets between copies or a lower fill before it can route;
neither is a change of the flow scripts. This is the third layout of the
triplicated image with its regions that does not route (Place and Route 08
at 76 % of the logic cells, 09 and this one at 94 %).

## Not Checked

No run routed, so there is no routed timing, hold, crossing or pin result
and no bitstream. The router2 runs were stopped after two or three
iterations, each of 10 to 20 minutes. The reset globals were not checked by
the post-route script. The static placer without regions was not run to
the end of its legalisation.
