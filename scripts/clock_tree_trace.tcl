set out_dir $::env(CHECK_OUT)
source [file join [file dirname [info script]] .. flow common.tcl]
if {[info exists ::env(CHECK_THREADS)]} { set_thread_count $::env(CHECK_THREADS) }
file mkdir $out_dir

read_db $::env(CHECK_DB)
set block [ord::get_db_block]
set dbu [$block getDefUnits]

# TIMING
# The view of the insertion delay check: functional mode, SS with the late derate, and the
# kit's extraction on a routed database or the placement estimate before routing.
set ::clock_tree_built 1
read_sdc [mode_sdc func]
source [file join $tech_dir rc.tcl]
set routed 0
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}
if {$routed} {
  extract_parasitics -ext_model_file $tech_rcx_rules
  write_spef [file join $out_dir trace.spef]
  read_spef [file join $out_dir trace.spef]
  set parasitics "extracted"
} else {
  estimate_parasitics -placement
  set parasitics "placement estimate"
}
set corner [sta::cmd_corner]

# TREE CELLS
# Buffers, inverters and clock gates reached from the clk port, each with its level (cells from
# the port up to and including it) and whether it inverts the port's edge.
proc tree_kind {inst} {
  set master [[$inst getMaster] getName]
  if {[string match ICG* $master]} { return gate }
  if {[regexp {^(BUF|HB)} $master]} { return buffer }
  if {[regexp {^(INV|CKINV)} $master]} { return inverter }
  return ""
}

proc pin_names {kind} {
  expr {$kind eq "gate" ? {CLK GCLK} : {A Y}}
}

set port_net [[$block findBTerm clk] getNet]
set cells [dict create]
set tree_nets [list [list $port_net 0 ""]]
set pending [list [list $port_net 0 "" 0]]
while {[llength $pending]} {
  lassign [lindex $pending 0] net level parent inverted
  set pending [lrange $pending 1 end]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set kind [tree_kind $inst]
    if {$kind eq ""} continue
    lassign [pin_names $kind] input output
    if {[[$iterm getMTerm] getName] ne $input} continue
    set name [$inst getName]
    if {[dict exists $cells $name]} continue
    set out_inverted [expr {$kind eq "inverter" ? !$inverted : $inverted}]
    dict set cells $name [dict create inst $inst kind $kind level [expr {$level + 1}] parent $parent \
      inverted $inverted]
    set out_net [[$inst findITerm $output] getNet]
    if {$out_net ne "NULL"} {
      lappend tree_nets [list $out_net [expr {$level + 1}] $name]
      lappend pending [list $out_net [expr {$level + 1}] $name $out_inverted]
    }
  }
}

# Late arrival of the edge that becomes the sinks' rising edge
proc edge_arrival {pin inverted} {
  get_property $pin [expr {$inverted ? "arrival_max_fall" : "arrival_max_rise"}]
}

proc edge_slew {pin inverted} {
  get_property $pin [expr {$inverted ? "slew_max_fall" : "slew_max_rise"}]
}

proc timer_pin {inst term} {
  sta::find_pin "[$inst getName]/$term"
}

# STAGE DELAYS
# Cell and wire delay summed from the port to each cell's output, in level order so that a
# parent is done before its children.
set port_pin [sta::find_pin clk]
set port_arrival [get_property $port_pin arrival_max_rise]
set order [lsort -integer -index 1 [lmap {name info} $cells { list $name [dict get $info level] }]]
foreach entry $order {
  set name [lindex $entry 0]
  set info [dict get $cells $name]
  set inst [dict get $info inst]
  set inverted [dict get $info inverted]
  lassign [pin_names [dict get $info kind]] input output
  set in_arrival [edge_arrival [timer_pin $inst $input] $inverted]
  set out_inverted [expr {[dict get $info kind] eq "inverter" ? !$inverted : $inverted}]
  set out_arrival [edge_arrival [timer_pin $inst $output] $out_inverted]
  set parent [dict get $info parent]
  if {$parent eq ""} {
    set up_arrival $port_arrival
    set up_cell 0.0
    set up_wire 0.0
  } else {
    set up [dict get $cells $parent]
    set up_arrival [dict get $up out_arrival]
    set up_cell [dict get $up sum_cell]
    set up_wire [dict get $up sum_wire]
  }
  dict set info in_arrival $in_arrival
  dict set info out_arrival $out_arrival
  dict set info out_inverted $out_inverted
  dict set info wire_delay [expr {$in_arrival - $up_arrival}]
  dict set info cell_delay [expr {$out_arrival - $in_arrival}]
  dict set info sum_wire [expr {$up_wire + $in_arrival - $up_arrival}]
  dict set info sum_cell [expr {$up_cell + $out_arrival - $in_arrival}]
  dict set info in_slew [edge_slew [timer_pin $inst $input] $inverted]
  dict set cells $name $info
}

