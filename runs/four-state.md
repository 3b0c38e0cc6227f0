# Four-State Run of the Image

`python3 tb/run.py top-x` elaborates the image with Yosys (read_slang, proc,
bwmuxmap) into plain Verilog at NBANDS 160 and SEG_LINES 4, builds it with
Icarus Verilog 13 together with the primitive models of sim/prims, and runs
tb/top/tb_top_x.sv. The bench releases reset_n, lets the supervisor release
every domain, then samples irq, status_led and the downlink pins on every
oscillator edge and every downlink clock edge for 50 us, and spi_miso while
CS_n is low, and reads ID over SPI. A planted run reads dl_frame as unknown
and must fail.

## Result

| Commit | Result | Samples | With unknowns | ID read | Planted run | Wall time |
|---|---|---:|---:|---|---|---:|
| 8215544 | fail | 45,412 | 45,412 | unknown | not run | about 28 min |
| 11dec86 with the bench fix | pass | 45,411 | 0 | 0x48534901 | 45,411 errors, caught | about 15 and 25 min |
| 013c054 | pass | 45,411 | 0 | 0x48534901 | caught | 14 min 30 s |
| 586c4af (RTL of the lane race fixes) | pass | 45,411 | 0 | checked by the bench, not printed | caught | 25 min, beside CI and the netlist smoke test |

The first run failed on every sample for two reasons in the bench. Icarus 13
gives `$isunknown` of a concatenation as 1 even when every bit is known,
which a three-line test shows, so the outputs are now gathered into one
vector first. The SPI domain is held in reset while CS_n is high, and a
simulator applies an asynchronous reset only on an edge, so the bench now
raises CS_n once just after time zero; before that fix the SPI shift
registers stayed unknown until the first frame had ended.

A direct Icarus build of the RTL still fails on constructs that Icarus does
not read (`inside` in hsi_lane_ctrl.sv), which is why the run goes through
the elaborated netlist. The run checks outputs after reset only; it says
nothing about internal state that never reaches a pin.

## Run on Commit 9ad75d5

The packetizer's selects now instantiate the slice mux (PFUMX), which the
elaborated netlist keeps as a cell, so the elaborated build also reads the
fabric models of the installed Yosys (ecp5/common_sim.vh, with its include
folder), as the netlist smoke test does. On the RTL of commit 9ad75d5 the
run passed: 45,411 output samples after reset with no unknown, and the
planted unknown on dl_frame was caught. The direct Icarus build of the RTL
still fails on `inside` and is reported only.
