# Place and Route 06: Registered Packetizer Handshake

The routed image of runs/pnr-05-readahead.md failed core_clk almost only on
paths that start in the packetizer's core copies and reach a lane in the
same cycle. Commit 9f92c4f let the packetizer's pop move only a two-word
output stage of the output FIFO. Commit 1a8e66d registers the descriptor
pop and the lost-packet pulse in the packetizer's core copies and again in
each lane controller copy, makes `desc_valid` a controller register, and
takes the receivers' shared line-sync rise and idle flag into a register
in each receiver. Both commits were placed and routed with `flow/pnr.sh`
(static placer, router1, no copy regions), with the seeds run side by side.

## Runs

| Run | Netlist | Outcome |
|---|---|---|
| pnr-160-seed2 | 9f92c4f | routed, 3,534 s of routing, every report written |
| fix seed 1 | 1a8e66d | placed; router1 left 168,182 arcs after 272,000 iterations and 3,983 s; stopped by hand |
| fix seed 2 | 1a8e66d | routed, 4,363 s of routing |
| fix seed 3 | 1a8e66d | routed, 3,417 s of routing |

Seed 1 stalled in the router on 40c0a7c too (runs/pnr-05-readahead.md).
The netlist of 1a8e66d packs into 62,908 logic cells (75.2 %), 56,194
flip-flops, 181 block RAMs and 104 multipliers, 192 flip-flops more than
9f92c4f: four in each lane controller copy, sixteen in each packetizer core
copy and six in each receiver.

## Clocks

Routed Fmax in MHz. The placer's estimates are in brackets.

| Clock | Constraint | 40c0a7c seed 2 | 9f92c4f seed 2 | 1a8e66d seed 2 | 1a8e66d seed 3 |
|---|---:|---:|---:|---:|---:|
| core_clk | 75 | 53.21 | 59.66 (42.69) | 62.62 (48.33) | 66.22 (49.59) |
| rx_sclk | 100 | 83.35 | 93.40 (79.58) | 93.35 (83.40) | 99.60 (81.65) |
| tx_sclk | 100 | 122.74 | 104.79 (93.24) | 113.26 (106.77) | 131.18 (127.98) |
| osc_clk | 25 | 96.88 | 92.28 | 108.58 | 99.63 |
| spi_sck | 10 | 92.92 | 81.30 | 89.88 | 113.22 |

core_clk and rx_sclk still miss on every run. The routed checks pass on all
three routed runs, and the floorplan check fails as before, because the
copy regions are not used.

| Check | 9f92c4f seed 2 | 1a8e66d seed 2 | 1a8e66d seed 3 |
|---|---|---|---|
| Crossings (check_cdc.py) | pass | pass | pass, 1,404 crossings and 132 input paths |
| Hold (check_hold.py) | pass, 111,138 endpoints, 0.336 ns | pass, 111,521 endpoints, 0.336 ns | pass, 111,529 endpoints, 0.305 ns |
| Pins (check_lpf.py) | pass | pass | pass |
| Floorplan (check_floorplan.py) | fail, no copy regions | fail, 42 problems | fail, 42 problems |

## Failing endpoints

From setup.json of each run, core_clk at 75 MHz and rx_sclk at 100 MHz:

| | 40c0a7c seed 2 | 9f92c4f seed 2 | 1a8e66d seed 2 | 1a8e66d seed 3 |
|---|---:|---:|---:|---:|
| core_clk failing endpoints | 3,039 | 1,585 | 195 | 138 |
| core_clk worst slack | -5.46 ns | -3.43 ns | -2.64 ns | -1.77 ns |
| paths starting in the packetizer's core copies | 2,777 | 1,436 | 11 | 1 |
| paths starting in a lane's coder | not listed | not listed | 181 | 98 |
| paths starting in the register file copies | not listed | 40 | 0 | 35 |
| endpoints in the lane controllers | 2,177 | 1,280 | 190 | 135 |
| endpoints in the predictors | 56 | 31 | 2 | 1 |
| rx_sclk failing endpoints | 46 | 20 | 4 | 1 |
| rx_sclk worst slack | -2.00 ns | -0.71 ns | -0.71 ns | -0.04 ns |

On 9f92c4f the worst path was still the descriptor pop into the lane's
descriptor time stamp (`desc_time` clock enable, -3.43 ns). On 1a8e66d no
path from the packetizer reaches a lane controller. The remaining core
paths end at a controller copy's wait count, which is cleared through its
reset input by the copy's restart term, in two forms:

```
 0.46 lane[1].lane.coder.fifo.write_pointer ...Q          (122,76)
 4.45 ... free count carry chain                           (122,69)
 7.30 lane[1].lane.ctrl.in ... room compare               (81,62)
11.45 lane[1].lane.ctrl.copy_0.restart                     (48,61)
      -> lane[1].lane.ctrl.copy_0.wait_count ... LSR       slack -2.64 ns

 0.46 host.copy_0.state ...Q                               (82,15)
 5.70 lane[1].lane.ctrl.in ... band-table compare          (42,45)
12.09 lane[1].lane.ctrl.copy_1.restart                     (59,65)
      -> lane[1].lane.ctrl.copy_1.wait_count ... LSR       slack -1.77 ns
```

The first is the output FIFO's free count, formed from its pointers and
compared for the room tests in the same cycle. The second is the register
file's voted band-table broadcast, which crosses the die to every lane's
band compare. The worst rx_sclk paths run from a receiver's word register
through the word compares and the start of a setting to the gearbox fill
count. The few other failing paths are the packetizer's pop into the output
stage (-0.32 ns), the near-lossless loop (-0.28 ns) and the packetizer's
tx-reset synchronizer into the scan decisions (-0.28 ns).

The placement of 1a8e66d seed 3 is runs/pnr-06-placement.png.

## Next steps

Take the two room tests into registers of the controller copies, register
the band-table broadcast in each lane before its compare, and register the
receiver's word compares with the word. Commit de9d522 makes those
changes.

## Not checked

The runs have no copy regions. Seed 1 of 1a8e66d did not finish routing.
The changes of this record were checked in the testbenches before the runs
(tb/run.py ci, the default fault set of runs/fault-injection.md, section 8),
not on the routed netlists.
