source [file join [file dirname [info script]] .. flow common.tcl]

if {[info exists ::env(CHECK_DB)]} {
  read_db $::env(CHECK_DB)
} else {
  load_stage place
}
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set failures 0

proc result {ok text} {
  if {$ok} {
    puts "PASS: $text"
  } else {
    puts "FAIL: $text"
    incr ::failures
  }
}

proc um {value} { expr {double($value) / $::dbu} }

set core [$block getCoreArea]
set die [$block getDieArea]
set core_width [um [$core dx]]
set core_height [um [$core dy]]
set core_right [um [$core xMax]]
set core_top [um [$core yMax]]
set core_bottom [um [$core yMin]]
set lattice_left [expr {$core_right - $lattice_width}]

# OUTLINE AND UTILIZATION
set site [[lindex [$block getRows] 0] getSite]
set frozen_width [expr {$core_sites * [um [$site getWidth]]}]
set frozen_height [expr {$core_rows * [um [$site getHeight]]}]
result [expr {abs($core_width - $frozen_width) < 0.001 && abs($core_height - $frozen_height) < 0.001}] \
  [format "core %.3f x %.3f um, frozen outline %.3f x %.3f um" $core_width $core_height $frozen_width $frozen_height]
set ratio [expr {$core_width / $core_height}]
result [expr {abs($ratio - $aspect_ratio) < 0.01 * $aspect_ratio}] \
  [format "core %.2f x %.2f um, aspect %.3f against %.2f" $core_width $core_height $ratio $aspect_ratio]

