# gokarna-hsi

Radiation-tolerant compression image for a small-satellite hyperspectral
imager, on a Lattice LFE5U-85F, speed grade 7, CABGA554. Eight LVDS taps of
80 pixels by 160 bands of 14-bit samples at 1,600 lines/s are compressed as
independent CCSDS 123.0-B-2 images (three previous bands, closed-loop
near-lossless quantizer under per-band error limits, sample-adaptive coder)
in segments of 64 lines and sent as packets with a trailer over an
eight-pair LVDS downlink. Control state, the register file and the scrub
logic are triplicated with a voter in every copy, every block RAM has
SECDED with a scrub walk, and every fault ends its segment flagged and
resumes at the next boundary.

The design is described in doc/specification.rst, everything seen at the
ports and registers in doc/interface.rst, and the review findings with
their tests in doc/design_review.rst. The NumPy reference model is in
model/.

## Building the Image

The flow needs Yosys with read_slang, nextpnr-ecp5 with the Trellis
database, ecppack, Verilator, Icarus Verilog and Python 3 with NumPy.
`.ci/run` installs the missing packages and runs the test command.

| Command | Result |
|---|---|
| `make synth` | netlist build/synth-160/hsi_top.json (`NBANDS=176` for the 176-band variant) |
| `make pack` | packs the netlist for the device and checks every resource |
| `make pnr-regions SEED=n` | places and routes one seed with the triplicated copies fixed in their regions into build/pnr-160-seed&lt;n&gt;-regions and runs the routed checks (timing, hold, crossings, pins, floorplan), listed in checks.txt |
| `make bitstream SEED=n` | build/pnr-160-seed&lt;n&gt;-regions/hsi_top.bit with ecppack, from a run of that seed that passed every check |
| `make pnr-diagnostic SEED=n` | diagnostic run without the regions into build/pnr-160-seed&lt;n&gt;, which fails its regions and floorplan checks; `PNR_DIAGNOSTIC=1` adds `--timing-allow-fail` |

The bitstream is loaded over JTAG or written to the configuration flash
with the board's own programmer. Synthesis of the whole image takes about
30 minutes and a place-and-route run one to three hours on one core.

## Interfaces

The register map, the SPI frame, the packet and trailer formats and the
downlink framing are in doc/interface.rst. The pins are fixed in
constraints/hsi.lpf and derived in section 12 of the specification. The
banks are below.

| Bank | Side | VCCIO | Signals and pins |
|---|---|---|---|
| 0 | top | 3.3 V | SPI (SCK A12, CS_n C10, MOSI B10, MISO A10), reset_n E10, PPS D10, interrupt A11 |
| 1 | top | 3.3 V | 25 MHz oscillator D13, status outputs B13, B14, A14, A15 |
| 3 | right | 2.5 V | downlink clock H24, frame K25, data L25, N26, P23, R23, V23, W23, T24, P25 (LVDS outputs) |
| 6 | left | 2.5 V | sensor clock H3, line sync K2, taps L2, N1, P4, R4, V4, W4, T3, P2 (LVDS inputs, 100 ohm termination) |

## Clocks and Resets

The PLL takes the 25 MHz oscillator to the core clock and the downlink edge
clock (specification, section 8.1). The domains are below.

| Domain | Source | MHz | Logic |
|---|---|---:|---|
| osc | oscillator | 25 | supervisor, monitors, time-stamp counter |
| core | PLL CLKOP | 75 | lanes, packetizer core side, register file |
| tx_eclk, tx_sclk | PLL CLKOS, ECLKSYNCB, CLKDIVF | 200, 100 | downlink ODDRX2F cells, packetizer tx side |
| rx_eclk, rx_sclk | sensor clock, ECLKSYNCB, CLKDIVF | 200, 100 | IDDRX2F cells, receivers, input FIFO write side |
| spi | SCK | 10 | SPI shift register |

Every domain reset is asserted asynchronously and released in its own
domain. After power-on the supervisor releases tx and core once the PLL has
locked, and rx once the sensor clock has run for 100 us (section 8.3).
RESET_CMD resets one domain alone, and section 8.5 gives what that does to
traffic in flight. Every crossing is listed with its synchronizer in
section 8.2 and constraints/crossings.txt.

## Floorplan

The three copies of every triplicated group are fixed in separate regions
before placement (flow/floorplan.py, specification section 10.3). Every
state bit of a copy is read by the voters of all three copies, so the
copies are thin slabs 10 tiles apart: two tiers of slabs seven logic rows
high for the lanes, the supervisor, the frame counter and the packetizer,
and three column strips at the right side for the register file. No
placement with these regions has finished routing. The placement of the
current image with its regions, taken before routing, is drawn in
runs/pnr-10-placement.png (scripts/plot_placement.py), and every group's
copies are at least 10 tiles apart there.

