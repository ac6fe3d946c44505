set flow_corners {ss ff}
source [file join [file dirname [info script]] common.tcl]

load_stage route
set ::clock_tree_built 1
timing_setup
set_routing_layers -signal $signal_layers -clock $clock_layers
lassign [split $signal_layers -] bottom_layer top_layer
set drc_report [file join $build_dir eco_drc.rpt]
set spef [file join $build_dir eco.spef]
set fill_cells {DECAPx*_ASAP7_75t_* FILLER*_ASAP7_75t_*}

# Each corner reads the extracted wires under its own name, since a single read left the fast
# corner's hold a few ps away from sign-off's. Extraction drops the router's patches from the
# database, so the routed stage's own file is read, and the database is saved before extracting.
proc read_extracted {spef} {
  foreach corner $::flow_corners { read_spef -corner $corner $spef }
}

proc worst_hold {} {
  set worst 1e9
  foreach corner $::flow_corners {
    set worst [expr {min($worst, [worst_slack -min -corner $corner])}]
  }
  return $worst
}

read_extracted [file join $build_dir route.spef]
report_stage route "eco_start"
report_hold route "eco_start"

# HOLD ECO
# Endpoints that the routed wires leave short of the route stage's hold margin at SS or FF get
# hold buffers. Only new and resized cells move, and only their nets are routed again.
set setup_margin [stage_margin route setup_ps]
set hold_margin [stage_margin route hold_ps]
set before [worst_hold]
puts [format "eco: worst hold %.1f ps against a margin of %s ps" $before $hold_margin]
if {$before < $hold_margin} {
  set block [ord::get_db_block]
  set states {}
  foreach inst [$block getInsts] {
    dict set states [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  }

  remove_fillers
  global_route -start_incremental
  repair_timing -hold -hold_margin $hold_margin -setup_margin $setup_margin -max_utilization $repair_max_utilization

  foreach inst [$block getInsts] {
    if {[dict exists $states [$inst getName]]} { $inst setPlacementStatus LOCKED }
  }
  detailed_placement
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "LOCKED"} { $inst setPlacementStatus PLACED }
  }

  set rerouted 0
  set changed 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    set state [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    if {[dict exists $states $name] && [dict get $states $name] eq $state} continue
    incr changed
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND} || [$net getWire] eq "NULL"} continue
      odb::dbWire_destroy [$net getWire]
      incr rerouted
    }
  }
  puts "eco: $changed cells added or changed, $rerouted nets routed again"
  global_route -end_incremental
  detailed_route -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer -output_drc $drc_report
  set fill_removed 1
} else {
  puts "eco: no change"
  file copy -force [file join $build_dir route_drc.rpt] $drc_report
  set fill_removed 0
}

# ROUTER VIOLATIONS
# Violations left by the router, in the route stage or after the hold buffers, are mended here.
# Each round destroys the wires of the nets that the report names and of every net on the cells
# that it names, and routes them again; from the second round those cells also get free sites
# beside them, which the cells around them move to give.
proc report_names {report kind} {
  set handle [open $report]
  set names [lsort -unique [regexp -all -inline "$kind:\\S+" [read $handle]]]
  close $handle
  return [lmap name $names { string range $name [string length $kind:] end }]
}

proc find_named {kind name} {
  set block [ord::get_db_block]
  set object [$block find$kind $name]
  if {$object eq "NULL"} { set object [$block find$kind [string map {\\ {}} $name]] }
  if {$object eq "NULL"} { error "eco: no [string tolower $kind] $name of the router's report" }
  return $object
}

set block [ord::get_db_block]
set dbu [$block getDefUnits]
for {set round 1} {$round <= 3} {incr round} {
  set nets [report_names $drc_report net]
  set cells [report_names $drc_report inst]
  if {![llength $nets] && ![llength $cells]} break
  if {!$fill_removed} {
    remove_fillers
    set fill_removed 1
  }
  set cells [lmap name $cells { find_named Inst $name }]
  set moved {}
  if {$round > 1} {
    # The named cells get $round - 1 free sites on each side, and only the cells within 5 um of
    # them may move to make that room.
    set window [expr {5 * $dbu}]
    set free {}
    foreach inst $cells {
      set_placement_padding -instances [get_cells [$inst getName]] -left [expr {$round - 1}] -right [expr {$round - 1}]
      lassign [$inst getLocation] cx cy
      foreach other [$block getInsts] {
        if {[$other getPlacementStatus] ne "PLACED"} continue
        lassign [$other getLocation] x y
        if {abs($x - $cx) <= $window && abs($y - $cy) <= $window} { dict set free [$other getName] [$other getLocation] }
      }
    }
    foreach inst [$block getInsts] {
      if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $free [$inst getName]]} { $inst setPlacementStatus LOCKED }
    }
    detailed_placement
    foreach inst [$block getInsts] {
      if {[$inst getPlacementStatus] eq "LOCKED"} { $inst setPlacementStatus PLACED }
    }
    dict for {name location} $free {
      set inst [$block findInst $name]
      if {[$inst getLocation] ne $location} { lappend moved $inst }
    }
  }
  global_route -start_incremental
  set cleared {}
  foreach name $nets { lappend cleared [find_named Net $name] }
  foreach inst [concat $cells $moved] {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} { lappend cleared $net }
    }
  }
  set cleared [lsort -unique $cleared]
  foreach net $cleared {
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
  }
  global_route -end_incremental
  puts "eco: round $round, [llength $cleared] nets of router violations routed again, [llength $moved] cells moved"
  detailed_route -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer -output_drc $drc_report
}

if {$fill_removed} {
  filler_placement $fill_cells
  global_connect
  save_stage eco
  extract_parasitics -ext_model_file $tech_rcx_rules
  write_spef $spef
  read_extracted $spef
} else {
  foreach kind {odb def} { file copy -force [file join $build_dir route.$kind] [file join $build_dir eco.$kind] }
}

# CHECKS
# A router violation left in the final wires stops the stage.
set handle [open $drc_report]
set violations [regexp -all -line {^violation type} [read $handle]]
close $handle
puts "eco: $violations router violations"
if {$violations} { error "eco: $violations router violations are left ($drc_report)" }
puts "eco: [check_antennas -report_file [file join $build_dir eco_antennas.rpt]] antenna violations"
check_placement -verbose
report_vt_share eco
report_stage route "eco"
report_hold route "eco"
puts "eco: [sta::max_slew_violation_count] slew and [sta::max_capacitance_violation_count] capacitance misses"
report_checks -path_delay min -group_path_count 5
