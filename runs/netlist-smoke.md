# Netlist Smoke Test, First Run

`make smoke` ran on a copy of the working tree whose rtl/ and sim/ are those
of commit 11dec86, with NBANDS 160. It synthesized the image with
flow/synth.tcl at SEG_LINES 4, wrote the netlist as Verilog, built it with
Verilator and ran the lossless top-level scenario on it. The bench and the
downlink check passed, and the planted payload byte was caught.

## Result

The netlist holds the cells listed below (Yosys `stat`, whole design).

| Cell | Count |
|---|---:|
| LUT4 | 60,286 |
| TRELLIS_FF | 57,317 |
| CCU2C | 7,916 |
| TRELLIS_DPR16X4 | 399 |
| DP16KD | 173 |
| MULT18X18D | 104 |

Each step took the wall time given below, on the shared machine under a
load of about 18.

| Step | Wall time | Note |
|---|---:|---|
| Synthesis | 9 min 30 s | 2.2 GB |
| Netlist as Verilog | 13 s | |
| Verilator build | 46 min 28 s | 13 min 47 s conversion, 31 min 14 s C++ with four jobs, 5.9 GB |
| Simulation | 19 min 10 s | 10 ms of simulated time |
| Downlink checks | under 1 min | |

Synthesis was run by itself with the command and environment of the target,
and the target then reused it through its stamp. The whole target took
66 min 7 s after that.

The lossless scenario was also run on the RTL of the same copy with
`python3 tb/run.py top --scenario lossless`. The two runs compare as follows.

| | RTL | Netlist |
|---|---|---|
| Bench | TEST PASSED | TEST PASSED |
| Downlink check | CHECK PASSED | CHECK PASSED |
| Packets | 1,136 | 1,136 |
| Exact segments | 16 | 16 |
| Truncated first segments | 8 | 8 |
| Simulation wall time | 127 s | 1,135 s |
| Simulation speed | 76.6 us/s | 8.55 us/s |

The two capture files are identical byte for byte (2,275 lines), and the
bench logs are identical line for line apart from Verilator's closing
report. The netlist log ends with:

```
sensor: 11 lines from 1529250000 ns
capture: 1136 packets, 578784 packet bytes, 0 unknown samples
TEST PASSED tb_top
- Verilator: $finish at 10ms; walltime 1135.219 s; speed 8.552 us/s
```

The planted capture failed on the changed byte:

```
MISMATCH tap 1 segment 0 packet 0: byte 100: got 0x04 expected 0x00
CHECK FAILED: 2 errors
```

`make smoke` was then run once more on the working tree itself, while the
RTL was being changed for area, from synthesis on. It passed with the same
1,136 packets, 16 exact segments and 8 truncated first segments, in
8 min 12 s of synthesis, 51 min 54 s of build and 15 min 10 s of
simulation.

## Block RAM Model

Yosys has no simulation model of DP16KD, so tb/netlist/DP16KD.sv was
written for the two modes that its mapper uses. Before the image was run,
the model was compared with the RTL of a small design synthesized with
`synth_ecp5 -nowidelut`, holding a 512 x 36 memory with byte enables and a
1,024 x 18 memory with one write and two read ports. Over 200,000 random
cycles no output differed. A copy of the model that took the byte enables of
the upper half from the wrong address bits failed at the first written word.
A copy that held the output of a writing port in READBEFOREWRITE mode still
passed, because Yosys read that memory through port B only, so the read
output of a writing port is not covered. That bench is not part of the
repository.

The script stops with an error when the RTL list is missing, when a source
file is missing, and when synthesis fails. Each case was run once and
failed as intended.

## Not Checked

- Only the lossless scenario was run on the netlist. The scenarios that
  build with INJECT_LANE or use the delay watch cannot run on a netlist.
- The 176-band netlist was not run.
- The simulation has zero delay and no SDF, so it says nothing of timing.
- No fault was planted in the netlist itself to show that the run fails on
  a wrong netlist. Only the downlink check was shown to fail, on a planted
  capture.
- Icarus was not tried.

## Run on Commit 9ad75d5

Since the lock-record flip was added to the top-level bench, its netlist
build had stopped at the bench's reference to `dut.lock_record`, which a
netlist does not have. Those steps, and the time-stamp flips, now stop a
netlist run with an error only when a script asks for them. The netlist of
the reduced image synthesizes with the flow of section 11.5, and its
carry chains include the cells of flow/ccu2c_alu_map.v and of the host's
voting counters. `make smoke` on the tree of commit 9ad75d5 and later
(tb changes only) passed the lossless scenario (1,136 packets, 16 exact
segments, 8 truncated at the end of the run) and caught its planted byte:

| Step | Time |
|---|---:|
| Synthesis (SEG_LINES 4) | 1,238 s |
| Netlist as Verilog | 20 s |
| Verilator build | 4,723 s |
| Simulation | 1,338 s (10 ms simulated) |

The machine was shared with place-and-route, CI and full-segment runs.
The carry-end hook acts only inside nextpnr, so this netlist has its carry
ends still connected, and the trimmed netlist was not simulated.

## Run on Commit 586c4af

`make smoke` on the RTL of 586c4af (the lane race fixes) passed: 1,136
packets, 16 exact segments and 8 truncated at the end of the run, and the
planted byte was caught. Synthesis took 608 s, the Verilog netlist 7 s, the
Verilator build 2,454 s and the simulation 741 s, beside CI, the top-level
scenarios and place-and-route runs.
