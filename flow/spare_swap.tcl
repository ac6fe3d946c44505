source [file join [file dirname [info script]] common.tcl]

load_stage eco
set_routing_layers -signal $signal_layers -clock $clock_layers
lassign [split $signal_layers -] bottom_layer top_layer
set drc_report [file join $build_dir spare_swap_drc.rpt]
set fill_cells {DECAPx*_ASAP7_75t_* FILLER*_ASAP7_75t_*}
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDefUnits]

# SPARE LIST
set handle [open [file join $build_dir spares.tsv]]
set rows [lrange [split [string trim [read $handle]] "\n"] 1 end]
close $handle

# SWAP IN PLACE
# The islands' masters are changed on the routed layout, so that every other cell and wire stays
# where it is. Gates keep their pins and are swapped. A flop gains SE and SI, so it is made again
# under its own name with every input on the tie net of its clock.
remove_fillers
global_route -start_incremental
set swapped {}
set tie_nets {}
foreach row $rows {
  lassign [split $row "\t"] name master
  if {![dict exists $spare_swap $master]} continue
  set inst [$block findInst $name]
  if {$inst eq "NULL"} { error "spare $name is not in the design" }
  set new [$db findMaster [dict get $spare_swap $master]]
  if {$new eq "NULL" || $new eq ""} { error "no master [dict get $spare_swap $master]" }
  if {[[$inst getMaster] getName] ne $master} { error "spare $name is [[$inst getMaster] getName], listed as $master" }
  if {[$new isSequential]} {
    set tie [[$inst findITerm CLK] getNet]
    if {$tie eq "NULL" || ![string match spare_*_low* [$tie getName]]} { error "spare flop $name has no tied clock" }
    set location [$inst getLocation]
    set orient [$inst getOrient]
    odb::dbInst_destroy $inst
    set inst [odb::dbInst_create $block $new $name]
    foreach pin {CLK D SE SI} { [$inst findITerm $pin] connect $tie }
    $inst setOrient $orient
    $inst setLocation {*}$location
    $inst setPlacementStatus PLACED
  } else {
    $inst setDoNotTouch 0
    if {![$inst swapMaster $new]} { error "spare $name: $master and [$new getName] differ in their pins" }
    $inst setDoNotTouch 1
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} { dict set tie_nets [$net getName] $net }
  }
  dict set swapped $name [$new getName]
}
global_connect
puts "spare_swap: [dict size $swapped] spare cells swapped, [dict size $tie_nets] tie nets"

# LEGAL PLACES
# Only the spares move, to the nearest free sites of their rows.
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $swapped [$inst getName]]} {
    $inst setPlacementStatus LOCKED
  }
}
set before {}
foreach row $rows {
  set name [lindex [split $row "\t"] 0]
  set inst [$block findInst $name]
  dict set before $name [$inst getLocation]
  if {![dict exists $swapped $name]} { $inst setPlacementStatus PLACED }
}
detailed_placement
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "LOCKED"} { $inst setPlacementStatus PLACED }
}
set moved 0
set furthest 0.0
foreach row $rows {
  set name [lindex [split $row "\t"] 0]
  set inst [$block findInst $name]
  lassign [dict get $before $name] x0 y0
  lassign [$inst getLocation] x1 y1
  if {$x0 == $x1 && $y0 == $y1} continue
  incr moved
  set furthest [expr {max($furthest, (abs($x1 - $x0) + abs($y1 - $y0)) / double($dbu))}]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} { dict set tie_nets [$net getName] $net }
  }
}
puts [format "spare_swap: %d spare cells moved, %.2f um at most" $moved $furthest]

# TIE WIRES
# Only the islands' tie nets are routed again.
dict for {name net} $tie_nets {
  if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
}
global_route -end_incremental
detailed_route -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer -output_drc $drc_report
filler_placement $fill_cells
global_connect
save_stage spare_swap

# SPARE LIST
set handle [open [file join $build_dir spare_swap.tsv] w]
puts $handle "cell\tmaster\tisland\tx_um\ty_um"
foreach row $rows {
  lassign [split $row "\t"] name master island
  set inst [$block findInst $name]
  lassign [$inst getLocation] x y
  puts $handle [format "%s\t%s\t%s\t%.3f\t%.3f" $name [[$inst getMaster] getName] $island \
    [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
}
close $handle

# CHECKS
set handle [open $drc_report]
set violations [regexp -all -line {^violation type} [read $handle]]
close $handle
puts "spare_swap: $violations router violations"
if {$violations} { error "spare_swap: $violations router violations are left ($drc_report)" }
puts "spare_swap: [check_antennas -report_file [file join $build_dir spare_swap_antennas.rpt]] antenna violations"
check_placement -verbose
report_vt_share spare_swap