# WIRE BY LAYER
# Routed length of a net on each layer from its wire, or nothing before routing.
set layers {M1 M2 M3 M4 M5 M6 M7}
proc wire_lengths {net} {
  set lengths [dict create]
  foreach layer $::layers { dict set lengths $layer 0.0 }
  dict set lengths vias 0
  set wire [$net getWire]
  if {$wire eq "NULL" || $wire eq ""} { return $lengths }
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set last ""
  set layer ""
  for {set opcode [$decoder next]} {$opcode != $odb::dbWireDecoder_END_DECODE} {set opcode [$decoder next]} {
    if {$opcode == $odb::dbWireDecoder_PATH || $opcode == $odb::dbWireDecoder_JUNCTION
        || $opcode == $odb::dbWireDecoder_SHORT} {
      set layer [[$decoder getLayer] getName]
      set last ""
    } elseif {$opcode == $odb::dbWireDecoder_POINT || $opcode == $odb::dbWireDecoder_POINT_EXT} {
      set point [$decoder getPoint]
      if {$last ne "" && [dict exists $lengths $layer]} {
        set step [expr {abs([lindex $point 0] - [lindex $last 0]) + abs([lindex $point 1] - [lindex $last 1])}]
        dict set lengths $layer [expr {[dict get $lengths $layer] + double($step) / $::dbu}]
      }
      set last $point
    } elseif {$opcode == $odb::dbWireDecoder_TECH_VIA} {
      dict incr lengths vias
      set layer [[[$decoder getTechVia] getTopLayer] getName]
      set last [$decoder getPoint]
    } elseif {$opcode == $odb::dbWireDecoder_VIA} {
      dict incr lengths vias
      set layer [[[$decoder getVia] getTopLayer] getName]
      set last [$decoder getPoint]
    }
  }
  return $lengths
}

# Half the bounding box of a net's pins, the least wire that can join them
proc net_span {net} {
  set boxes {}
  foreach iterm [$net getITerms] {
    set box [$iterm getBBox]
    lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  foreach bterm [$net getBTerms] {
    set box [$bterm getBBox]
    lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  set xs {}
  set ys {}
  foreach box $boxes {
    lappend xs [expr {([lindex $box 0] + [lindex $box 2]) / 2}]
    lappend ys [expr {([lindex $box 1] + [lindex $box 3]) / 2}]
  }
  set xs [lsort -integer $xs]
  set ys [lsort -integer $ys]
  expr {double([lindex $xs end] - [lindex $xs 0] + [lindex $ys end] - [lindex $ys 0]) / $::dbu}
}

# M5 STRAPS
# The core grid's M5 straps as x intervals over the band of rows at the middle of the core, and
# the M5 tracks that a signal wire can take between them at the layer's spacing.
set core [$block getCoreArea]
set middle [expr {([$core yMin] + [$core yMax]) / 2}]
set tech [[ord::get_db] getTech]
set m5 [$tech findLayer M5]
set m5_width [$m5 getWidth]
set m5_spacing [$m5 getSpacing]
set m5_pitch [$m5 getPitch]
set straps {}
foreach supply {VDD VSS} {
  foreach swire [[$block findNet $supply] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne "M5"} continue
      if {[$box yMin] > $middle || [$box yMax] < $middle} continue
      if {[$box getDY] < [$box getDX]} continue
      lappend straps [list [$box xMin] [$box xMax] $supply]
    }
  }
}
set straps [lsort -integer -index 0 $straps]
set strap_edges [lmap strap $straps { lindex $strap 0 }]
set vdd_edges [lmap strap $straps { if {[lindex $strap 2] ne "VDD"} continue; lindex $strap 0 }]
set pitches {}
foreach first [lrange $vdd_edges 0 end-1] second [lrange $vdd_edges 1 end] { lappend pitches [expr {$second - $first}] }
set pitch_count [dict create]
foreach step $pitches { dict incr pitch_count $step }
set strap_pitch [lindex [lsort -stride 2 -integer -index 1 -decreasing $pitch_count] 0]

