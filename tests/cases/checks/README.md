# Check Inputs

Inputs on which the project's own checks must pass or fail, run by
`python3 scripts/check_selftest.py`. The pack inputs are lines cut from the
packing log of the first whole-image synthesis (runs/synth-01-first-image.md);
pack_fits.txt is the same excerpt with the two over-full counts lowered by
hand so that it must pass. The lint inputs were written by hand in the format
Verilator prints.
The coverage inputs are short lcov files written by hand: one RTL file at a
third of its lines, and one that names no RTL file.
The seeds folders hold the status, check lines and clock lines of
place-and-route runs written by hand in the form that flow/pnr.sh writes.
Seeds 1 and 3 pass, and seed 2 misses core_clk, which nextpnr fails. Seed 4
lacks its crossing check line, seed 5 placed without the copy regions, seed
6 has no checks.txt, and seed 7 has no folder. The pnr folders hold a short
nextpnr report, log and exit line written for the test: met passes, tool_failed
misses core_clk with nextpnr's error and exit status 1, and no_exit has no
exit line. The flow_fe8fae2 folder holds the Makefile, flow/pnr.sh and
flow/release.sh of commit fe8fae2, whose seed runs and bitstream place
without the copy regions and pass --timing-allow-fail, so
scripts/check_flow.py must fail on them.