![Placement with the copy regions](runs/pnr-10-placement.png)

## Test Command

```
make test
```

It lints the RTL, runs the model's tests, checks that every project check
fails on a bad input, runs the unit and short top-level testbenches against
the model, synthesizes the whole image, checks the triplicated copies and the
pins, packs the netlist for the device, checks every clock crossing of the
packed netlist against constraints/crossings.txt and plants faults from
tests/mutations.csv that the checks must catch. `.ci/run` installs what is
missing and calls it. Checks that fail today are listed with their reasons
in tests/known_misses.txt; a listed failure is reported and does not stop the
run, while an unlisted failure, or a listed check that passes, does.

Runs outside CI:

| Target | What it does |
|---|---|
| `make ooc-pred` | predictor alone, out of context, seeds 1 and 2 |
| `make pnr-seeds` | seeds 1 to 4 side by side with the copy regions, committed seed and one other must pass every check |
| `make full-segment` | 64-line segments of all eight taps against the model |
| `make coverage` | line coverage of every bench, at least 90 % of the RTL lines |
| `make smoke` | lossless scenario on the synthesized netlist (SEG_LINES 4) |
| `python3 tb/run.py top-x` | four-state run of the elaborated image in Icarus |
| `make model` | model check of the packet protocol (Debian package rumur) |
| `python3 tb/fault/run_fault.py` | the default fault-injection set; `--full` flips every triplicated bit four times |
| `python3 tb/run.py top --scenario first` | each domain reset alone, with an access at every port in the first cycle after it |
| `python3 tb/run.py top --scenario lock-upset,pll-unlock,stamp-upset` | fault actions at a loss of lock and in the time-stamp codeword |
| `python3 tb/run.py top --scenario limit-last-word,rx-reset-start` | a size-limit cut of a segment's last word and rx resets at segment starts, 176 bands, two-line segments (specification, section 9.5) |
| `python3 tb/run.py io-eye` | delay sweep of one tap under jitter, with the calibration checked against the eye |
| `make release` | all of the above from a clean clone (flow/release.sh) |

## Status

Figures are from the commits named in each record under runs/. The list
below gives the state of the main branch as of the commit that last changed
this file. The RTL was last changed in commit 586c4af (the lane's close,
start and size-count fixes); its figures are in runs/lane-races.md,
runs/full-segment.md, runs/fault-injection.md section 12 and
runs/pnr-10-slabs.md. Commits after it change only the floorplan script,
documents and run records.

Met:
- The model codes and decodes every synthetic cube within its band limits,
  lossless and near-lossless; a full eight-tap segment codes in 8.5 s
  (model/README.md). Compression ratios: runs/compression-ratios.md.
- The predictor, coder and SECDED codec match the model bit for bit in their
  unit benches at 160 and 176 bands, the predictor's scrub walk cases
  included.
- Every copy of every triplicated group votes the three copies itself and
  forms its own next state, and every consumer has a vote of its own, 79
  groups in all (specification, section 10.1). check_tmr finds the three
  copies of each group in the netlist, as the group table lists them.
- Every block RAM has a triplicated scrub walk with corrected write-back
  (specification, section 3.4). The time stamp reaches the trailer as a
  SECDED codeword, and its counter is held in the supervisor copies.
- The image fits the device. At 160 bands it synthesizes to 75,884 LUTs,
  61,739 flip-flops, 183 block RAMs and 104 multipliers and packs into
  78,176 logic cells (93.5 %); at 176 bands 76,326 LUTs and 78,520 logic
  cells (93.9 %) (runs/lane-races.md).
- The lane event testbench (unit-lane-events, in CI, 16 bands) places
  every lane event in every cycle of a segment's close and start, and each
  ends its segment within 39 cycles with its cause and the exact size, a
  segment cut before its first sample with no samples (review findings B1
  to B4). The top-level scenarios limit-last-word and rx-reset-start pass
  at 176 bands (runs/lane-races.md).
- The default fault-injection set passes 3,988 of 3,998 runs with the 10
  listed misses (runs/fault-injection.md, section 12).
- Full 64-line segments of all eight taps match the model byte for byte in
  the lossless, raw and incompressible runs at the full line rate on commit
  586c4af, with the same packet counts as before (runs/full-segment.md).
- The top-level bench matches the model on all eight taps in every short
  scenario, all 36 runs of `tb/run.py top --scenario all` on the RTL of 586c4af,
  with the handshake and port monitors in every run: the resets of each
  domain with a port access in the first cycle after them, the losses of
  lock, the time-stamp upsets, the RAM and header double errors, and the
  two new lane race scenarios (runs/top-level-bench.md).