set grid [$block findTrackGrid $m5]
set tracks [$grid getGridX]
proc blocked_track {x} {
  set low [expr {$x - $::m5_width / 2 - $::m5_spacing}]
  set high [expr {$x + $::m5_width / 2 + $::m5_spacing}]
  set index [lsearch -integer -bisect $::strap_edges $high]
  for {set i $index} {$i >= 0} {incr i -1} {
    lassign [lindex $::straps $i] left right
    if {$right <= $low} break
    if {$left < $high} { return 1 }
  }
  return 0
}
set core_tracks 0
set free_tracks 0
foreach x $tracks {
  if {$x < [$core xMin] || $x > [$core xMax]} continue
  incr core_tracks
  if {![blocked_track $x]} { incr free_tracks }
}
puts [format "clock trace: M5 straps at y = %.1f um: %d straps, pitch of a net %.3f um, %d of %d M5 tracks in the core free (%.1f%%), %.1f free tracks a pitch" \
  [expr {double($middle) / $dbu}] [llength $straps] [expr {double($strap_pitch) / $dbu}] $free_tracks $core_tracks \
  [expr {100.0 * $free_tracks / $core_tracks}] [expr {double($free_tracks) / $core_tracks * $strap_pitch / $m5_pitch}]]

# Distance from an x to the nearest free M5 track, in tracks
proc free_track_distance {x} {
  set pitch $::m5_pitch
  set index [lsearch -integer -bisect $::tracks $x]
  for {set step 0} {$step < 64} {incr step} {
    foreach i [list [expr {$index - $step}] [expr {$index + 1 + $step}]] {
      if {$i < 0 || $i >= [llength $::tracks]} continue
      set track [lindex $::tracks $i]
      if {![blocked_track $track]} { return [expr {double(abs($track - $x)) / $pitch}] }
    }
  }
  return 64.0
}

# CELLS
set handle [open [file join $out_dir tree_cells.tsv] w]
puts $handle [join {cell parent master kind level x_um y_um in_arrival out_arrival wire_delay cell_delay in_slew fanout sinks
  span_um wire_um M1 M2 M3 M4 M5 M6 M7 vias wire_ff ndr under_strap free_track_distance} "\t"]
set sink_pins [all_registers -clock clk -clock_pins]
set sink_names [dict create]
foreach pin $sink_pins { dict set sink_names [get_full_name $pin] 1 }
set net_rows [dict create]
foreach entry $tree_nets {
  lassign $entry net level driver
  set lengths [wire_lengths $net]
  set total 0.0
  foreach layer $layers { set total [expr {$total + [dict get $lengths $layer]}] }
  set sta_net [sta::find_net [$net getName]]
  set wire_ff [expr {$sta_net eq "NULL" || $sta_net eq "" ? 0.0 : [$sta_net wire_capacitance $corner max] * 1e15}]
  set fanout 0
  set sinks 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    incr fanout
    set name "[string map {\\ {}} [[$iterm getInst] getName]]/[[$iterm getMTerm] getName]"
    if {[dict exists $sink_names $name]} { incr sinks }
  }
  dict set net_rows $driver [dict create net $net level $level lengths $lengths total $total wire_ff $wire_ff \
    fanout $fanout sinks $sinks span [net_span $net] ndr [expr {[$net getNonDefaultRule] ne "NULL"}]]
}
foreach entry $order {
  set name [lindex $entry 0]
  set info [dict get $cells $name]
  set inst [dict get $info inst]
  lassign [pin_names [dict get $info kind]] input output
  set box [[$inst findITerm $output] getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  lassign [$inst getLocation] left bottom
  set row [dict create fanout 0 sinks 0 span 0 total 0 wire_ff 0 ndr 0 lengths [dict create M1 0 M2 0 M3 0 M4 0 M5 0 M6 0 M7 0 vias 0]]
  if {[dict exists $net_rows $name]} { set row [dict get $net_rows $name] }
  set line [list [string map {\\ {}} $name] [string map {\\ {}} [dict get $info parent]] [[$inst getMaster] getName] [dict get $info kind] [dict get $info level] \
    [format %.3f [expr {double($left) / $dbu}]] [format %.3f [expr {double($bottom) / $dbu}]]]
  foreach key {in_arrival out_arrival wire_delay cell_delay in_slew} { lappend line [format %.2f [dict get $info $key]] }
  lappend line [dict get $row fanout] [dict get $row sinks] [format %.1f [dict get $row span]] [format %.1f [dict get $row total]]
  foreach layer $layers { lappend line [format %.1f [dict get $row lengths $layer]] }
  lappend line [dict get $row lengths vias] [format %.2f [dict get $row wire_ff]] [dict get $row ndr] \
    [blocked_track $x] [format %.1f [free_track_distance $x]]
  puts $handle [join $line "\t"]
}
close $handle

# SINKS
# Every clk register and macro clock pin with the cell and wire delay of its path, its depth and
# its driver.
set handle [open [file join $out_dir sinks.tsv] w]
puts $handle [join {pin x_um y_um arrival slew depth driver cells_ps wires_ps} "\t"]
set worst 0.0
set worst_pin ""
set sum 0.0
set sum_cell 0.0
set sum_wire 0.0
set depths [dict create]
set inverted_sinks 0
foreach pin $sink_pins {
  set arrival [get_property $pin arrival_max_rise]
  set db_pin [sta::sta_to_db_pin $pin]
  set net [$db_pin getNet]
  set box [$db_pin getBBox]
  set driver [[[driver_of $net] getInst] getName]
  set info [dict get $cells $driver]
  set cell [dict get $info sum_cell]
  set wire [expr {[dict get $info sum_wire] + $arrival - [dict get $info out_arrival]}]
  set depth [dict get $info level]
  dict incr depths $depth
  incr inverted_sinks [dict get $info out_inverted]
  set sum [expr {$sum + $arrival}]
  set sum_cell [expr {$sum_cell + $cell}]
  set sum_wire [expr {$sum_wire + $wire}]
  if {$arrival > $worst} {
    set worst $arrival
    set worst_pin $pin
  }
  puts $handle [format "%s\t%.3f\t%.3f\t%.2f\t%.2f\t%d\t%s\t%.2f\t%.2f" [get_full_name $pin] \
    [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}] $arrival \
    [get_property $pin slew_max_rise] $depth [string map {\\ {}} $driver] $cell $wire]
}
close $handle
set count [llength $sink_pins]
puts [format "clock trace: %s, %d sinks, latest %.1f ps at %s, mean %.1f ps (cells %.1f, wires %.1f)" $parasitics \
  $count $worst [get_full_name $worst_pin] [expr {$sum / $count}] [expr {$sum_cell / $count}] [expr {$sum_wire / $count}]]
