set flow_corners {ss ff}
source [file join [file dirname [info script]] common.tcl]

load_stage place
timing_setup
set_routing_layers -signal $signal_layers -clock $clock_layers
estimate_parasitics -placement
set block [ord::get_db_block]
set dbu [$block getDefUnits]

# MACRO CLOCK PINS OFF
# The tree builder would put the macros on a tree of their own. They come off the clock before
# the tree is built and go on the register tree after it.
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    [$inst findITerm clk] disconnect
    lappend macros [$inst getName]
  }
}
puts "cts: [llength $macros] macro clock pins taken off the tree"

# CLOCK GATE LEADS OFF
# The tree builder balances the gates against their registers itself, and the timing after it
# must see the gates' real arrival, so the leads of the pre-tree timing go first.
if {$clock_gate_lead > 0} {
  unset_clock_latency [clock_gate_pins CLK]
  unset_clock_latency [clock_gate_pins GCLK]
}

# CLOCK TREES
clock_tree_synthesis -buf_list [concat $clock_buffers $clock_inverters]
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# MACROS ON THE REGISTER TREE
# Each macro clock pin gets a clock buffer of its own beside it, because the pin's 25 fF would slow
# the registers of a shared leaf net. The buffer's input goes on the tree net near the macro whose
# arrival puts the pin macro_clock_lead ahead of the mean arrival at the registers that drive the
# macro's inputs, so that the macro's input hold is met without long buffer chains.

# The clock port that drives a tree net through buffers and inverters alone, and whether the net
# is inverted; "" for a net behind a clock gate.
proc tree_root {net} {
  set inverted 0
  while {[llength [$net getBTerms]] == 0} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$driver eq ""} { return "" }
    set master [[$driver getMaster] getName]
    if {$master in $::clock_inverters} {
      set inverted [expr {!$inverted}]
    } elseif {$master ni $::clock_buffers} {
      return ""
    }
    set net [[$driver findITerm A] getNet]
    if {$net eq "NULL"} { return "" }
  }
  list [[lindex [$net getBTerms] 0] getName] $inverted
}

proc arrival {pin} {
  get_property [get_pins $pin] arrival_max_rise
}

proc feeding_mean {macro} {
  set inputs [get_pins -of_objects [get_cells $macro] -filter "direction == input"]
  set sum 0.0
  set count 0
  foreach start [get_fanin -to [get_nets -of_objects $inputs] -startpoints_only] {
    if {[get_property $start is_register_clock]} {
      set sum [expr {$sum + [get_property $start arrival_max_rise]}]
      incr count
    }
  }
  if {$count == 0} { error "no register drives the inputs of $macro" }
  return [expr {$sum / $count}]
}

set candidates {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {$master ni $clock_buffers && $master ni $clock_inverters} continue
  set net [[$inst findITerm Y] getNet]
  if {$net eq "NULL" || [tree_root $net] ne {clk 0}} continue
  lappend candidates [list $inst $net]
}
puts "cts: [llength $candidates] ungated nets of the clk tree"

set db [ord::get_db]
set macro_buffer_master [$db findMaster $macro_clock_buffer]
set core [$block getCoreArea]
set index 0
set buffers {}
foreach macro $macros {
  set inst [$block findInst $macro]
  set pin [$inst findITerm clk]
  set box [$inst getBBox]
  set pin_box [$pin getBBox]
  set x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
  set halo [expr {round(($macro_halo + 0.5) * $dbu)}]
  if {[$box yMin] < ([$core yMin] + [$core yMax]) / 2} {
    set y [expr {[$box yMax] + $halo}]
  } else {
    set y [expr {[$box yMin] - $halo - [$macro_buffer_master getHeight]}]
  }
  set buffer [odb::dbInst_create $block $macro_buffer_master "macro_clock_buffer_$index"]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  set net [odb::dbNet_create $block "macro_clock_$index"]
  $net setSigType CLOCK
  [$buffer findITerm Y] connect $net
  $pin connect $net
  dict set buffers $macro $buffer
  incr index
}
global_connect
dict for {macro buffer} $buffers {
  dict set targets $macro [expr {[feeding_mean $macro] - $macro_clock_lead}]
}

