# Place and Route 07: Registered Room Tests and Broadcast

On commit 1a8e66d (runs/pnr-06-handshake.md) the failing core_clk paths
ended at a lane controller copy's wait-count restart, from the output
FIFO's free count and from the register file's band-table broadcast, and
the failing rx_sclk paths ran from a receiver's word compares into its
gearbox fill count. Commit de9d522 takes the two room tests into registers
of the controller copies, registers the broadcast in each lane before its
band compare, and registers the word compares with the word. The commit
was placed and routed with `flow/pnr.sh` (static placer, router1, no copy
regions), seeds 2, 3 and 4 side by side.

## Runs

| Run | Outcome |
|---|---|
| seed 2 | placed; router1 stalled: 59,425 arcs left after 404,000 iterations and 4,044 s, 60,763 after 411,000 and 5,950 s; stopped by hand |
| seed 3 | routed, 4,176 s of routing, every report written |
| seed 4 | routed, 1,799 s of routing, every report written |

The netlist packs into 63,874 logic cells (76.4 %), 56,566 flip-flops, 181
block RAMs and 104 multipliers, 966 logic cells more than 1a8e66d. Most of
them are the reciprocal table reads of the predictors: each lane's
broadcast register now feeds its own predictor, where before synthesis had
merged the eight lanes' band-table registers and shared one table read.

## Clocks

Routed Fmax in MHz, with the placer's estimates in brackets:

| Clock | Constraint | 1a8e66d seed 3 | de9d522 seed 3 | de9d522 seed 4 |
|---|---:|---:|---:|---:|
| core_clk | 75 | 66.22 | 71.98 (54.37) | 59.28 (41.82) |
| rx_sclk | 100 | 99.60 | 93.89 (70.73) | 99.33 (81.65) |
| tx_sclk | 100 | 131.18 | 119.05 (114.39) | 120.93 (106.60) |
| osc_clk | 25 | 99.63 | 107.43 | 106.67 |
| spi_sck | 10 | 113.22 | 100.62 | 95.55 |

core_clk and rx_sclk still miss. The routed checks of both seeds:

| Check | Seed 3 | Seed 4 |
|---|---|---|
| Crossings (check_cdc.py) | pass | pass |
| Hold (check_hold.py) | pass, 112,063 endpoints, 0.305 ns | pass, 112,053 endpoints, 0.305 ns |
| Pins (check_lpf.py) | pass, 32 ports | pass, 32 ports |
| Floorplan (check_floorplan.py) | fail, 42 problems, no copy regions | fail, no copy regions |

## Failing endpoints

From setup.json of each run:

| | 1a8e66d seed 3 | de9d522 seed 3 | de9d522 seed 4 |
|---|---:|---:|---:|
| core_clk failing endpoints | 138 | 49 | 690 |
| core_clk worst slack | -1.77 ns | -0.56 ns | -3.54 ns |
| paths starting in the packetizer's core copies | 1 | 43 | 516 |
| paths starting in a lane's controller | 3 | 3 | 159 |
| paths starting in a lane's coder or register file | 133 | 0 | 3 |
| rx_sclk failing endpoints | 1 | 5 | 1 |
| rx_sclk worst slack | -0.04 ns | -0.65 ns | -0.07 ns |

The room and broadcast paths are gone on both seeds. What is left on seed 3
is the packetizer's pop of a lane's output word, which reaches the lane in
the cycle of the decision in two places: the output FIFO's two-word output
stage, and the controller's count of popped words (the balance behind the
lane's own word count):

```
 0.46 packetizer.core_2.state ...Q                        (112,64)
 4.13 packetizer.lane_select ...                          (109,41)
 6.77 packetizer.lane_valid ...                           (107,60)
 8.29 packetizer.core_action_vote ... pop                 (107,60)
12.03 lane[4].lane.coder.fifo.out_load ...                (122,27)
      -> lane[4].lane.coder.fifo output stage ... DI       slack -0.56 ns
```

Seed 4 has the same forms, worse placed: the lane selection of the
packetizer lies 22 columns from its core copies, and one controller copy of
lane 3 lies 36 columns and 47 rows from its vote, which the copy regions
would prevent. The rx_sclk paths on both seeds run from a receiver's delay
target through the end count of the delay sequence (a multiply by four and
an add) into the line states, -0.65 ns on seed 3. The near-lossless loop
keeps two failing endpoints on seed 3 (-0.18 ns) and four on seed 4.

The placement of seed 3 is runs/pnr-07-placement.png.

## Next steps

The pop needs a registered form: a lane's output stage can offer its
second word, so that the packetizer pops from the previous cycle's
decision, and the balance can count pops a cycle late. The delay sequence's
end count can be registered when the target is taken, because the sequence
runs at least 19 cycles before it is compared. The copy regions would keep
every copy near its vote.

## Not checked

No copy regions. Seed 2 did not finish routing. The netlist was checked in the testbenches before the runs
(tb/run.py ci, 30 passed; the default fault set, runs/fault-injection.md,
section 8; full 64-line segments, runs/full-segment.md), not as routed.