puts "clock trace: sinks by depth [lsort -integer -stride 2 -index 0 $depths]"
if {$inverted_sinks} { error "$inverted_sinks sinks see the port's falling edge, which the sums here do not handle" }

# LEVELS
# Cells, masters and wire of the nets that each level's cells drive.
set levels [lsort -integer -unique [lmap {name info} $cells { dict get $info level }]]
foreach level $levels {
  set masters [dict create]
  set wire [dict create M1 0 M2 0 M3 0 M4 0 M5 0 M6 0 M7 0]
  set span 0.0
  set count 0
  set sum_cell 0.0
  foreach {name info} $cells {
    if {[dict get $info level] != $level} continue
    incr count
    dict incr masters [regsub {_ASAP7_75t_} [[[dict get $info inst] getMaster] getName] _]
    set sum_cell [expr {$sum_cell + [dict get $info cell_delay]}]
    if {[dict exists $net_rows $name]} {
      set row [dict get $net_rows $name]
      foreach layer $layers { dict set wire $layer [expr {[dict get $wire $layer] + [dict get $row lengths $layer]}] }
      set span [expr {$span + [dict get $row span]}]
    }
  }
  set total 0.0
  foreach layer $layers { set total [expr {$total + [dict get $wire $layer]}] }
  puts [format "clock trace: level %d, %d cells, mean cell delay %.1f ps, driven wire %.0f um (spans %.0f um): %s; %s" \
    $level $count [expr {$sum_cell / $count}] $total $span \
    [join [lmap layer $layers { format "%s %.0f" $layer [dict get $wire $layer] }] ", "] \
    [join [lmap {master number} [lsort -stride 2 -integer -index 1 -decreasing $masters] { format "%d %s" $number $master }] ", "]]
}

