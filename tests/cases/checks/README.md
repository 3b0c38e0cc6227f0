# Check Inputs

Inputs on which the project's own checks must pass or fail, run by
`python3 scripts/check_selftest.py`. The pack inputs are lines cut from the
packing log of the first whole-image synthesis (runs/synth-01-first-image.md);
pack_fits.txt is the same excerpt with the two over-full counts lowered by
hand so that it must pass. The lint inputs were written by hand in the format
Verilator prints.
The coverage inputs are short lcov files written by hand: one RTL file at a
third of its lines, and one that names no RTL file.
The seeds folders hold the status and clock lines of three place-and-route
runs written by hand: seeds 1 and 3 pass and seed 2 misses core_clk.
