source [file join [file dirname [info script]] common.tcl]

load_stage eco

# FINAL DATABASE AND NETLIST
save_stage final
write_verilog -remove_cells {TAPCELL* DECAP* FILLER*} [file join $build_dir final.v]
write_verilog -include_pwr_gnd [file join $build_dir final_pg.v]

# CONSTRAINTS FOR HAND-OFF
# The functional mode as read with the tree built, written flat.
set ::clock_tree_built 1
source [mode_sdc func]
file mkdir [file join $build_dir views]
write_sdc -map_hpins [file join $build_dir views $top_module.sdc]
