set flow_corners {ss ff}
source [file join [file dirname [info script]] common.tcl]

load_stage grt
set ::clock_tree_built 1
timing_setup
set_routing_layers -signal $signal_layers -clock $clock_layers
lassign [split $signal_layers -] bottom_layer top_layer
set drc_report [file join $build_dir route_drc.rpt]
set spef [file join $build_dir route.spef]

# FILL
# Each row takes the fill of its own threshold flavour.
set fill_cells {DECAPx*_ASAP7_75t_* FILLER*_ASAP7_75t_*}
filler_placement $fill_cells
global_connect

# DETAILED ROUTE
# The router writes the violations that it leaves, and an empty report means none. A second
# call goes on from the wires of the first where that one stopped short.
proc router_violations {report} {
  if {![file exists $report]} { error "the router wrote no violation report" }
  set handle [open $report]
  set count [regexp -all -line {^violation type} [read $handle]]
  close $handle
  return $count
}

detailed_route -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer -output_drc $drc_report
if {[router_violations $drc_report]} {
  detailed_route -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer -output_drc $drc_report
}

# LIMITS ON EXTRACTED WIRES
# A net that the router takes round the crowded macro rows can break a slew or capacitance limit
# that its global route met. Such nets are repaired once, and every net of a cell that changed
# or moved is routed again.
extract_parasitics -ext_model_file $tech_rcx_rules
write_spef $spef
read_spef $spef
set misses [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
puts "route: $misses slew and capacitance misses on extracted wires"
if {$misses} {
  report_check_types -max_slew -max_capacitance -violators
  proc cell_states {} {
    set states {}
    foreach inst [[ord::get_db_block] getInsts] {
      dict set states [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    }
    return $states
  }
  remove_fillers
  set before [cell_states]
  global_route -start_incremental
  repair_design -slew_margin $repair_slew_margin -cap_margin $repair_cap_margin
  detailed_placement
  set block [ord::get_db_block]
  set rerouted 0
  dict for {name state} [cell_states] {
    if {[dict exists $before $name] && [dict get $before $name] eq $state} continue
    foreach iterm [[$block findInst $name] getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND} || [$net getWire] eq "NULL"} continue
      odb::dbWire_destroy [$net getWire]
      incr rerouted
    }
  }
  puts "route: $rerouted nets routed again"
  global_route -end_incremental
  detailed_route -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer -output_drc $drc_report
  filler_placement $fill_cells
  global_connect
}

# CHECKS
puts "route: [router_violations $drc_report] router violations"

# The kit's LEF states no antenna rules, so the check is expected to find nothing.
set antennas [check_antennas -report_file [file join $build_dir route_antennas.rpt]]
puts "route: $antennas antenna violations"
check_placement -verbose
check_power_grid -net VDD
check_power_grid -net VSS
report_vt_share route

# The database is written before extraction, which drops the router's patches.
save_stage route
write_verilog -remove_cells {TAPCELL* DECAP* FILLER*} [file join $build_dir route.v]

# TIMING ON EXTRACTED WIRES
extract_parasitics -ext_model_file $tech_rcx_rules
write_spef $spef
read_spef $spef
report_stage route
report_hold route
report_tns
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded
report_checks -path_delay min -group_path_count 5
report_check_types -max_slew -max_capacitance -max_fanout -violators
puts "route: [sta::max_slew_violation_count] slew and [sta::max_capacitance_violation_count] capacitance misses"
report_clock_latency
report_clock_skew
report_design_area
