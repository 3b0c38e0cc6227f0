# Place and Route 04: The Image Routed

The static placement of the image of commit f1db121 (seed 1, without the
copy regions), on which router2 stalled at 13,000 overused wires
(runs/pnr-03-image.md), routes with router1. This is the first routed image.
It does not meet the requirement that the copies of each triplicated group
sit in separate regions, and it misses the core and receive clocks.

## How it was made

- Netlist: synthesis of commit f1db121 at 160 bands (the RTL of the image is
  unchanged since; later commits changed docs and flow scripts only), with
  the 422 copy-input buffers of flow/buffer_copy_inputs.py.
- Placement: nextpnr-ecp5 0.11, `--placer static`, seed 1, no pre-place
  script, written without routing (run place1 of runs/pnr-03-image.md, whose
  placement is runs/pnr-03-placement.png).
- Routing: the same placement fixed cell by cell with flow/lock_placement.py
  and routed with router1, `--timing-allow-fail`. With commit a81583d this is
  `PNR_PLACEMENT=<place1>/placed.json flow/pnr.sh <synth>/hsi_top.json <out> 1`;
  `make pnr` runs the placement and the routing in one go.

| Run | Router | Outcome |
|---|---|---|
| router2 on place1 | router2 | overused wires 96,594 at pass 1, least 13,051 at pass 12, 24,864 at pass 21; stopped by hand |
| router1 on place1 | router1 | routed: 277,328 arcs, 610,630 iterations, 173,029 rip-ups, 2,519 s of routing, 43 min in all, 2.9 GB |
| router1full | router1 | routed as above; the post-route script stopped on the predictor's registered multipliers, which it did not model, so no reports were written |
| pnr-lock1 | router1 | routed, every report written (commit a81583d); crossing check failed on a stale list |
| pnr-lock2 | router1 | the same routing (identical router log), with the per-unit paths of commit c7bfd19; the figures below are from this run |

The post-route script now times the multipliers' input and output registers
from the timing database (commit a81583d, checked against nextpnr by
scripts/check_post_route_selftest.py).

## Clocks

nextpnr-ecp5's figures after routing in pnr-lock2, beside the placer's
estimates and the first router1 run, whose routing differed slightly:

| Clock | Constraint | pnr-lock2 | router1 on place1 | Placer estimate | Result |
|---|---:|---:|---:|---:|---|
| core_clk | 75 MHz | 46.27 MHz | 46.56 MHz | 34.27 MHz | miss |
| rx_sclk | 100 MHz | 85.17 MHz | 84.47 MHz | 67.71 MHz | miss |
| tx_sclk | 100 MHz | 112.49 MHz | 113.13 MHz | 107.11 MHz | met |
| osc_clk | 25 MHz | 80.14 MHz | 78.80 MHz | 57.26 MHz | met |
| spi_sck | 10 MHz | 71.07 MHz | 70.27 MHz | 50.91 MHz | met |

The routed checks of pnr-lock2 are below. The crossing list named the
descriptor FIFO's Gray pointers by their names before the area round; with
the names corrected (commit c7bfd19) the check passes on the crossings of
pnr-lock1 and pnr-lock2.

| Check | Result |
|---|---|
| Crossings (check_cdc.py) | pass: 1,404 crossings and 132 input paths, 35 list entries |
| Hold (check_hold.py) | pass: 110,159 endpoints, worst slack 0.305 ns |
| Pins (check_lpf.py) | pass: 32 ports, banks and I/O standards as required |
| Floorplan (check_floorplan.py) | fail: 42 problems, the copies of every group overlap |
| Clocks (report_pnr.py) | fail: core_clk and rx_sclk missed |

## Failing endpoints

flow/post_route.py times every endpoint with the same delays (setup.json).
At 75 MHz, 4,918 of the 104,404 core_clk endpoints fail, worst -8.28 ns.
Counted by the unit that holds the endpoint and by the unit where its worst
path starts:

| Unit | Failing endpoints in it | Failing paths starting in it |
|---|---:|---:|
| Lane controllers | 2,691 | 1,570 |
| Read-ahead registers of the lanes | 701 | 0 |
| Coders (output FIFO read side) | 996 | 521 |
| Packetizer core copies | 5 | 2,672 |
| Packetizer lane record (lane_pending) | 256 | 0 |
| Host copies | 195 | 96 |
| Predictors | 61 | 59 |
| Input FIFOs | 12 | 0 |

