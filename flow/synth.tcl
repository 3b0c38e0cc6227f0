# ---------------------------------------------------------------------------
# synth.tcl
# Yosys synthesis of the compression image
# ---------------------------------------------------------------------------

yosys -import

set out       $::env(OUT)
set nbands    $::env(NBANDS)
set seg_lines $::env(SEG_LINES)
set datdir    [exec yosys-config --datdir]

# Read
# read_slang flattens at elaboration unless told to keep the hierarchy, and
# the keep_hierarchy attributes of the triplicated copies would then be lost.
read_slang -D SYNTHESIS --keep-hierarchy -v $datdir/ecp5/cells_bb.v --top hsi_top \
  -G NBANDS=$nbands -G SEG_LINES=$seg_lines {*}$::env(RTL)

# Map
# Synchronizer flops inside kept copies lose their names and async_reg unless
# kept, and the crossing check finds them by both.
setattr -set keep 1 */a:async_reg
# Triplicated copies carry keep_hierarchy, so synth_ecp5 flattens everything
# else but keeps each copy as its own module and cannot merge them.
# Comparisons with a constant go to LUTs (-cmp2softlogic), because a carry
# chain costs the packer's feed-in and feed-out cells on top of its own.
synth_ecp5 -top hsi_top -nowidelut -cmp2softlogic -run begin:map_gates

# Adders with a constant carry-in are mapped first by the project's own
# CCU2C map, which makes the carry-in inside the chain. The Yosys map that
# follows takes the rest.
techmap -map flow/ccu2c_alu_map.v
synth_ecp5 -top hsi_top -nowidelut -cmp2softlogic -run map_gates:

# Reports
tee -q -o $out/stat.json stat -json
tee -q -o $out/stat.txt stat

write_json $out/hsi_top.json