# WHOLE TREE
set wire [dict create M1 0 M2 0 M3 0 M4 0 M5 0 M6 0 M7 0]
set vias 0
set wire_ff 0.0
set span 0.0
dict for {driver row} $net_rows {
  foreach layer $layers { dict set wire $layer [expr {[dict get $wire $layer] + [dict get $row lengths $layer]}] }
  incr vias [dict get $row lengths vias]
  set wire_ff [expr {$wire_ff + [dict get $row wire_ff]}]
  set span [expr {$span + [dict get $row span]}]
}
set total 0.0
foreach layer $layers { set total [expr {$total + [dict get $wire $layer]}] }
# Resistance from the technology setup's layer values, which are in kohm per um
set handle [open [file join $tech_dir rc.tcl]]
set rc_text [read $handle]
close $handle
set resistance 0.0
foreach layer $layers {
  if {![regexp "set_layer_rc -layer $layer -resistance (\\S+)" $rc_text -> ohms]} { error "no resistance of $layer in rc.tcl" }
  set resistance [expr {$resistance + [dict get $wire $layer] * $ohms}]
}
set under 0
set distance 0.0
foreach {name info} $cells {
  set box [[[dict get $info inst] findITerm [lindex [pin_names [dict get $info kind]] 1]] getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  incr under [blocked_track $x]
  set distance [expr {$distance + [free_track_distance $x]}]
}
puts [format "clock trace: %d tree cells, %d nets, wire %.0f um over spans of %.0f um, %d vias, %.1f fF of wire (%.4f fF/um), %.1f kohm of wire (%.2f ohm/um)" \
  [dict size $cells] [llength $tree_nets] $total $span $vias $wire_ff [expr {$total > 0 ? $wire_ff / $total : 0}] \
  $resistance [expr {$total > 0 ? 1000 * $resistance / $total : 0}]]
puts "clock trace: wire by layer [join [lmap layer $layers { format "%s %.0f" $layer [dict get $wire $layer] }] {, }]"
puts [format "clock trace: %d of %d tree cells with the output pin under an M5 strap, %.2f tracks to a free M5 track on average" \
  $under [dict size $cells] [expr {$distance / [dict size $cells]}]]

# LATEST SINK
# Its path from the port, stage by stage.
set net [[sta::sta_to_db_pin $worst_pin] getNet]
set chain {}
set name [[[driver_of $net] getInst] getName]
while {$name ne ""} {
  set chain [linsert $chain 0 $name]
  set name [dict get $cells $name parent]
}
puts "clock trace: path to [get_full_name $worst_pin]"
puts [format "  %-44s %-22s %5s %9s %9s %9s %7s %7s %7s  %s" cell master level x_um y_um wire_ps cell_ps arrival fanout "driven wire by layer, um"]
foreach name $chain {
  set info [dict get $cells $name]
  set inst [dict get $info inst]
  lassign [$inst getLocation] x y
  set row [dict get $net_rows $name]
  puts [format "  %-44s %-22s %5d %9.2f %9.2f %9.1f %7.1f %7.1f %7d  %s" [string map {\\ {}} $name] \
    [[$inst getMaster] getName] [dict get $info level] [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] \
    [dict get $info wire_delay] [dict get $info cell_delay] [dict get $info out_arrival] [dict get $row fanout] \
    [join [lmap layer $layers { if {[dict get $row lengths $layer] < 0.05} continue; format "%s %.1f" $layer [dict get $row lengths $layer] }] " "]]
}
set last [dict get $cells [lindex $chain end]]
puts [format "  %-44s %-22s %5s %9s %9s %9.1f %7s %7.1f" [get_full_name $worst_pin] sink "" "" "" \
  [expr {$worst - [dict get $last out_arrival]}] "" $worst]

# NAMED NETS
# Each routed segment and via of the nets in TRACE_NETS.
if {[info exists ::env(TRACE_NETS)]} {
  foreach name $::env(TRACE_NETS) {
    set net [$block findNet $name]
    if {$net eq "NULL" || [$net getWire] eq "NULL"} { error "no routed net $name" }
    set box [$net getTermBBox]
    foreach strap $straps {
      lassign $strap left right supply
      if {$right < [$box xMin] - $dbu || $left > [$box xMax] + $dbu} continue
      puts [format "clock trace: net %s beside the %s strap at x = %.3f to %.3f" $name $supply \
        [expr {double($left) / $dbu}] [expr {double($right) / $dbu}]]
    }
    set decoder [odb::dbWireDecoder]
    $decoder begin [$net getWire]
    set last ""
    for {set opcode [$decoder next]} {$opcode != $odb::dbWireDecoder_END_DECODE} {set opcode [$decoder next]} {
      if {$opcode == $odb::dbWireDecoder_PATH || $opcode == $odb::dbWireDecoder_JUNCTION
          || $opcode == $odb::dbWireDecoder_SHORT} {
        set layer [[$decoder getLayer] getName]
        set last ""
      } elseif {$opcode == $odb::dbWireDecoder_POINT || $opcode == $odb::dbWireDecoder_POINT_EXT} {
        set point [$decoder getPoint]
        if {$last ne "" && $point ne $last} {
          puts [format "clock trace: net %s %s %.3f %.3f to %.3f %.3f" $name $layer \
            {*}[lmap value [concat $last $point] { expr {double($value) / $dbu} }]]
        }
        set last $point
      } elseif {$opcode == $odb::dbWireDecoder_TECH_VIA} {
        set point [$decoder getPoint]
        puts [format "clock trace: net %s via %s at %.3f %.3f" $name [[$decoder getTechVia] getName] \
          {*}[lmap value $point { expr {double($value) / $dbu} }]]
        set last $point
      }
    }
  }
}
