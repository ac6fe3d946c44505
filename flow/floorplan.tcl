source [file join [file dirname [info script]] common.tcl]

read_verilog $::env(SYNTH_NETLIST)
link_design $top_module
timing_setup

# CORE SIZE
# The outline is frozen in flow/settings.tcl. The estimate from the synthesized cells (each flop
# grown to its scan twin, with the growth of repair and the clock tree, and the macros at their
# own area) is printed beside it, so that a netlist that outgrows the outline shows in the log.
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set db [ord::get_db]
set cell_area 0.0
set macro_area 0.0
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    lappend macros $inst
    continue
  }
  set name [$master getName]
  if {[dict exists $scan_map $name]} {
    set twin [$db findMaster [dict get $scan_map $name]]
    set area [expr {double([$twin getWidth]) * [$twin getHeight] / $dbu / $dbu}]
  }
  set cell_area [expr {$cell_area + $area}]
}
set laid_out_area [expr {$cell_area * $repair_growth}]

foreach lib [$db getLibs] {
  set found [$lib findSite $tech_site]
  if {$found ne "NULL" && $found ne ""} { set site $found }
}
set site_width [expr {double([$site getWidth]) / $dbu}]
set row_height [expr {double([$site getHeight]) / $dbu}]
set core_width [expr {$site_width * $core_sites}]
set core_height [expr {$row_height * $core_rows}]
puts [format "floorplan: cells %.0f um2 (%.0f after layout), macros %.0f um2, frozen core %.3f x %.3f um,\
  estimated utilization %.1f%%" $cell_area $laid_out_area $macro_area $core_width $core_height \
  [expr {100 * ($laid_out_area + $macro_area) / ($core_width * $core_height)}]]

set die_width [expr {$core_width + 2 * $core_margin}]
set die_height [expr {$core_height + 2 * $core_margin}]
initialize_floorplan -site $tech_site \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]]
source $tech_tracks

# LATTICE MACROS
# Lane 0's banks form the north row and lane 1's the south row, flush with the core edges.
# Each pair faces its pins across a channel, and the clock pins face the band between the rows.
set core [$block getCoreArea]
set core_left [expr {double([$core xMin]) / $dbu}]
set core_bottom [expr {double([$core yMin]) / $dbu}]
set core_right [expr {double([$core xMax]) / $dbu}]
set core_top [expr {double([$core yMax]) / $dbu}]

set macro_master [$db findMaster $tech_macro_master]
set macro_width [expr {double([$macro_master getWidth]) / $dbu}]
set macro_height [expr {double([$macro_master getHeight]) / $dbu}]
set pair_width [expr {2 * $macro_width + $macro_channel}]
set pair_gap [expr {($lattice_width - 4 * $pair_width) / 3}]
if {$pair_gap < 0} { error "four macro pairs with a $macro_channel um channel do not fit in $lattice_width um" }
set lattice_left [expr {$core_right - $lattice_width}]

if {[llength $macros] != 16} { error "expected 16 lattice macros, found [llength $macros]" }
set channel_centres {}
foreach inst $macros {
  set name [$inst getName]
  if {![regexp {u_lane([01])\W.*g_bank\\?\[([0-7])\\?\]} $name -> lane class]} {
    error "macro $name is not a lattice bank of a lane"
  }
  set pair [expr {$class / 2}]
  set side [expr {$class % 2}]
  set x [expr {$lattice_left + $pair * ($pair_width + $pair_gap) + $side * ($macro_width + $macro_channel)}]
  if {$lane == 0} {
    # One M4 pitch down, because place_macro puts the pins on tracks and may move it up.
    set y [expr {$core_top - $macro_height - 0.048}]
    set orient [expr {$side == 0 ? "R180" : "MX"}]
  } else {
    set y $core_bottom
    set orient [expr {$side == 0 ? "MY" : "R0"}]
  }
  set x [expr {$core_left + $site_width * round(($x - $core_left) / $site_width)}]
  place_macro -macro_name $name -location [list $x $y] -orientation $orient
  if {$lane == 1 && $side == 0} {
    dict set channel_centres $pair [expr {$x + $macro_width + $macro_channel / 2}]
  }
}

# Rows stop a halo short of every macro, and no cell is placed between pairs.
for {set pair 0} {$pair < 3} {incr pair} {
  set gap_left [expr {$lattice_left + ($pair + 1) * $pair_width + $pair * $pair_gap}]
  foreach y [list $core_bottom [expr {$core_top - $macro_height}]] {
    create_blockage -region [list [expr {$gap_left - $macro_halo}] $y [expr {$gap_left + $pair_gap + $macro_halo}] [expr {$y + $macro_height}]]
  }
}

# ROWS AND TAPS
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo
tapcell -distance $tap_distance -tapcell_master $tech_tap_cell -endcap_master $tech_tap_cell

