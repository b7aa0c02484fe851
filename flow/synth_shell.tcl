# ============================================================================
# synth_shell.tcl
# Shell synthesis, alone, for both builds
# ============================================================================

yosys -import

set out_dir $::env(OUT_DIR)
set sources [concat $::env(PACKAGES) [lsort [glob rtl/shell/*.sv]]]

# ECP5 primitives as black boxes, read where the tool installed them. The
# I/O register and pad buffer cells are only in the simulation library.
set primitives [file join [exec yosys-config --datdir] ecp5 cells_bb.v]
read_verilog -lib +/ecp5/cells_sim.v

# Every field at the export build's width, so one netlist serves both builds
read_slang -I rtl/shell $primitives {*}$sources --top shell
synth_ecp5 -nowidelut -abc9 -top shell
tee -q -o $out_dir/shell_stat.txt stat
write_json $out_dir/shell.json
