# gokarna-hsi

Radiation-tolerant compression image for a small-satellite hyperspectral
imager, on a Lattice LFE5U-85F, speed grade 7, CABGA554. Eight LVDS taps of
80 pixels by 160 bands of 14-bit samples at 1,600 lines/s are compressed as
independent CCSDS 123.0-B-2 images (three previous bands, closed-loop
near-lossless quantizer under per-band error limits, sample-adaptive coder)
in segments of 64 lines and sent as packets with a trailer over an
eight-pair LVDS downlink.

The design is described in doc/specification.rst, the ports and registers in
doc/interface.rst, and the review findings with their tests in
doc/design_review.rst. The NumPy reference model is in model/.

## Test command

```
make test
```

It lints the RTL, runs the model's tests, checks that every project check
fails on a bad input, runs the unit and short top-level testbenches against
the model, synthesizes the whole image, checks the triplicated copies and the
pins, packs the netlist for the device and plants faults from
tests/mutations.csv that the checks must catch. `.ci/run` installs what is
missing and calls it. Checks that fail today are listed with their reasons
in tests/known_misses.txt; a listed failure is reported and does not stop the
run, while an unlisted failure, or a listed check that passes, does.

Runs outside CI:

| Target | What it does |
|---|---|
| `make ooc-pred` | predictor alone, out of context, seeds 1 and 2 |
| `make pnr SEED=n` | full place and route of one seed (static placer, router1, no copy regions) with every routed check; `PNR_PLACEMENT=placed.json` routes a kept placement again |
| `make pnr-regions SEED=n` | the same with the copy regions of flow/floorplan.py and the heap placer |
| `make pnr-seeds` | seeds 1 to 4 side by side, committed seed and one other must pass |
| `make full-segment` | 64-line segments of all eight taps against the model |
| `make coverage` | line coverage of every bench, at least 90 % of the RTL lines |
| `make smoke` | lossless scenario on the synthesized netlist (SEG_LINES 4) |
| `python3 tb/run.py top-x` | four-state run of the elaborated image in Icarus |
| `make model` | model check of the packet protocol (Debian package rumur) |
| `python3 tb/fault/run_fault.py --full` | four flips of every triplicated flip-flop bit |
| `make release` | all of the above from a clean clone (flow/release.sh) |

## Status

Figures are from the commits named in each record under runs/. The list
below gives the state of the main branch as of the commit that last changed
this file.

Met:
- The model codes and decodes every synthetic cube within its band limits,
  lossless and near-lossless; a full eight-tap segment codes in 8.5 s
  (model/README.md). Compression ratios: runs/compression-ratios.md.
- The predictor, coder and SECDED codec match the model bit for bit in their
  unit benches at 160 and 176 bands.
- The top-level bench matches the model byte for byte on all eight taps in
  every short scenario but pll-unlock, including raw and incompressible data
  at the full line rate without truncation, a short line, a long line, each
  domain reset alone, double-bit errors in a RAM word and in a line header,
  and delay settings written during an rx reset (runs/top-level-bench.md;
  39 runs on commit 013c054 in runs/coverage.md).
- Full 64-line segments of all eight taps match the model byte for byte in
  lossless, raw and incompressible runs at the full line rate, last on
  commit de9d522 (runs/full-segment.md).
- The RTL lines are 96.2 % covered by the benches (runs/coverage.md), the
  lossless scenario passes on the synthesized netlist (runs/netlist-smoke.md,
  RTL of 11dec86), and the four-state run shows no unknown output after
  reset (runs/four-state.md).
- The image packs into 63,874 of the 83,640 logic cells (76.4 %), 56,566
  flip-flops, 181 block RAMs and 104 multipliers on commit de9d522
  (runs/pnr-07-room.md), from 99.6 % before the area round
  (runs/synth-03-area.md); the copies of every triplicated group stay
  separate through synthesis.
- The packet ordering and replay protocol passes its model check
  (runs/model-check.md).
- `.ci/run` passes from a clean clone with an empty HOME in 19 min 19 s on
  commit 3c9a995 (runs/ci.md).
- The image places and routes on the device: utilization per unit, the Fmax
  of every clock, the worst paths, and routed crossing (1,404 crossings),
  hold and pin checks that pass are recorded for each routed run, last for
  de9d522 on seeds 3 and 4 (runs/pnr-07-room.md, worst hold slack
  0.305 ns over 112,063 endpoints). tx_sclk, osc_clk and spi_sck are met
  on every routed run.
- Every lane's descriptor handshake with the packetizer is checked in
  every top-level run (tb/top/handshake_monitor.sv, runs/top-level-bench.md).

Open (see also section 14 of the specification, section 5 of the design
review and tests/known_misses.txt):
- core_clk misses 75 MHz and rx_sclk misses 100 MHz. On commit de9d522
  core_clk reaches 71.98 MHz on seed 3 with 49 failing endpoints (worst
  -0.56 ns) and 59.28 MHz on seed 4, and rx_sclk 93.89 and 99.33 MHz
  (runs/pnr-07-room.md). The remaining core paths are the packetizer's pop
  of a lane's output word, which reaches the lane's output stage and its
  popped-word count in the cycle of the decision, and the rx_sclk paths run
  through the end count of a receiver's delay sequence. The routed images
  went from 46.27 MHz (f1db121, runs/pnr-04-routed.md) through 53.21,
  59.66 and 66.22 MHz (runs/pnr-05-readahead.md, runs/pnr-06-handshake.md)
  as paths between units were registered. router1 stalled on seed 1 of
  40c0a7c and 1a8e66d and on seed 2 of de9d522.
- The image is placed without the copy regions, in which the placer stops
  in every layout tried (runs/pnr-02-floorplan-fixes.md), so the floorplan
  check fails and the copies of a group may lie far apart.
- The predictor alone routes at 85.5 and 92.1 MHz out of context on seeds 1
  and 2 against the 100 MHz aim, and meets 75 MHz (commit 78366fb,
  runs/predictor-ooc.md). In the routed image of de9d522 it keeps two
  failing endpoints on seed 3, worst -0.18 ns (runs/pnr-07-room.md).
- Segments open at a PLL loss of lock get no closing trailer.
- The row buffer, neighbour store and band state have no scrub walk, and the
  packet FIFO has none; FIFO pointers, the read-ahead count, the lane's
  band-table register and the receiver's input registers and line states
  are not triplicated.
- The same band-count bit upset in two lane controller copies drives the
  predictor into a neighbour-store hazard that the hardware does not
  detect (specification, section 14, point 13).
- A segment that the coder fails to close is counted short by the output
  FIFO words waiting outside the RAM (up to four), which are charged to the
  next segment; no scenario covers it (specification, section 14, point 12).
- The copies of each triplicated group share one vote, and the host,
  lane-controller and packetizer copies now also share next-value logic
  formed once from it; the scrub walks, FIFO pointers, time-stamp counter
  and the packetizer's reset synchronizers are single copies (design
  review, findings C1 to C3, R3, R4 and R6).
- The 176-band image packs into 73.7 % of the logic cells with 181 block
  RAMs on commit 7e839d5 (runs/synth-03-area.md), but was neither placed nor
  run at full length.
