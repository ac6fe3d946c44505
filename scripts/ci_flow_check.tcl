source [file join [file dirname [info script]] .. flow common.tcl]

set stage $::env(CHECK_STAGE)
load_stage $stage
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set faults {}

# CONSTRAINTS
# Every query of the SDC must match something.
set unmatched {}
set queries {get_ports get_pins get_cells get_nets get_clocks get_lib_cells}
foreach command $queries {
  rename $command ::original_$command
  proc $command {args} [format {
    set result [::original_%s {*}$args]
    if {![llength $result] && "-quiet" ni $args} { lappend ::unmatched [list %s {*}$args] }
    return $result
  } $command $command]
}
timing_setup
foreach command $queries {
  rename $command {}
  rename ::original_$command $command
}
foreach query $unmatched { lappend faults "the constraint query '$query' matches nothing" }

set report [file join $build_dir $stage.check_setup.txt]
check_setup -verbose -unconstrained_endpoints -no_clock -generated_clocks > $report
set handle [open $report]
foreach line [split [read $handle] "\n"] {
  if {[regexp {^Warning} $line]} { lappend faults "check_setup: $line" }
}
close $handle

# MACROS
set die [$block getDieArea]
set boxes {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set name [$inst getName]
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    lappend faults "macro $name is [$inst getPlacementStatus], not fixed"
  }
  if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] || [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
    lappend faults "macro $name lies outside the die"
  }
  foreach {other other_box} $boxes {
    if {[$box xMin] < [lindex $other_box 2] && [lindex $other_box 0] < [$box xMax] &&
        [$box yMin] < [lindex $other_box 3] && [lindex $other_box 1] < [$box yMax]} {
      lappend faults "macro $name overlaps $other"
    }
  }
  lappend boxes $name [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
if {[llength $boxes] != 32} { lappend faults "expected 16 macros, found [expr {[llength $boxes] / 2}]" }

# SUPPLIES
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      lappend faults "supply pin [$inst getName]/[[$iterm getMTerm] getName] is unconnected"
    }
  }
}
# Cells are not legalized yet, so the grid is checked as at the floorplan.
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net -floorplanning} message]} { lappend faults "supply net $net: $message" }
}

# VERDICT
foreach fault [lrange $faults 0 49] { puts "FAULT: $fault" }
if {[llength $faults]} {
  puts "ci flow check: [llength $faults] faults"
  exit 1
}
puts "ci flow check: constraints, macros and supplies clean"