# A pin's arrival is predicted as the tree net's arrival, its wire to the macro's buffer at
# macro_clock_wire ps per um, and the delay of the buffer to the pin as last measured. The
# choices of all macros load the tree together, so the rounds repeat and each macro keeps the
# choice that came closest to its target.
proc hang_macro {buffer driver} {
  set input [$buffer findITerm A]
  if {[$input getNet] ne "NULL"} { $input disconnect }
  $input connect [[$driver findITerm Y] getNet]
}

proc distance {first second} {
  lassign [$first getLocation] x0 y0
  lassign [$second getLocation] x1 y1
  expr {(abs($x0 - $x1) + abs($y0 - $y1)) / double($::dbu)}
}

set own_delays {}
set chosen {}
set best {}
dict for {macro buffer} $buffers { dict set own_delays $macro $macro_clock_delay }
for {set round 0} {$round < $macro_clock_rounds} {incr round} {
  dict for {macro buffer} $buffers {
    set choice ""
    set choice_cost 0
    foreach candidate $candidates {
      lassign $candidate driver net
      set reach [distance $driver $buffer]
      if {$reach > $macro_clock_reach} continue
      set predicted [expr {[arrival [$driver getName]/Y] + $macro_clock_wire * $reach
        + [dict get $own_delays $macro]}]
      set cost [expr {abs($predicted - [dict get $targets $macro])}]
      if {$choice eq "" || $cost < $choice_cost} {
        set choice $driver
        set choice_cost $cost
      }
    }
    if {$choice eq ""} { error "no tree net of clk within $macro_clock_reach um of $macro" }
    hang_macro $buffer $choice
    dict set chosen $macro $choice
  }
  estimate_parasitics -placement
  dict for {macro buffer} $buffers {
    dict set own_delays $macro [expr {[arrival $macro/clk] - [arrival [$buffer getName]/A]}]
    dict set targets $macro [expr {[feeding_mean $macro] - $macro_clock_lead}]
    set error [expr {abs([arrival $macro/clk] - [dict get $targets $macro])}]
    if {![dict exists $best $macro] || $error < [lindex [dict get $best $macro] 1]} {
      dict set best $macro [list [dict get $chosen $macro] $error]
    }
  }
}
dict for {macro buffer} $buffers { hang_macro $buffer [lindex [dict get $best $macro] 0] }
estimate_parasitics -placement

# TIMING WITH THE TREE
# Port budgets count from the mean arrival at the registers, so the constraints are read again.
set ::clock_tree_built 1
timing_setup
estimate_parasitics -placement
report_stage cts cts_tree
report_clock_latency
foreach macro $macros {
  set lead [expr {[feeding_mean $macro] - [arrival $macro/clk]}]
  puts [format "cts: %s clock at %.1f ps, %.1f ps ahead of its input registers" \
    $macro [arrival $macro/clk] $lead]
}

# SETUP AND HOLD REPAIR
set setup_margin [stage_margin cts setup_ps]
set hold_margin [stage_margin cts hold_ps]
if {$cts_setup_failing_only} {
  repair_timing -setup -few_cells -setup_margin $setup_margin -max_utilization $repair_max_utilization
} else {
  repair_timing -setup -setup_margin $setup_margin -max_utilization $repair_max_utilization
}
repair_timing -hold -hold_margin $hold_margin -max_utilization $repair_max_utilization
global_connect

# DETAILED PLACEMENT
detailed_placement
optimize_mirroring
check_placement -verbose

# REPORTS
estimate_parasitics -placement
report_stage cts
report_hold cts
report_clock_latency
report_clock_skew
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_design_area
report_vt_share cts
check_vt_share cts

save_stage cts
