# Netlist Smoke Test

## 1. Design

The smoke test runs the lossless top-level scenario of the top-level
testbench (tb/top/tb_top.sv) on the gate-level netlist of the whole image
instead of the RTL. The netlist is made by flow/synth.tcl with the same
commands and sources as `make synth`. The one difference is SEG_LINES, which
is 4 here and 64 in the release netlist, because a 64-line segment is far too
long to simulate at gate level. NBANDS is taken from make (160 by default).

Yosys writes the netlist as Verilog (`read_json`, `write_verilog -noattr`),
and Verilator builds it with the same flags as the RTL runs of tb/run.py,
`--timing` included. The scenario, its stimulus files, the simulation and the
downlink check are those of `python3 tb/run.py top --scenario lossless`, so
the test passes under exactly the rules of the RTL run.

## 2. Operation

`make smoke` runs every step in order and stops at the first that fails. A
step that fails, times out or leaves no output fails the test. The steps are
listed in the table below.

| Step | Tool | Output under build/smoke/ | Time-out |
|---|---|---|---|
| Synthesis | Yosys, flow/synth.tcl | synth-160/hsi_top.json, synth.log | 3 h |
| Netlist as Verilog | Yosys | synth-160/hsi_top.v | 30 min |
| Build | Verilator | netlist/obj/Vtb_top, netlist/build.log | none |
| Simulation | Vtb_top | netlist/lossless/run.log, capture.txt | 4 h |
| Downlink check | tb/top/check_downlink.py | netlist/lossless/check.log | none |
| Planted check | tb/top/check_downlink.py | netlist/lossless/planted/check.log | none |

Synthesis and the build are reused when their inputs have not changed. The
synthesis stamp covers the RTL files, flow/synth.tcl, NBANDS and SEG_LINES.
The build stamp of tb/run.py covers every source file and the Verilator
command.

The test passes when the bench prints `TEST PASSED`, the downlink check
prints `CHECK PASSED`, and the same capture with payload byte 100 of one
packet changed fails the downlink check on that byte. The run ends with the
line "N passed, N failed" and a nonzero exit status on any failure.

## 3. Cell Models

The fabric cells are simulated with the models of the installed Yosys,
read where they lie at run time (`yosys-config --datdir`). The hard
primitives use the project's own models in sim/prims, which are the models
of the RTL runs, so the PLL, edge-clock and DDR behaviour of the two runs is
the same. The choice for each cell of the netlist is given in the table
below.

| Cell | Model | Reason |
|---|---|---|
| LUT4, CCU2C, TRELLIS_FF, TRELLIS_DPR16X4 | ecp5/common_sim.vh, ecp5/ccu2c_sim.vh of Yosys | the project has no fabric models |
| EHXPLLL, ECLKSYNCB, CLKDIVF | sim/prims | Yosys gives only black boxes, and the RTL runs use these |
| IDDRX2F, ODDRX2F, DELAYF | sim/prims | Yosys gives only black boxes, and the RTL runs use these |
| MULT18X18D | sim/prims | Yosys gives only a black box, and this model is checked by the predictor unit bench |
| DP16KD | tb/netlist/DP16KD.sv | Yosys gives only a black box |

The two included files are read instead of ecp5/cells_sim.v, because
cells_sim.v also declares DP16KD as an empty black box. The netlist holds no
I/O buffer cells, since synth_ecp5 leaves them to nextpnr. The script stops if
a module is defined both in the Yosys files and in the project's models.

The DP16KD model covers the two modes that the Yosys block RAM mapper writes
for this design, listed in the table below. Every other setting stops the
simulation with `$fatal`.

| Mode | Widths | Write | Read | WRITEMODE |
|---|---|---|---|---|
| True dual port | 18 and 18 | either port, byte enables on AD1:AD0 | either port | NORMAL, WRITETHROUGH, READBEFOREWRITE |
| Simple dual port | 36 and 36 | port A, byte enables on ADA3:ADA0, data on DIB:DIA | port B, data on DOB:DOA | not used |

Both modes take REGMODE NOREG, CSDECODE 0b000 and a SYNC or ASYNC output
reset. A read of a word that the other port writes in the same clock edge
returns the old word. The INITVAL parameters are loaded at time zero.

## 4. Testbench

The bench is compiled with the define NETLIST for this test. It then
instantiates hsi_top without parameters, because a netlist has them fixed,
and leaves out the delay-line watch, which reads nets inside the receiver
that a flattened netlist does not keep. A netlist run given `+watch_tap`
stops with `TEST FAILED`. The RTL build is unchanged.

The PLL keeps its instance name `pll` at the top of the netlist, so the
`unlock` step still reaches `dut.pll.lose_lock`. The RAM and header
injections of `INJECT_LANE` name instances inside the lanes and cannot be
built on a netlist.

## 5. Limits

The simulation is functional and has zero delay. The specify blocks of the
Yosys models are ignored by Verilator, and no SDF from place and route is
applied. The test therefore shows that synthesis kept the logic of the RTL,
not that the routed design meets timing. Flip-flops start at their set or
reset value, as after configuration, where the RTL runs start unknown
registers at random values.
