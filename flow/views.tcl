set flow_corners [string tolower $::env(VIEW_CORNER)]
set threads [thread_count]
source [file join [file dirname [info script]] common.tcl]
set_thread_count $threads

load_stage final
set views_dir [file join $build_dir views]
file mkdir $views_dir

# CONSTRAINTS
# The parent gives each port its own driver, and a driver counted here would also go into every
# arc of the model, so set_driving_cell is skipped while the functional constraints are read.
rename set_driving_cell ::port_driver
proc set_driving_cell {args} {}
set ::clock_tree_built 1
read_sdc [mode_sdc func]
rename set_driving_cell {}
rename ::port_driver set_driving_cell
source [file join $tech_dir rc.tcl]

# PARASITICS
# The kit's extraction rules hold one process corner, so each corner's file is extracted alike.
extract_parasitics -ext_model_file $tech_rcx_rules
set spef [file join $views_dir ${top_module}_$flow_corners.spef]
write_spef $spef
read_spef $spef
report_stage route "views $flow_corners"
report_hold route "views $flow_corners"

# VIEWS
write_timing_model -library_name ${top_module}_$flow_corners \
  [file join $views_dir ${top_module}_$flow_corners.lib]
if {$flow_corners eq "ss"} {
  write_abstract_lef -bloat_occupied_layers [file join $views_dir $top_module.lef]
  write_verilog -remove_cells {TAPCELL* DECAP* FILLER*} [file join $views_dir $top_module.v]
}
