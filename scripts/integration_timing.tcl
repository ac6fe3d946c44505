set out_dir $::env(CHECK_OUT)
set corner $::env(CHECK_CORNER)
if {$corner ni {ss tt ff}} { error "CHECK_CORNER is $corner, not one of ss, tt and ff" }
set mode [expr {[info exists ::env(CHECK_MODE)] ? $::env(CHECK_MODE) : "func"}]
if {$mode ni {func shift}} { error "CHECK_MODE is $mode, not func or shift" }
file mkdir $out_dir

set flow_corners $corner
source [file join [file dirname [info script]] .. flow common.tcl]
if {[info exists ::env(CHECK_THREADS)]} { set_thread_count $::env(CHECK_THREADS) }

read_db $::env(CHECK_DB)
set block [ord::get_db_block]
set label "$mode [string toupper $corner]"

# TIMING
# The constraints are read after the wires, because the helper picks the reference register as
# they are read. Read before them, it picked on timing without wires, up to 7.8 ps off the mean
# on route-8.
source [file join $tech_dir rc.tcl]
extract_parasitics -ext_model_file $tech_rcx_rules
set spef [file join $out_dir integration_${mode}_$corner.spef]
write_spef $spef
read_spef $spef
set ::clock_tree_built 1
read_sdc [mode_sdc $mode]

proc ps {value} {
  if {![string is double -strict $value]} { error "no figure: $value" }
  format %.1f $value
}

proc mean {values} {
  if {![llength $values]} { error "mean of no values" }
  expr {[tcl::mathop::+ {*}$values] / double([llength $values])}
}

# CLOCK ARRIVALS
# Arrivals of the rising edge at every register and macro clock pin, late with the late derate
# and early with the early one. The midpoint over the registers alone is what the port budgets
# count from, because the constraints take the register nearest to it as their reference.
set macro_pins {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    # The database escapes the brackets of bus indices, and the timer does not.
    dict set macro_pins "[string map {\\ {}} [$inst getName]]/clk" 1
  }
}
if {[dict size $macro_pins] != 16} { error "[dict size $macro_pins] macros found, 16 expected" }

foreach clock {clk ring_clk} {
  set late {}
  set early {}
  set middle {}
  set macro_late {}
  set macro_early {}
  foreach pin [all_registers -clock $clock -clock_pins] {
    set name [get_full_name $pin]
    set max [get_property $pin arrival_max_rise]
    set min [get_property $pin arrival_min_rise]
    if {![string is double -strict $max] || ![string is double -strict $min]} {
      error "no clock arrival at $name"
    }
    lappend late $max
    lappend early $min
    if {[dict exists $macro_pins $name]} {
      lappend macro_late $max
      lappend macro_early $min
    } else {
      lappend middle [expr {($max + $min) / 2}]
    }
  }
  if {$clock eq "clk" && [llength $macro_late] != 16} {
    error "[llength $macro_late] of 16 macro clock pins are on clk"
  }
  puts [format "arrival %s %s: sinks %d (%d macros), latest %s ps, mean late %s ps, earliest %s ps, mean early %s ps,\
    register midpoint mean %s ps" $label $clock [llength $late] [llength $macro_late] [ps [tcl::mathfunc::max {*}$late]] \
    [ps [mean $late]] [ps [tcl::mathfunc::min {*}$early]] [ps [mean $early]] [ps [mean $middle]]]
  if {[llength $macro_late]} {
    puts [format "arrival %s %s macros: latest %s ps, mean late %s ps, earliest %s ps" $label $clock \
      [ps [tcl::mathfunc::max {*}$macro_late]] [ps [mean $macro_late]] [ps [tcl::mathfunc::min {*}$macro_early]]]
  }
}

