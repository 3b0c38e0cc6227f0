# Place and Route 05: Registered Read-Ahead Pop

The routed image of runs/pnr-04-routed.md failed core_clk on paths from the
lane controller's voted action through the read-ahead back into its next
state, and on the read-ahead registers loaded from that action in the same
cycle. Commit 40c0a7c registers the pop before it moves the read-ahead pair
and charges a popped word's double-bit error from each copy's own pop. This
run places and routes that commit with `flow/pnr.sh` (static placer,
router1, no copy regions), seeds 1 and 2 side by side. The output FIFO
change of commit 9f92c4f came later and is not in this netlist.

## Runs

| Run | Netlist | Outcome |
|---|---|---|
| seed 1 | 40c0a7c | placed; router1 cleared its arcs far more slowly: 214,767 left after 110,000 iterations, 203,497 after 168,000 iterations and 57 minutes; stopped by hand when seed 2 had finished |
| seed 2 | 40c0a7c | routed: 3,200 s of routing, every report written |

The netlist packs into 62,125 logic cells (74 %), 55,466 flip-flops, 181
block RAMs and 104 multipliers, 346 logic cells more than f1db121.

## Clocks

The placer's estimates and the routed figures of seed 2, against the routed
run of f1db121 (pnr-lock2):

| Clock | Constraint | Estimate, seed 1 | Estimate, seed 2 | Routed, seed 2 | f1db121 routed |
|---|---:|---:|---:|---:|---:|
| core_clk | 75 MHz | 40.97 | 40.26 | 53.21 | 46.27 |
| rx_sclk | 100 MHz | 65.36 | 63.82 | 83.35 | 85.17 |
| tx_sclk | 100 MHz | 136.86 | 105.51 | 122.74 | 112.49 |
| osc_clk | 25 MHz | 67.05 | 84.85 | 96.88 | 80.14 |
| spi_sck | 10 MHz | 79.78 | 71.72 | 92.92 | 71.07 |

core_clk and rx_sclk still miss. The routed checks of seed 2 are below.

| Check | Result |
|---|---|
| Crossings (check_cdc.py) | pass: 1,404 crossings and 132 input paths |
| Hold (check_hold.py) | pass: 110,080 endpoints, worst slack 0.336 ns |
| Pins (check_lpf.py) | pass: 32 ports |
| Floorplan (check_floorplan.py) | fail: 42 problems, no copy regions |

## Failing endpoints

From setup.json of seed 2 against pnr-lock2 (commit f1db121), core_clk at
75 MHz:

| | f1db121 | 40c0a7c, seed 2 |
|---|---:|---:|
| Failing endpoints | 4,918 | 3,039 |
| Worst slack | -8.28 ns | -5.46 ns |
| Paths starting in the lane controllers | 1,570 | 119 |
| Paths starting in the packetizer's core copies | 2,672 | 2,777 |
| Endpoints in the read-ahead registers | 701 | 0 |
| Endpoints in the coders | 996 | 523 |
| Endpoints in the lane controllers | 2,691 | 2,177 |
| Endpoints in the predictors | 61 | 56 |
| Worst slack in the predictors | -1.58 ns | -1.16 ns |

The loop through the read-ahead is gone. Almost every failing path now
starts in the packetizer's core copies and crosses the die into a lane in
the same cycle, in three forms:

```
 0.46 packetizer.core_0.state ...Q                        (100,87)
 6.07 lane[2].lane.ctrl.desc_pop ...F                     (107,84)
11.99 lane[2].lane.ctrl.copy_2.n_ ...F                     (30,47)
17.37 lane[2].lane.ctrl.push ...F                         (105,38)
      -> packetizer.lane_pending ... CE                    slack -5.46 ns

 1.39 lane[2].lane.ctrl.desc_valid ...F                    (32,42)
 7.81 lane[2].lane.ctrl.packet_double ...F                (105,77)
16.05 lane[2].lane.ctrl.copy_0.restart ...F                (29,39)
      -> lane[2].lane.ctrl.copy_0.wait_count ... LSR       slack -4.21 ns

 7.72 packetizer.core_1.pop ...F                          (110,74)
12.87 lane[2].lane.coder.fifo.read_issue ...F              (92,45)
      -> lane[2].lane.coder.fifo.memory ... ADB6           slack -2.47 ns
```

The descriptor pop returns through the controller's next state and its
push into the packetizer's lane record; the descriptor's valid flag goes to
the packetizer and returns as the lost-packet cause (`packet_double`) into
the controller's next state; and the pop reaches the output FIFO's read
pipeline. The third form is what commit 9f92c4f removes, after this run:
the pop now moves only a two-word output stage. rx_sclk has 46 failing
endpoints (worst -2.00 ns), all on the receiver's start logic and the input
FIFO's write side; tx_sclk has none.

The placement of seed 2 is runs/pnr-05-placement.png.

## Next steps

Register the descriptor pop and the descriptor valid flag at the lane
boundary, and take the lost-packet cause into the controller from a
register, so that no packetizer decision reaches a lane's next state in its
own cycle; then place 9f92c4f with those changes. The rx_sclk paths run
from a register that synthesis shares between lanes into the receiver's
start logic, and need the same kind of register at the lane.

## Not checked

The run has no copy regions. Seed 1 did not finish routing, so only one
seed of this netlist was routed. The output FIFO change of 9f92c4f was not
placed.
