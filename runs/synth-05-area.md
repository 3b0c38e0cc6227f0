# Synthesis 05: Logic Cells Recovered Unit by Unit

The triplicated image of runs/synth-04-tmr.md packed into 99,067 logic cells,
118 % of the device. This round removed, in every copy module, the logic that
does not depend on the copy's own vote, and took out of the copies the few
registers that only inform one segment. It also changed how the flow maps
carry chains. Each unit was measured alone against the base commit 1ae1be5,
and the integration (commit named in the README) was synthesized with
`make synth pack` at 160 bands.

## Carry Chain Ends

nextpnr-ecp5 puts a feed-in CCU2C in front of every chain whose carry-in has
a net, a constant included, and a feed-out CCU2C behind every chain whose
last carry-out has a net, read or not. Yosys ties the first carry-in of every
adder to its constant and always connects the last carry-out, so the packer
added 2,960 CCU2C (5,912 logic cells) to the base netlist, nearly one of each
for every one of its 1,478 chains (flow/count_packer_cells.py on the packed
netlist):

| Unit | Feed-in, constant | Feed-in, logic | Feed-out, read | Feed-out, unread | Cells |
|---|---:|---:|---:|---:|---:|
| lane coder and bit packer | 814 | 16 | 334 | 496 | 1,660 |
| lane predictor and quantizer | 782 | 16 | 78 | 720 | 1,596 |
| lane controller | 336 | 0 | 48 | 288 | 672 |
| lane input FIFO | 320 | 0 | 64 | 256 | 640 |
| tap receivers | 280 | 0 | 96 | 184 | 560 |
| host port and registers | 166 | 0 | 2 | 164 | 332 |
| packetizer and downlink | 152 | 0 | 26 | 126 | 304 |
| supervisor | 58 | 0 | 6 | 52 | 116 |
| top level | 16 | 0 | 0 | 16 | 32 |
| Total | 2,924 | 32 | 654 | 2,302 | 5,912 |

The flow now maps comparisons with a constant to LUTs (`-cmp2softlogic`),
maps adders with a constant carry-in with flow/ccu2c_alu_map.v, which makes
the carry-in in the first half of the chain's first CCU2C, and unconnects
unused carry-outs and the constant carry-in of such a chain head before
packing (flow/trim_carry_ends.py, a nextpnr pre-pack hook). Each setting was
tried on the base RTL with a whole-image synthesis and a pack:

| Flow | LUT4 | CCU2C | TRELLIS_COMB | Device |
|---|---:|---:|---:|---:|
| base | 72,684 | 8,756 | 99,046 | 118.4 % |
| base + trim | 72,684 | 8,756 | 96,744 | 115.7 % |
| -cmp2softlogic | 73,026 | 8,347 | 98,058 | 117.2 % |
| -cmp2softlogic + trim | 73,026 | 8,347 | 95,756 | 114.5 % |
| map | 72,846 | 9,680 | 101,048 | 120.8 % |
| map + trim | 72,846 | 9,680 | 95,514 | 114.2 % |
| -cmp2softlogic + map | 73,599 | 9,153 | 100,243 | 119.9 % |
| -cmp2softlogic + map + trim (kept) | 73,599 | 9,153 | 95,075 | 113.7 % |

With the kept flow the packer adds 120 CCU2C. scripts/check_carry_map.py
simulates the map against the adder it replaces on 100,000 vectors and fails
with `--plant`.

## Flip-Flop-Only Cells

flow/count_flop_cells.py now also reads a netlist that is only packed. On
the packed base netlist, 29,029 of the 64,670 flip-flops share a logic cell
with the LUT or carry that drives them and 35,641 do not: 27,662 of these
are fed by a flip-flop, 4,334 by a block RAM and about 3,600 by a LUT with
other loads. The predictor holds 22,482 of them. Delay-line stages from the
third on number 9,921, and 2,488 lines in the predictor hold 14,592
flip-flops, nearly all of the context pipeline. A TRELLIS_DPR16X4 packs
into 6 logic cells (4 DPRAM and 2 RAMW), so holding those lines in
distributed RAM would add about 4,200 logic cells to save flip-flops, which
are at 77 % and do not limit the image. The lines therefore stay in
flip-flops.

## Copy Modules

The copy modules before (runs/synth-04-tmr.md) and after, each unit measured
in a whole-image synthesis with its own change alone, are below.