# PORT PATHS
# Worst setup and hold slack of the paths from each input group and to each output group.
# Reconvergence pessimism removal is off for them. The reference register stands for a register
# of the neighbour, whose clock in flat chip timing passes through none of the block's tree, so
# the buffers that it shares here with the launching register must earn no credit.
sta::set_crpr_enabled 0
set port_groups {
  {video_in  from {vid_in_tvalid vid_in_tuser vid_in_tlast vid_in_tdata[*]}}
  {video_out to   {vid_out_tvalid vid_out_tuser vid_out_tlast vid_out_tdata[*]}}
  {ring_in   from {ring_in_valid ring_in_sop ring_in_data[*]}}
  {ring_out  to   {ring_out_valid ring_out_sop ring_out_data[*]}}
  {rst_n     from {rst_n}}
  {ring_rst_n from {ring_rst_n}}
  {scan_in   from {scan_in[*]}}
  {scan_out  to   {scan_out[*]}}
}
foreach group $port_groups {
  lassign $group name direction patterns
  set ports [get_ports $patterns]
  if {![llength $ports]} { error "no port matches $patterns" }
  set text {}
  foreach delay {max min} {
    set ends [find_timing_paths -$direction $ports -path_delay $delay -group_path_count 1 -endpoint_path_count 1]
    if {[llength $ends]} {
      set end [lindex $ends 0]
      set pin [get_full_name [get_property $end endpoint]]
      set start [get_full_name [get_property $end startpoint]]
      lappend text "[expr {$delay eq "max" ? "setup" : "hold"}] [ps [get_property $end slack]] ps ($start to $pin)"
    } else {
      lappend text "[expr {$delay eq "max" ? "setup" : "hold"}] no path"
    }
  }
  puts "ports $label $name: [join $text {, }]"
}
sta::set_crpr_enabled 1

# HOLD BY ENDPOINT KIND
# Functional D inputs, the scan inputs SI and enables SE, and the macro inputs.
set worst [dict create]
foreach pin [all_registers -data_pins] {
  set name [get_full_name $pin]
  set slack [get_property $pin slack_min]
  # A pin that no path reaches, such as SE under case analysis, has an infinite slack.
  if {![string is double -strict $slack] || abs($slack) > 1e9} continue
  if {[dict exists $macro_pins "[file dirname $name]/clk"]} {
    set kind macro
  } else {
    set kind [file tail $name]
  }
  if {![dict exists $worst $kind] || $slack < [lindex [dict get $worst $kind] 0]} {
    dict set worst $kind [list $slack $name]
  }
}
dict for {kind found} $worst {
  puts [format "hold %s %s: worst %s ps at %s" $label $kind [ps [lindex $found 0]] [lindex $found 1]]
}

# SCAN ENABLE TREE
# scan_en is held by case analysis in both modes, so its tree is timed as the flow times it: from
# clk at the port with no outside delay. Arrivals are taken at the pins that the buffers and
# inverters of its tree drive.
unset_case_analysis [get_ports scan_en]
set_input_delay -clock clk 0 [get_ports scan_en]
set pending [list [[$block findBTerm scan_en] getNet]]
set tree_cells 0
set leaves {}
while {[llength $pending]} {
  set net [lindex $pending 0]
  set pending [lrange $pending 1 end]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {[regexp {^(BUF|HB|INV)} [[$inst getMaster] getName]]} {
      incr tree_cells
      lappend pending [[$inst findITerm Y] getNet]
    } else {
      lappend leaves "[string map {\\ {}} [$inst getName]]/[[$iterm getMTerm] getName]"
    }
  }
}
set latest 0.0
set latest_pin ""
foreach name $leaves {
  set pin [get_pins $name]
  set arrival [tcl::mathfunc::max [get_property $pin arrival_max_rise] [get_property $pin arrival_max_fall]]
  if {$arrival > $latest} {
    set latest $arrival
    set latest_pin $name
  }
}
set ends [find_timing_paths -from [get_ports scan_en] -path_delay max -group_path_count 1 -endpoint_path_count 1]
if {![llength $ends]} { error "no timed path from scan_en" }
puts [format "scan_en %s: %d loads behind %d buffers and inverters, latest arrival %s ps at %s, worst setup %s ps at %s" \
  $label [llength $leaves] $tree_cells [ps $latest] $latest_pin [ps [get_property [lindex $ends 0] slack]] \
  [get_full_name [get_property [lindex $ends 0] endpoint]]]