set area 0.0
set macros {}
set cells {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {$area + [um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    lappend macros $inst
  } else {
    lappend cells $inst
  }
}
set utilization [expr {$area / ($core_width * $core_height)}]
# Placement comes before the clock tree and hold repair, which the outline leaves room for.
result [expr {$utilization <= $target_utilization + 0.01 && $utilization >= $target_utilization - 0.10}] \
  [format "placed utilization %.1f%%, target %.0f%% after the clock tree" [expr {100 * $utilization}] [expr {100 * $target_utilization}]]

# MACROS
result [expr {[llength $macros] == 16}] "[llength $macros] lattice macros"
set rows {}
foreach inst $macros {
  set name [$inst getName]
  if {![regexp {u_lane([01])\W.*g_bank\\?\[([0-7])\\?\]} $name -> lane class]} {
    result 0 "macro $name is no lattice bank"
    continue
  }
  set box [$inst getBBox]
  set side [expr {$class % 2}]
  set orient [$inst getOrient]
  if {$lane == 0} {
    set expected [expr {$side == 0 ? "R180" : "MX"}]
    set flush [expr {abs([um [$box yMax]] - $core_top) < 0.3}]
  } else {
    set expected [expr {$side == 0 ? "MY" : "R0"}]
    set flush [expr {abs([um [$box yMin]] - $core_bottom) < 0.3}]
  }
  result [expr {$orient eq $expected}] "$name orientation $orient, planned $expected"
  result $flush "$name flush with the [expr {$lane == 0 ? "north" : "south"}] core edge"
  result [expr {[um [$box xMin]] >= $lattice_left - 0.01}] "$name within the east $lattice_width um"
  dict set rows $lane $class $box

  # The clock pin must face the band between the rows.
  set clock_pin [[$inst findITerm clk] getBBox]
  set clock_y [um [expr {([$clock_pin yMin] + [$clock_pin yMax]) / 2}]]
  if {$lane == 0} {
    set facing [expr {$clock_y - [um [$box yMin]] < 1.0}]
  } else {
    set facing [expr {[um [$box yMax]] - $clock_y < 1.0}]
  }
  result $facing [format "%s clock pin at y = %.2f um faces the band" $name $clock_y]
}
dict for {lane banks} $rows {
  for {set pair 0} {$pair < 4} {incr pair} {
    if {![dict exists $banks [expr {2 * $pair}]] || ![dict exists $banks [expr {2 * $pair + 1}]]} continue
    set left [dict get $banks [expr {2 * $pair}]]
    set right [dict get $banks [expr {2 * $pair + 1}]]
    set channel [um [expr {[$right xMin] - [$left xMax]}]]
    result [expr {$channel >= 10.0}] [format "lane %d pair %d channel %.2f um between pin edges" $lane $pair $channel]
  }
}

# KEEP-OUTS
set intruders 0
set keepouts {}
foreach inst $macros {
  set box [$inst getBBox]
  set halo [expr {round($macro_halo * $dbu)}]
  lappend keepouts [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  lappend keepouts [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
foreach inst $cells {
  if {[string match TAPCELL* [[$inst getMaster] getName]]} continue
  set box [$inst getBBox]
  foreach keepout $keepouts {
    lassign $keepout x0 y0 x1 y1
    if {[$box xMin] < $x1 && $x0 < [$box xMax] && [$box yMin] < $y1 && $y0 < [$box yMax]} {
      incr intruders
      break
    }
  }
}
result [expr {$intruders == 0}] "$intruders cells in macro halos or blockages"

# PINS
# clk enters at the foot of the first channel of the south row.
set first_pair {}
foreach inst $macros {
  if {[$inst getOrient] eq "MY"} { lappend first_pair [list [um [[$inst getBBox] xMax]] $inst] }
}
if {[llength $first_pair]} {
  set first_channel [expr {[lindex [lsort -real -index 0 $first_pair] 0 0] + $macro_channel / 2}]
} else {
  set first_channel -1000.0
}
set mid_height [expr {($core_bottom + $core_top) / 2}]
set misplaced {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {$name in {VDD VSS}} continue
  set pins [$bterm getBPins]
  if {![llength $pins]} {
    lappend misplaced "$name unplaced"
    continue
  }
  set box [[lindex [[lindex $pins 0] getBoxes] 0] getBox]
  set x [um [expr {([$box xMin] + [$box xMax]) / 2}]]
  set y [um [expr {([$box yMin] + [$box yMax]) / 2}]]
  set west [expr {[$box xMin] == [$die xMin]}]
  set east [expr {[$box xMax] == [$die xMax]}]
  set south [expr {[$box yMin] == [$die yMin]}]
  if {[string match vid_in_* $name]} {
    set ok [expr {$west && abs($y - $mid_height) <= 15}]
  } elseif {[string match vid_out_* $name]} {
    set ok [expr {$east && abs($y - $mid_height) <= 15}]
  } elseif {$name eq "clk"} {
    set ok [expr {$south && abs($x - $first_channel) <= 1}]
    puts [format "INFO: clk at x = %.2f um, the first channel of the south row at %.2f um, planned near %.0f um" \
      $x $first_channel $clock_pin_x]
  } else {
    set ok [expr {$south && $x < $lattice_left}]
  }
  if {!$ok} { lappend misplaced [format "%s at (%.2f, %.2f)" $name $x $y] }
}
result [expr {![llength $misplaced]}] "pins by side, [llength $misplaced] misplaced [lrange $misplaced 0 9]"

foreach net {VDD VSS} {
  set layers {}
  foreach pin [[$block findBTerm $net] getBPins] {
    foreach box [$pin getBoxes] { lappend layers [[$box getTechLayer] getName] }
  }
  set layers [lsort -unique $layers]
  result [expr {$layers eq "M9"}] "$net pins on $layers"
}

# ROUTING LAYERS
proc layer_range {range} {
  regexp {^M([0-9]+)-M([0-9]+)$} $range -> low high
  list $low $high
}
lassign [layer_range $signal_layers] low high
result [expr {$low >= 1 && $high <= 7}] "signal layers $signal_layers within M1 to M7"
lassign [layer_range $clock_layers] low high
result [expr {$low >= 1 && $high <= 7}] "clock layers $clock_layers within M1 to M7"
set wired 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  if {[$net getWire] ne "NULL"} { incr wired }
}
result [expr {$wired == 0}] "$wired signal nets routed before the router"

# SCAN CHAINS
source [file join [file dirname [info script]] check_scan.tcl]

puts "check floorplan: $failures failures"
if {$failures} { exit 1 }