# PINS
# A level with a pin plan (flow/pins_<top module>.tsv) gets every signal pin from it, so the pin
# map stays the same when the netlist changes. Offsets run along the edge from the core's
# south-west corner, and each pin abuts the die edge. The plan gives clk no offset, because its
# place follows the macros: the first channel of the south row.
set clock_x [dict get $channel_centres 0]
set pin_plan [file join [file dirname [info script]] pins_$top_module.tsv]
if {$apply_pin_plan && ![file exists $pin_plan]} { error "no pin plan $pin_plan for $top_module" }
if {$apply_pin_plan} {
  set handle [open $pin_plan]
  set plan_rows {}
  foreach line [split [string trim [read $handle]] "\n"] {
    if {[string match "#*" $line] || [string match "port\t*" $line]} continue
    lappend plan_rows [split $line "\t"]
  }
  close $handle

  # Plan against netlist
  set planned [dict create]
  foreach row $plan_rows {
    set port [lindex $row 0]
    if {[llength $row] != 7} { error "pin plan $pin_plan: row of $port has [llength $row] fields, not 7" }
    if {[$block findBTerm $port] eq "NULL"} { error "pin plan $pin_plan: $port is no port of $top_module" }
    if {[dict exists $planned $port]} { error "pin plan $pin_plan: $port is planned twice" }
    dict set planned $port $row
  }
  set unplanned {}
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    if {![dict exists $planned [$bterm getName]]} { lappend unplanned [$bterm getName] }
  }
  if {[llength $unplanned]} {
    error "pin plan $pin_plan: ports of $top_module without a row ([llength $unplanned]): [lrange $unplanned 0 9]"
  }

  # Place from plan
  set die [$block getDieArea]
  set die_left [expr {double([$die xMin]) / $dbu}]
  set die_bottom [expr {double([$die yMin]) / $dbu}]
  set die_right [expr {double([$die xMax]) / $dbu}]
  set die_top [expr {double([$die yMax]) / $dbu}]
  foreach row $plan_rows {
    lassign $row port interface edge layer offset width height
    if {$offset eq "channel"} {
      # The first pin slot of the 1 um window centred on the channel. Pin slots are every second
      # track from the layer's first, as the pin placer spaces pins.
      if {$edge ne "south"} { error "pin plan $pin_plan: $port is at the channel's foot but on edge $edge" }
      set tracks [$block findTrackGrid [[$db getTech] findLayer $layer]]
      set slot ""
      foreach {even odd} [$tracks getGridX] {
        if {$odd ne "" && double($odd) / $dbu >= $clock_x - 0.5} { set slot $odd; break }
      }
      if {$slot eq "" || double($slot) / $dbu > $clock_x + 0.5} { error "no $layer pin slot within 0.5 um of $clock_x um" }
      set offset [expr {double($slot) / $dbu - $core_left}]
      puts [format "floorplan: %s at x = %.3f um, the first %s pin slot of the 1 um window on the first channel's centre at %.3f um" \
        $port [expr {$core_left + $offset}] $layer $clock_x]
    }
    switch $edge {
      west {
        set x [expr {$die_left + $width / 2}]
        set y [expr {$core_bottom + $offset}]
      }
      east {
        set x [expr {$die_right - $width / 2}]
        set y [expr {$core_bottom + $offset}]
      }
      south {
        set x [expr {$core_left + $offset}]
        set y [expr {$die_bottom + $height / 2}]
      }
      north {
        set x [expr {$core_left + $offset}]
        set y [expr {$die_top - $height / 2}]
      }
      default { error "pin plan $pin_plan: $port is on edge $edge, not west, east, south or north" }
    }
    place_pin -pin_name $port -layer $layer -location [list [format %.3f $x] [format %.3f $y]] \
      -pin_size [list $width $height] -placed_status
  }
  puts "floorplan: [llength $plan_rows] pins placed from $pin_plan"
} else {
  # Video in on the west edge and video out on the east, each centred on the band. The ring,
  # scan, resets and ring_clk lie on the south edge west of the lattice, clk at the foot of the
  # first channel of the south row.
  set mid_height [expr {($core_bottom + $core_top) / 2}]
  set_io_pin_constraint -pin_names [get_ports vid_in_*] -region [format "left:%.2f-%.2f" [expr {$mid_height - 12}] [expr {$mid_height + 12}]]
  set_io_pin_constraint -pin_names [get_ports vid_out_*] -region [format "right:%.2f-%.2f" [expr {$mid_height - 12}] [expr {$mid_height + 12}]]
  set south_ports [get_ports {ring_* scan_* rst_n}]
  set_io_pin_constraint -pin_names $south_ports -region [format "bottom:%.2f-%.2f" [expr {$core_left + 5}] [expr {$lattice_left - 5}]]
  puts [format "floorplan: clk at x = %.2f um, planned near %.1f um" $clock_x $clock_pin_x]
  set_io_pin_constraint -pin_names [get_ports clk] -region [format "bottom:%.2f-%.2f" [expr {$clock_x - 0.5}] [expr {$clock_x + 0.5}]]
  place_pins -hor_layers $pin_hor_layer -ver_layers $pin_ver_layer -min_distance 2 -min_distance_in_tracks
}

save_stage floorplan
report_design_area