- Every clock crossing of the packed netlist is covered by a line of
  constraints/crossings.txt (`make crossings`, in CI), and the sign-off
  runs place with the copy regions and without `--timing-allow-fail`,
  which scripts/check_flow.py checks (review findings B5 to B7).
- The segments open at a PLL loss of lock get a closing trailer with cause
  5, frame and segment numbers keep rising through rx resets, and no port
  accepts a transfer while the logic behind it is in reset, with an access
  at every port in the first cycle after each domain's reset
  (runs/top-level-bench.md).
- The I/O timing budgets of the sensor and downlink sides are in sections
  12.7 to 12.9 of the specification, and the delay sweep of one tap lands
  425 ps inside the model eye on commit 9ad75d5 (runs/io-eye.md).
- The packet ordering and replay protocol passes its model check on commit
  9ad75d5 (runs/model-check.md, section 8).
- `.ci/run` passes from a clean clone with an empty HOME in 890 s on
  commit 23e76ae, within the twenty-minute aim (runs/ci.md).
- The lossless scenario passes on the synthesized netlist of 586c4af, and
  its planted byte is caught (`make smoke`, runs/netlist-smoke.md).
- The four-state run (`tb/run.py top-x`) shows no unknown on a control
  output after reset on the RTL of 586c4af (45,411 output samples), and
  its planted unknown is caught (runs/four-state.md).

Open (see also section 14 of the specification, the design review and
tests/known_misses.txt):
- The triplicated image does not route, so no clock, hold, crossing delay
  or floorplan check has passed on a routed image and there is no
  bitstream. This is the third layout with the copy regions that does not
  route (runs/pnr-08-regions.md at 76 % of the logic cells,
  runs/pnr-09-regions.md and runs/pnr-10-slabs.md at 94 %). On the RTL of
  586c4af the sign-off run (`make pnr-seeds`) places every seed with every
  pair of copies at least 10 tiles apart, with placer estimates of 35 to
  40 MHz on core_clk against 75, 58.20 MHz on rx_sclk and 82.24 MHz on
  tx_sclk against 100, but router1 does not converge: after 66 minutes seeds 1 and 2 had about
  285,000 of 345,000 arcs left, and the runs were stopped (runs/pnr-10-slabs.md). Every copy
  reads the state of the other two, so the vote nets take about 0.41 of
  the 1.35 million tiles of wire that the placement needs, about 70 % of
  the device's wires in each direction, twice the wire of a placement
  without regions; router2's overuse stays near 200,000 wires. The image
  needs fewer vote nets between copies or a lower fill. The last routed
  image, of commit de9d522 before the voters moved into the copies,
  reached 71.98 MHz on core_clk and 93.89 MHz on rx_sclk without regions
  (runs/pnr-07-room.md).
- The predictor alone routes at 85.26 and 98.38 MHz out of context on seeds
  1 and 2 against the 100 MHz aim, and meets 75 MHz (runs/predictor-ooc.md,
  run 21).
- A double-bit error in an output FIFO word that leaves after its segment's
  descriptor is charged to the next segment (listed miss
  lane-ram2-outfifo_tail). A double-bit error in all three band-table
  copies of one word, outside the single-upset model, is neither reported
  nor repaired (listed miss host-table2-voted-flagged).
- Eight of 516 datapath flips of the lane spoil more than the segment they
  hit: the output FIFO's read-pipeline valid flags and the coder's word
  count misframe later segments without a flag, and two coder flags and the
  predictor's last flag stall the coder until the time-out
  (runs/fault-injection.md, section 12; listed misses datapath-*). The
  input FIFO head flags can add a truncated segment (specification,
  section 14, point 3).
- Finding A2 of the design review, section 7, stays open: the trailer of a
  segment that lost a packet at a tx reset does not correct a single upset
  of its time word.
- Each consumer vote is a single point for its consumer, and a few control
  registers remain single copies (specification, section 14, points 2, 3
  and 10, and the single-copy tables of section 10.1). The lane
  controller's wait count is stepped by each copy without a vote, so an
  upset stays in its copy until the next restart.
- The I/O budgets rest on assumed figures: a DELAYF step of 25 ps for
  which no data sheet figure was found, the sensor's edge spread and
  jitter, the board skews and the drift.
- Not run on the RTL of 586c4af: coverage, `run_fault.py --full`, the
  delay sweep (`tb/run.py io-eye`, receiver unchanged since 9ad75d5), the
  protocol model check (`make model`, packetizer unchanged since 9ad75d5)
  and the predictor out of context (`make ooc-pred`).

## Known Issues

The known misses, each with its reason, are in tests/known_misses.txt, and
the open points of the design in section 14 of the specification. The
largest are listed under Open above.
