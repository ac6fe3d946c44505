set flow_corners {ss ff}
source [file join [file dirname [info script]] common.tcl]

load_stage cts
set ::clock_tree_built 1
timing_setup
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers $route_adjustment

# GLOBAL ROUTE
# Overflow stops the stage, and the congestion report lists the crowded gcells.
global_route -congestion_report_file [file join $build_dir grt_congestion.rpt]
estimate_parasitics -global_routing
report_stage grt grt_route
report_hold grt grt_route

# REPAIR ON GLOBAL ROUTES
set setup_margin [stage_margin grt setup_ps]
set hold_margin [stage_margin grt hold_ps]
global_route -start_incremental
repair_design -slew_margin $repair_slew_margin -cap_margin $repair_cap_margin
if {$grt_setup_failing_only} {
  repair_timing -setup -few_cells -setup_margin $setup_margin -max_utilization $repair_max_utilization
} else {
  repair_timing -setup -setup_margin $setup_margin -max_utilization $repair_max_utilization
}
repair_timing -hold -hold_margin $hold_margin -max_utilization $repair_max_utilization
detailed_placement
global_route -end_incremental
global_connect

# REPORTS
estimate_parasitics -global_routing
report_stage grt
report_hold grt
report_tns
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded
report_checks -path_delay min -group_path_count 5
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_clock_latency
report_design_area
report_vt_share grt
check_vt_share grt

save_stage grt
