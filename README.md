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
this file. The RTL figures of this round come from commit 9ad75d5
(runs/synth-05-area.md, runs/fault-injection.md section 11,
runs/full-segment.md, runs/pnr-09-regions.md); the commits after it change
only testbenches, flow scripts and documents.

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
- The image fits the device. At 160 bands it synthesizes to 76,330 LUTs,
  62,043 flip-flops, 183 block RAMs and 104 multipliers and packs into
  78,524 logic cells (93.9 %); at 176 bands 76,883 LUTs and 79,077 logic
  cells (94.5 %). The copies shed the logic that did not depend on their
  own vote, and the flow no longer lets the packer add a CCU2C at each end
  of every carry chain (runs/synth-05-area.md, from 99,067 cells, 118 %).
- The default fault-injection set passes 3,989 of 4,000 runs with the 11
  listed misses: every bit of one copy of every group, one-cycle forces of
  the votes inside the copies, the registers that left the copies, the
  walks in every step, single and double RAM bits, and 518 datapath flips
  (runs/fault-injection.md, section 11).
- Full 64-line segments of all eight taps match the model byte for byte in
  the lossless, raw and incompressible runs at the full line rate on commit
  9ad75d5, with the same packet counts as before (runs/full-segment.md).
- The top-level bench matches the model on all eight taps in every short
  scenario, 50 of 50 CI tests on commit 9ad75d5, with the handshake and
  port monitors in every run. Outside CI, lock-upset, pll-unlock,
  reset-rx-first and its planted twin pass on that RTL, and stamp-upset
  passes: a single flip of a lane's time codeword is corrected in the
  trailer, a double flip sends that trailer with a complemented CRC and
  again marked, and a counter flip in one supervisor copy is masked (runs/top-level-bench.md). A core reset in any of the eight
  cycles after the pop of a closing trailer no longer sends it twice
  (unit-lock-record, in CI; review finding L2).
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
- `.ci/run` passes from a clean clone with an empty HOME in 1,559 s on
  commit 7323a24, over the twenty-minute aim because synthesis of the whole
  image takes most of it; pack now passes (runs/ci.md).
- The lossless scenario passes on the synthesized netlist of the reduced
  image, and its planted byte is caught (`make smoke`,
  runs/netlist-smoke.md).
- The four-state run (`tb/run.py top-x`) shows no unknown on a control
  output after reset on the RTL of 9ad75d5 (45,411 output samples), and
  its planted unknown is caught (runs/four-state.md).

Open (see also section 14 of the specification, the design review and
tests/known_misses.txt):
- No clock is known to be met on the triplicated image. With the copies bound to
  the regions of specification section 10.3 the image places, with placer
  estimates of 35.96 MHz on core_clk, 55.67 MHz on rx_sclk and 82.24 MHz on
  tx_sclk, but neither router converges. router2 leaves about 200,000 wires
  overused after each of its first two iterations, and router1 had 316,000 of
  345,000 arcs left after 101,000 iterations on seed 2. The placement's half-perimeter
  wirelength is 1.38 million tiles, about 70 % of the wires that the device
  offers in each direction, and 0.41 million of it is the 9,564 vote nets
  between copies. A placement without regions reaches 0.72 million before
  its legalisation, which does not finish at 94 % with either placer
  (runs/pnr-09-regions.md). So no floorplan, crossing or hold check has
  passed on a routed image. The last routed image, of commit de9d522
  before the voters moved into the copies, reached 71.98 MHz on core_clk
  and 93.89 MHz on rx_sclk without regions (runs/pnr-07-room.md).
- The predictor alone routes at 85.26 and 98.38 MHz out of context on seeds
  1 and 2 against the 100 MHz aim, and meets 75 MHz (runs/predictor-ooc.md,
  run 21).
- A double-bit error in an output FIFO word that leaves after its segment's
  descriptor is charged to the next segment (listed miss
  lane-ram2-outfifo_tail). A double-bit error in all three band-table
  copies of one word, outside the single-upset model, is neither reported
  nor repaired (listed miss host-table2-voted-flagged).
- Nine of 518 datapath flips of the lane spoil more than the segment they
  hit: the output FIFO's read-pipeline valid flags and the coder's word
  count misframe later segments without a flag, two coder flags stall the
  lane until the time-out, and two input FIFO flags add a truncated segment
  (runs/fault-injection.md, sections 10 and 11; listed misses datapath-*).
- The review of this round (design review, section 7) leaves finding A2
  open: the trailer of a segment that lost a packet at a tx reset does not
  correct a single upset of its time word.
- Each consumer vote is a single point for its consumer, and a few control
  registers remain single copies (specification, section 14, points 2, 3
  and 10, and the single-copy tables of section 10.1). The lane
  controller's wait count is stepped by each copy without a vote, so an
  upset stays in its copy until the next restart.
- The I/O budgets rest on assumed figures: a DELAYF step of 25 ps for
  which no data sheet figure was found, the sensor's edge spread and
  jitter, the board skews and the drift.
- Not run on the current RTL: coverage and `run_fault.py --full`.

## Known Issues

The known misses, each with its reason, are in tests/known_misses.txt, and
the open points of the design in section 14 of the specification. The
largest are listed under Open above.
