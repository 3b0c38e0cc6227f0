# Line Coverage of the RTL

`make coverage` ran on a clean checkout of commit 013c054. It builds every
unit bench and the top-level bench with Verilator line coverage
(`--coverage-line`), runs unit-secded, unit-predictor, unit-coder and all
top-level scenarios with their planted twins (SEG_LINES 4, NBANDS 160), and
merges the 35 coverage files with verilator_coverage. The runs gave 38
passes and the listed miss top/pll-unlock. The whole target took 22 min 41 s
of wall time.

## Result

The RTL lines hit, per file, are below. Verilator counts the lines of
procedural blocks only, so the five files that hold only packages,
continuous assignments and instances (hsi_pkg, hsi_vote, hsi_host_pkg,
hsi_packet_pkg and hsi_top) have no coverage points and are not counted.

| File | Lines | Hit | Cover |
|---|---:|---:|---:|
| rtl/coder/hsi_coder.sv | 88 | 86 | 97.7 % |
| rtl/coder/hsi_coder_adapt.sv | 171 | 171 | 100.0 % |
| rtl/coder/hsi_coder_fifo.sv | 107 | 101 | 94.4 % |
| rtl/coder/hsi_coder_header.sv | 82 | 81 | 98.8 % |
| rtl/coder/hsi_coder_pack.sv | 55 | 55 | 100.0 % |
| rtl/common/hsi_secded.sv | 29 | 29 | 100.0 % |
| rtl/common/hsi_sync.sv | 14 | 14 | 100.0 % |
| rtl/host/hsi_host.sv | 68 | 62 | 91.2 % |
| rtl/host/hsi_regs_copy.sv | 136 | 118 | 86.8 % |
| rtl/host/hsi_spi.sv | 52 | 52 | 100.0 % |
| rtl/host/hsi_supervisor.sv | 61 | 60 | 98.4 % |
| rtl/host/hsi_supervisor_copy.sv | 78 | 78 | 100.0 % |
| rtl/lane/hsi_in_fifo.sv | 139 | 133 | 95.7 % |
| rtl/lane/hsi_lane.sv | 19 | 19 | 100.0 % |
| rtl/lane/hsi_lane_ctrl.sv | 238 | 208 | 87.4 % |
| rtl/pkt/hsi_packetizer.sv | 108 | 107 | 99.1 % |
| rtl/pkt/hsi_pkt_core_copy.sv | 95 | 93 | 97.9 % |
| rtl/pkt/hsi_pkt_desc_copy.sv | 56 | 56 | 100.0 % |
| rtl/pkt/hsi_pkt_ram.sv | 6 | 6 | 100.0 % |
| rtl/pkt/hsi_pkt_select.sv | 6 | 6 | 100.0 % |
| rtl/pkt/hsi_pkt_tx_copy.sv | 50 | 48 | 96.0 % |
| rtl/pred/hsi_pred_mult.sv | 15 | 11 | 73.3 % |
| rtl/pred/hsi_predictor.sv | 411 | 406 | 98.8 % |
| rtl/rx/hsi_rx.sv | 32 | 32 | 100.0 % |
| rtl/rx/hsi_rx_frame_copy.sv | 4 | 4 | 100.0 % |
| rtl/rx/hsi_rx_lane.sv | 117 | 115 | 98.3 % |
| rtl/rx/hsi_rx_settings.sv | 27 | 27 | 100.0 % |
| Total | 2,264 | 2,178 | 96.2 % |

The total is above the 90 % of the sign-off list. The multiplier wrapper is
lowest because its behavioural branch is not built where the primitive is
used. The 86 lines that were not hit were not examined one by one.

## Not counted

Line coverage says that a line ran, not that its result was checked. Toggle,
branch and expression coverage were not measured. scripts/report_coverage.py
fails on a file with procedural blocks and no coverage points, and on a
total below the goal, and was seen to fail on the inputs in
tests/cases/checks.
