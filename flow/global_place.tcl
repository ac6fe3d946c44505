source [file join [file dirname [info script]] common.tcl]

load_stage scan_swap
timing_setup
set_routing_layers -signal $signal_layers -clock $clock_layers

# GLOBAL PLACEMENT
global_placement -timing_driven -routability_driven -density $place_density -pad_left 1 -pad_right 1

estimate_parasitics -placement
report_stage place

save_stage global_place