rx_sclk has 23 failing endpoints of 3,132 (worst -1.74 ns), tx_sclk none.
The predictor, which holds the near-lossless loop, has 61 failing endpoints,
worst -1.58 ns, in the loop's high quotient clip of lane 2 (the multiplier
at (87,58) feeding carry logic at (50,90)).

## Worst paths

core_clk, 21.61 ns (3.33 ns in 16 cells, the rest routing), inside lane 1's
controller and its neighbours. The excerpt below is from the first router1
run, which gave 21.48 ns on the same cells:

```
clk-to-q  0.46  lane[1].lane.ctrl.copy_2.state_q ...Q          (4,39)
routing   2.45  lane[1].lane.row[3]                  (4,38) -> (26,52)
routing   1.42  lane[1].lane.ctrl.in_..._D[3]        (26,52) -> (44,52)
routing   2.27  lane[1].lane.ctrl.in[115]            (44,51) -> (28,36)
logic           lane[1].lane.ctrl.copy_1.act ... vote_action.c
logic           lane[1].lane.predictor.state_double_q_... (30,39)
logic           lane[1].lane.ctrl.event_cause ... copy_0.n_... restart
routing   2.99  lane[1].lane.ctrl.copy_0.restart      (29,42) -> (67,63)
setup     0.36  lane[1].lane.ctrl.copy_0.wait_count_TRELLIS_FF_Q_8.LSR
```

The voted state leaves the controller as the lane's row count, returns as
one of the shared conditions (`in`), passes through one copy's action and
the action vote into the predictor's band-state handshake, comes back as an
event cause and ends in another copy's next-state logic, which clears the
wait counter through its LSR pin. The lane's cells span 63 columns on this
path. Out of context the lane controller routed at 106.88 to 123.40 MHz
(runs/area-lane-host.md); on the full die the same logic depth costs four
times the routing.

rx_sclk, 11.84 ns (2.46 ns logic, 9.38 ns routing): a register of the input
FIFO's write side that synthesis shares between lanes (named after lane 7,
at (8,92)) drives lane 6's receiver start logic at (41,61), which feeds the
write-side carry logic of lane 6's input FIFO.

The packetizer's paths start at its voted core state, select one of the
eight lanes' output words and descriptors (`lane_select`), decide the pop
in the three core copies and return it to the selected lane's output FIFO,
whose read pipeline advances on it in the same cycle:

```
 0.46 packetizer.core_1.state ...Q                        (109,88)
 4.71 packetizer.lane_select.high_stage.y ...F             (98,60)
 7.45 packetizer.core_0.pop ...F                          (105,81)
13.26 lane[3].lane.coder.fifo.read_issue ...F             (118,69)
14.21 lane[3].lane.coder.fifo.memory_read_address ...F    (117,69)
```

The controller's actions and faults also reach the host's copies in the
same cycle (`open_valid`, then the register file's bank logic, -7.36 ns),
and the controller's descriptor push reaches the packetizer's lane record
(`lane_pending`, -3.29 ns).

tx_sclk, 8.89 ns: the packetizer's SECDED decode of the packet FIFO word
(`decoded_single`, `decoded_double`), 2.31 ns logic.

## Utilization

As in runs/pnr-03-image.md (the same netlist and placement): 61,779 of
83,640 logic cells (73 %), 55,458 flip-flops, 181 of 208 block RAMs,
104 of 156 multipliers, 488 distributed-RAM write cells; per unit:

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

The placement fills 10,439 of the 10,455 logic tiles; analysed from the
placed netlist, the predictor carries 53 % of the estimated wire length
(its context pipeline 12 %, the row-buffer banks and their hold registers
about 10 %), the coder 10 % and the lane control 8 %.

## Cause and next steps

The units meet their clocks out of context, and the failing paths are the
ones that cross units in one cycle: the lane controller's Mealy actions
return into its own next state through the read-ahead (`rd_pop`, then
`rd_double` and the event causes), and the packetizer's voted lane choice
drives the selected lane's output FIFO read. Each lane's cells spread over
about 60 columns around its 19 block RAMs, and the packetizer sits at one
side, so these nets cost 1.5 to 3.3 ns each. The fixes are registers on
those crossings: a registered pop with a read-ahead that already shows the
next word, fault causes taken from registers, and a registered pop into
the output FIFOs with a word of skid room. The placer's estimate was 26 %
below the routed core_clk figure.

## Not checked

The run was placed without the copy regions, so the separation of the
copies is not met. Only seed 1 was placed; no seed comparison was run. The
176-band image was neither placed nor routed. No bitstream was loaded on
hardware.
