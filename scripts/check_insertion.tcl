set out_dir $::env(CHECK_OUT)
source [file join [file dirname [info script]] .. flow common.tcl]
if {[info exists ::env(CHECK_THREADS)]} { set_thread_count $::env(CHECK_THREADS) }

read_db $::env(CHECK_DB)
set block [ord::get_db_block]

proc result {ok text} {
  puts "clock_insertion: [expr {$ok ? "PASS" : "FAIL"}] $text"
  exit [expr {!$ok}]
}

# CLOCK TREE
# The tree is the buffers and inverters between the clk port and its sinks. Without one the
# port drives the sinks itself, and no insertion delay can be judged yet.
set port_net [[$block findBTerm clk] getNet]
set tree_cells 0
set pending [list $port_net]
set seen {}
while {[llength $pending]} {
  set net [lindex $pending 0]
  set pending [lrange $pending 1 end]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {![regexp {^(BUF|HB|INV|CKINV)} $master]} continue
    if {[dict exists $seen [$inst getName]]} continue
    dict set seen [$inst getName] 1
    incr tree_cells
    set output [[$inst findITerm Y] getNet]
    if {$output ne "NULL"} { lappend pending $output }
  }
}
set port_loads [llength [$port_net getITerms]]
if {$tree_cells == 0} {
  result 0 "no clock tree on clk yet: the port drives $port_loads pins directly, so the insertion delay is not judged"
}

# TIMING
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
  file mkdir $out_dir
  extract_parasitics -ext_model_file $tech_rcx_rules
  write_spef [file join $out_dir insertion.spef]
  read_spef [file join $out_dir insertion.spef]
  set parasitics "extracted"
} else {
  estimate_parasitics -placement
  set parasitics "estimated from placement, the design is not routed"
}

# SINKS
# The insertion delay is the latest rising arrival at a flop or macro clock pin, with the late
# derate. Every flop and macro must be clocked, so a sink that lost its clock cannot drop out unseen.
# The listed flops that are still unused are left out, because their clocks stay tied low until
# a metal-only change takes one. A spare flop that has been connected must be clocked.
if {[catch {spare_cells $block flops} spares]} { result 0 $spares }
set sinks [all_registers -clock clk -clock_pins]
set clocked [expr {[llength $sinks] + [llength [all_registers -clock ring_clk -clock_pins]]}]
set sequential 0
set macro_pins {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    # The database escapes the brackets of bus indices, and the timer does not.
    dict set macro_pins "[string map {\\ {}} [$inst getName]]/clk" 0
    incr sequential
  } elseif {[$master isSequential] && ![string match ICG* [$master getName]]} {
    if {![dict exists $spares [$inst getName]]} { incr sequential }
  }
}
if {$clocked != $sequential} {
  result 0 "$clocked clock pins are clocked, of $sequential flops and macros ([dict size $spares] spare flops left out)"
}

set worst 0.0
set worst_pin ""
set sum 0.0
foreach pin $sinks {
  set name [get_full_name $pin]
  set arrival [get_property $pin arrival_max_rise]
  if {![string is double -strict $arrival]} { result 0 "no clock arrival at $name" }
  set sum [expr {$sum + $arrival}]
  if {[dict exists $macro_pins $name]} { dict set macro_pins $name 1 }
  if {$arrival > $worst} {
    set worst $arrival
    set worst_pin $name
  }
}
set macros [dict size $macro_pins]
set macros_on_clk [llength [lsearch -all [dict values $macro_pins] 1]]
if {$macros_on_clk != $macros} { result 0 "$macros_on_clk of $macros macro clock pins are on clk" }

set limit_ps 350.0
result [expr {$worst <= $limit_ps}] [format "latest clk arrival %.1f ps at %s, limit %.0f ps, mean %.1f ps over %d flops\
  and %d macros (%d spare flops left out), at SS with the late derate, %s, %d buffers and inverters ahead of the clock\
  gates" $worst $worst_pin $limit_ps [expr {$sum / [llength $sinks]}] [expr {[llength $sinks] - $macros}] $macros \
  [dict size $spares] $parasitics $tree_cells]