| Module | Instances | LUTs each before | LUTs each after | Flip-flops each before | after |
|---|---:|---:|---:|---:|---:|
| hsi_lane_ctrl_copy | 24 | 434 | 270 | 236 | 172 |
| hsi_rx_line_copy | 24 | 221 | 108 | 61 | 27 |
| hsi_regs_copy | 3 | 1,757 | 1,389 | 652 | 642 |
| hsi_pred_scrub_copy | 24 | 126 | 74 | 22 | 22 |
| hsi_coder_fifo_walk_copy | 24 | 113 | 66 | 20 | 17 |
| hsi_in_fifo_walk_copy | 24 | 101 | 65 | 18 | 17 |
| hsi_pkt_core_copy | 3 | 778 | 544 | 301 | 213 |
| hsi_in_fifo_write_copy | 24 | 89 | 59 | 26 | 25 |
| hsi_coder_fifo_pointer_copy | 24 | 69 | 51 | 31 | 20 |
| hsi_in_fifo_read_copy | 24 | 62 | 39 | 24 | 23 |
| hsi_supervisor_copy | 3 | 412 | 304 | 163 | 163 |
| hsi_coder_adapt_walk_copy | 24 | 42 | 27 | 13 | 13 |
| hsi_pkt_desc_copy | 3 | 290 | 95 | 270 | 158 |
| hsi_pkt_tx_copy | 3 | 193 | 120 | 60 | 46 |

The means were these:

- Inputs that reach the copies unvoted are decoded once beside them: the
  receiver's word compares, the lane's boundary, room and upper frame tests,
  the accumulator walk's read slot, the held SPI command's selects and the
  lanes' fault causes.
- Counters of the register file and supervisor (LANE_STATUS, the time stamp,
  the sensor-clock and line-sync idle counts) vote inside their CCU2C chains
  (rtl/host/hsi_vote_counter.sv), so the vote and the increment share a LUT.
  The fault and correction counts wrap with a sticky flag and read 255.
- The walks of the input and output FIFOs hold their address as an offset
  from the read pointer, so occupancy is one compare, and the input FIFO
  pointer copies no longer vote their Gray code.
- The packetizer copies keep the low four bits of each lane's packet count,
  which settle the scan decisions, the descriptor queue has 8 entries, and
  eight-way selections end in a PFUMX.
- Registers that only inform one segment are held once, each flipped by the
  fault benches: the receiver's sample count (a flip makes the line short or
  long, which is flagged), the descriptor's line and sample counts, mode and
  word limit, the full packet count of the packetizer, and the frame compare
  register of the lane. The lane's wait count is stepped by each copy on its
  own and no longer voted.

## Image

The integration synthesizes and packs at 160 bands as below, against the
base of runs/synth-04-tmr.md and the estimate of the requirements. LUTs are
LUT4 + 2 x CCU2C + 2 x TRELLIS_DPR16X4.

| Unit | Estimate | LUTs 1ae1be5 | LUTs 9ad75d5 | FFs 1ae1be5 | FFs 9ad75d5 |
|---|---:|---:|---:|---:|---:|
| Tap receiver and deskew | 1,760 | 6,780 | 4,228 | 2,473 | 1,777 |
| Predictor and near-lossless quantizer | 25,600 | 36,111 | 33,491 | 36,838 | 36,768 |
| Entropy coder and bit packer | 8,800 | 17,582 | 15,499 | 10,411 | 9,924 |
| Triplicated lane control and voters | 3,600 | 14,385 | 10,157 | 7,497 | 6,594 |
| ECC codecs and RAM scrubber | 3,200 | (in the units) | (in the units) | | |
| Segment packetizer and downlink | 2,400 | 7,770 | 5,967 | 3,122 | 2,677 |
| Host port, registers, clock and reset supervisor | 1,200 | 7,779 | 6,284 | 2,999 | 2,981 |
| Top-level glue | | 794 | 704 | 1,330 | 1,322 |
| Total | 46,560 | 91,201 | 76,330 | 64,670 | 62,043 |

The copy modules and votes take 28,667 LUTs, from 44,001. The block RAMs stay
at 183 and the multipliers at 104. The image now fits:

```
Info: 	          TRELLIS_FF:   62043/  83640    74%
Info: 	        TRELLIS_COMB:   78524/  83640    93%
check_pack: every resource within the device
```

check_tmr finds the 79 groups with three equal copies each, as the table of
section 10.1 lists them, and pack leaves the known misses. The lane
controller copies (258 LUTs each in the integration) remain the largest
share, and the estimate's 850 LUTs a lane for the lane control, voters, ECC
codecs and scrubber compares with about 2,400 a lane in copies and votes.

At 176 bands the same RTL synthesizes to 76,883 LUTs, 62,051 flip-flops,
183 block RAMs and 104 multipliers and packs into 79,077 logic cells
(94.5 %). The lane control differs most from 160 bands (10,749 LUTs), and
check_pack finds every resource within the device.

## Not Run

The copy-module figures come from one synthesis of each unit's change
alone, and units whose RTL was unchanged moved by up to about 550 LUTs
between those runs. The netlist smoke test of this image is recorded in
runs/netlist-smoke.md, and its placement and routing in
runs/pnr-09-regions.md.
