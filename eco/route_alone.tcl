source flow/common.tcl

# The router moves neighbouring wires and clock trunks whenever it routes, so this scratch session
# holds every other net as special wiring with its own shapes, and routes only the changed nets.
set eco_dir $::env(ECO_FLOW_DIR)
set input [expr {[info exists ::env(ECO_ROUTE_IN)] ? $::env(ECO_ROUTE_IN) : [file join $eco_dir connect.def]}]
set nets_file [expr {[info exists ::env(ECO_ROUTE_NETS)] ? $::env(ECO_ROUTE_NETS) : [file join $eco_dir changed_nets.txt]}]
set output [expr {[info exists ::env(ECO_ROUTE_OUT)] ? $::env(ECO_ROUTE_OUT) : [file join $eco_dir route_alone.def]}]
read_def $input
set block [ord::get_db_block]

# Wires that a listed net still has are removed, so that it is routed again as a whole.
set handle [open $nets_file]
set changed {}
foreach name [split [string trim [read $handle]] "\n"] {
  set net [$block findNet $name]
  if {$net eq "NULL"} { error "eco route: no net $name" }
  if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
  dict set changed $name 1
}
close $handle

# HELD NETS
set held 0
set shapes 0
set shape [odb::new_dbShape]
set iterator [odb::new_dbWireShapeItr]
foreach net [$block getNets] {
  if {[$net isSpecial] || [dict exists $changed [$net getName]]} continue
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    set swire [odb::dbSWire_create $net ROUTED]
    $iterator begin $wire
    while {[$iterator next $shape]} {
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} { set via [$shape getVia] }
        set box [$via getBBox]
        odb::dbSBox_create $swire $via [expr {[$shape xMin] - [$box xMin]}] [expr {[$shape yMin] - [$box yMin]}] NONE
      } else {
        odb::dbSBox_create $swire [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
      }
      incr shapes
    }
    odb::dbWire_destroy $wire
  }
  $net setSpecial
  incr held
}
puts "eco route: $held nets held as special wiring, $shapes shapes"

# CHANGED NETS
set_routing_layers -signal $signal_layers -clock $clock_layers
lassign [split $signal_layers -] bottom_layer top_layer
set drc_report [file join $eco_dir route_drc.rpt]
global_route -verbose
detailed_route -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer -output_drc $drc_report

set handle [open $drc_report]
set violations [regexp -all -line {^violation type} [read $handle]]
close $handle
puts "eco route: $violations router violations"
write_def $output
if {$violations} { error "eco route: $violations router violations are left ($drc_report)" }
