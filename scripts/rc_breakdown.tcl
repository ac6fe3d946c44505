# Each net of CHECK_DB under the check's global-route estimate and the sign-off SPEF in CHECK_OUT,
# for scripts/rc_breakdown.py. CONGESTION_REPORT is the global-route stage's congestion report.
set flow_corners ss
source [file join [file dirname [info script]] .. flow common.tcl]
set_thread_count 4

read_db $::env(CHECK_DB)
set ::clock_tree_built 1
read_sdc [mode_sdc func]
source [file join $tech_dir rc.tcl]
set out_dir $::env(CHECK_OUT)
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set corner [sta::cmd_corner]
set layers {M1 M2 M3 M4 M5 M6 M7}

# CONGESTED NETS
set congested {}
set handle [open $::env(CONGESTION_REPORT)]
foreach line [split [read $handle] "\n"] {
  if {![regexp {^\s*srcs:} $line]} continue
  foreach word [split [string trim $line]] {
    if {[regexp {^net:(.+)$} $word -> name]} { dict set congested $name 1 }
  }
}
close $handle

# MACROS
set macro_boxes {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  lappend macro_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

# Length of the segment from (x0, y0) to (x1, y1) that lies inside the macros, in dbu
proc macro_overlap {x0 y0 x1 y1} {
  if {$x0 > $x1} { lassign [list $x1 $x0] x0 x1 }
  if {$y0 > $y1} { lassign [list $y1 $y0] y0 y1 }
  set inside 0
  foreach box $::macro_boxes {
    lassign $box left bottom right top
    if {$x1 < $left || $x0 > $right || $y1 < $bottom || $y0 > $top} continue
    incr inside [expr {max(0, min($x1, $right) - max($x0, $left)) + max(0, min($y1, $top) - max($y0, $bottom))}]
  }
  return $inside
}

# ESTIMATE
# The same global route as the check's estimate view.
remove_fillers
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers $route_adjustment
global_route
estimate_parasitics -global_routing

set names {}
set estimate {}
foreach net [get_nets *] {
  set name [get_full_name $net]
  lappend names $name
  dict set estimate $name [expr {[$net wire_capacitance $corner max] * 1e15}]
}
set guide_file [file join $out_dir rc_breakdown_global.txt]
report_wire_length -net $names -global_route -verbose -file $guide_file

# The file gives a line per net: tool, net, total, pins, vias, then M1 to Pad.
set global {}
set handle [open $guide_file]
gets $handle
while {[gets $handle line] >= 0} {
  set fields [split [string trim $line] " "]
  if {[llength $fields] < 12} { error "unreadable line in $guide_file: $line" }
  dict set global [lindex $fields 1] [lrange $fields 5 11]
}
close $handle

# EXTRACTION
read_spef [file join $out_dir signoff.spef]

set segments [open [file join $out_dir rc_segments.tsv] w]
puts $segments "# dbu_per_micron $micron"
set handle [open [file join $out_dir rc_breakdown.tsv] w]
puts $handle [join [concat net kind pins estimate_ff extracted_ff macro_um congested \
  [lmap layer $layers { string cat routed_ $layer }] vias [lmap layer $layers { string cat global_ $layer }]] "\t"]
foreach name $names {
  set net [$block findNet $name]
  if {$net eq "NULL" || $net eq ""} { error "net $name is not in the database" }
  if {[$net getSigType] in {POWER GROUND}} continue
  set rule [$net getNonDefaultRule]
  if {$rule ne "NULL" && $rule ne ""} {
    set kind clock_rule
  } elseif {[$net getSigType] eq "CLOCK" || [string match clknet* $name]} {
    set kind clock
  } else {
    set kind signal
  }

  # Routed length by layer, vias and length over the macros
  array unset length
  set vias 0
  set over 0
  set wire [$net getWire]
  if {$wire ne "NULL" && $wire ne ""} {
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    set last ""
    set layer ""
    for {set opcode [$decoder next]} {$opcode != $odb::dbWireDecoder_END_DECODE} {set opcode [$decoder next]} {
      if {$opcode == $odb::dbWireDecoder_PATH || $opcode == $odb::dbWireDecoder_JUNCTION || $opcode == $odb::dbWireDecoder_SHORT} {
        set layer [[$decoder getLayer] getName]
        set last ""
      } elseif {$opcode == $odb::dbWireDecoder_POINT || $opcode == $odb::dbWireDecoder_POINT_EXT} {
        set point [$decoder getPoint]
        if {$last ne ""} {
          lassign $last x0 y0
          lassign $point x1 y1
          set step [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
          set length($layer) [expr {[info exists length($layer)] ? $length($layer) + $step : $step}]
          incr over [macro_overlap $x0 $y0 $x1 $y1]
          puts $segments "$name\t$layer\t$x0\t$y0\t$x1\t$y1"
        }
        set last $point
      } elseif {$opcode == $odb::dbWireDecoder_TECH_VIA} {
        incr vias
        set layer [[[$decoder getTechVia] getTopLayer] getName]
        set last [$decoder getPoint]
      } elseif {$opcode == $odb::dbWireDecoder_VIA} {
        incr vias
        set layer [[[$decoder getVia] getTopLayer] getName]
        set last [$decoder getPoint]
      }
    }
  }

  set sta_net [sta::find_net $name]
  set row [list $name $kind [llength [$net getITerms]] [format %.4f [dict get $estimate $name]] \
    [format %.4f [expr {[$sta_net wire_capacitance $corner max] * 1e15}]] \
    [format %.3f [expr {double($over) / $micron}]] [dict exists $congested $name]]
  foreach layer $layers {
    lappend row [format %.3f [expr {([info exists length($layer)] ? $length($layer) : 0) / double($micron)}]]
  }
  lappend row $vias
  if {[dict exists $global $name]} {
    lappend row {*}[dict get $global $name]
  } else {
    lappend row {*}[lrepeat [llength $layers] 0]
  }
  puts $handle [join $row "\t"]
}
close $handle
close $segments
puts "rc breakdown: [llength $names] nets written to [file join $out_dir rc_breakdown.tsv]"
