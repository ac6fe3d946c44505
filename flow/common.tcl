set build_dir $::env(BUILD_DIR)
set tech_dir $::env(TECH_DIR)
source [file join $tech_dir libs.tcl]
source [file join $tech_dir cells.tcl]
source [file join [file dirname [info script]] settings.tcl]
# A derivative level's settings change some of the base's (make LEVEL=...).
if {[info exists ::env(FLOW_LEVEL_SETTINGS)] && $::env(FLOW_LEVEL_SETTINGS) ne ""} {
  source $::env(FLOW_LEVEL_SETTINGS)
}
set top_module [expr {[info exists ::env(FLOW_TOP)] ? $::env(FLOW_TOP) : "color_corrector"}]
set level_suffix [expr {[info exists ::env(FLOW_LEVEL_SUFFIX)] ? $::env(FLOW_LEVEL_SUFFIX) : ""}]

# A mode's constraints for this level: constraints/func.sdc or constraints/func_seg16.sdc
proc mode_sdc {mode} {
  return constraints/$mode$::level_suffix.sdc
}

set_thread_count 8

# LIBRARIES
# A stage that sets flow_corners before sourcing this file times those corners, the first for
# setup. Every other stage reads SS alone.
if {![info exists flow_corners]} { set flow_corners ss }
read_lef $tech_lef
foreach lef $tech_cell_lefs { read_lef $lef }
read_lef $tech_macro_lef
if {[llength $flow_corners] > 1} {
  define_corners {*}$flow_corners
  foreach corner $flow_corners {
    foreach lib $tech_libs($corner) { read_liberty -corner $corner $lib }
  }
} else {
  foreach lib $tech_libs($flow_corners) { read_liberty $lib }
}

proc stage_margin {stage column} {
  set handle [open [file join $::env(TECH_MARGINS)]]
  set lines [split [string trim [read $handle]] "\n"]
  close $handle
  set index [lsearch -exact [split [lindex $lines 0] "\t"] $column]
  foreach line [lrange $lines 1 end] {
    set fields [split $line "\t"]
    if {[lindex $fields 0] eq $stage} { return [lindex $fields $index] }
  }
  error "no margin for stage $stage"
}

# The split of the scan chains between the domains, as the constraints set it: the level's flow
# constraints first, then the shared file, whose value stands where the level sets none.
proc constraint_scan_split {} {
  set text ""
  foreach file [list $::env(FLOW_SDC) [file join [file dirname $::env(FLOW_SDC)] color_corrector.sdc]] {
    set handle [open $file]
    append text [read $handle] "\n"
    close $handle
  }
  if {![regexp {\mset core_scan_chains ([0-9]+)} $text -> chains]} {
    error "the constraints do not set core_scan_chains"
  }
  return $chains
}

proc load_stage {name} {
  read_db [file join $::build_dir $name.odb]
}

proc save_stage {name} {
  write_db [file join $::build_dir $name.odb]
  write_def [file join $::build_dir $name.def]
}

# Clock pins (CLK) or gated clock pins (GCLK) of the clock gates
proc clock_gate_pins {name} {
  get_pins -of_objects [get_cells -hierarchical -filter "ref_name =~ ICG*"] -filter "lib_pin_name == $name"
}

# Before the tree, a gate's clock pin is timed clock_gate_lead early. The gated clock pin is set
# back to 0, because a pin's latency would otherwise carry on to the registers behind the gate.
proc timing_setup {} {
  read_sdc $::env(FLOW_SDC)
  source [file join $::tech_dir rc.tcl]
  set_dont_use $::layout_dont_use
  set tree_built [expr {[info exists ::clock_tree_built] && $::clock_tree_built}]
  if {$::clock_gate_lead > 0 && !$tree_built} {
    set_clock_latency [expr {-$::clock_gate_lead}] [clock_gate_pins CLK]
    set_clock_latency 0 [clock_gate_pins GCLK]
  }
}

proc report_stage {stage {label ""}} {
  set margin [stage_margin $stage setup_ps]
  if {$label eq ""} { set label $stage }
  set wns [worst_slack -max]
  set tns [total_negative_slack -max]
  puts [format "stage %s: WNS %.1f ps, TNS %.1f ps, WNS net of the %s ps margin %.1f ps" \
    $label $wns $tns $margin [expr {$wns - $margin}]]
}

# Hold is given for each corner that the stage times.
proc report_hold {stage {label ""}} {
  set margin [stage_margin $stage hold_ps]
  if {$label eq ""} { set label $stage }
  foreach corner $::flow_corners {
    if {[llength $::flow_corners] > 1} {
      set wns [worst_slack -min -corner $corner]
      set tns [total_negative_slack -min -corner $corner]
    } else {
      set wns [worst_slack -min]
      set tns [total_negative_slack -min]
    }
    puts [format "stage %s: hold at %s WNS %.1f ps, TNS %.1f ps, WNS net of the %s ps margin %.1f ps" \
      $label [string toupper $corner] $wns $tns $margin [expr {$wns - $margin}]]
  }
}

# The SLVT share counts SLVT instances over all instances. It is given with and without the
# tap cells, which are LVT and carry no logic. Fill and decap cells are not counted.
proc vt_counts {} {
  set counts [dict create total 0 taps 0 slvt 0]
  foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {[regexp {^(FILLER|DECAP)} $master]} continue
    dict incr counts total
    if {$master eq $::tech_tap_cell} { dict incr counts taps }
    if {[string match *_ASAP7_75t_SL $master]} { dict incr counts slvt }
  }
  return $counts
}

proc report_vt_share {stage} {
  set counts [vt_counts]
  set total [dict get $counts total]
  set logic [expr {$total - [dict get $counts taps]}]
  set slvt [dict get $counts slvt]
  puts [format "stage %s: instances %d (%d taps), SLVT %d, share %.1f%% of all, %.1f%% without taps" \
    $stage $total [dict get $counts taps] $slvt [expr {100.0 * $slvt / $total}] [expr {100.0 * $slvt / $logic}]]
}

proc check_vt_share {stage} {
  set counts [vt_counts]
  set share [expr {double([dict get $counts slvt]) / [dict get $counts total]}]
  if {$share > $::slvt_limit} {
    error [format "stage %s: SLVT share %.1f%% is over the %.0f%% limit" $stage [expr {100 * $share}] [expr {100 * $::slvt_limit}]]
  }
}

# NETS
proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  return ""
}

# Inversion of a buffer or inverter, or "" for any other cell.
proc inversion {inst} {
  set master [[$inst getMaster] getName]
  if {[regexp {^(BUF|HB)} $master]} { return 0 }
  if {[regexp {^(INV|CKINV)} $master]} { return 1 }
  return ""
}

# The clock port that reaches a pin through buffers, inverters and clock gates, or "" where the
# trace ends on any other cell.
proc clock_source {iterm} {
  while {1} {
    set net [$iterm getNet]
    if {$net eq "NULL"} { return "" }
    foreach bterm [$net getBTerms] { return [$bterm getName] }
    set driver [driver_of $net]
    if {$driver eq ""} { return "" }
    set inst [$driver getInst]
    if {[string match ICG* [[$inst getMaster] getName]]} {
      set iterm [$inst findITerm CLK]
    } elseif {[inversion $inst] ne ""} {
      set iterm [$inst findITerm A]
    } else {
      return ""
    }
  }
}

# SPARE CELLS
# The spare list as a dict of cell name and master: the spares stage's list for the placed
# design, or the final stage's, with each cell's orientation, where CHECK_SPARES names it.
proc spare_list {} {
  set path [expr {[info exists ::env(CHECK_SPARES)] ? $::env(CHECK_SPARES) : [file join $::build_dir spares.tsv]}]
  if {![file exists $path]} { error "no spare list at $path" }
  set handle [open $path]
  set lines [split [string trim [read $handle]] "\n"]
  close $handle
  set columns "cell\tmaster\tisland\tx_um\ty_um"
  if {[lindex $lines 0] ni [list $columns "$columns\torient"]} { error "spare list $path has no header" }
  set spares [dict create]
  foreach line [lrange $lines 1 end] {
    lassign [split $line "\t"] name master
    dict set spares $name $master
  }
  return $spares
}

proc tie_cell {inst} {
  regexp {^TIE(LO|HI)} [[$inst getMaster] getName]
}

# A tie net is driven by tie cells alone and reaches no port.
proc tie_net {net} {
  if {$net eq "NULL" || [llength [$net getBTerms]]} { return 0 }
  set drivers 0
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} continue
    if {![tie_cell [$iterm getInst]]} { return 0 }
    incr drivers
  }
  return [expr {$drivers > 0}]
}

# Every input on a tie net and every output open, with no net or alone on its net
proc unused_cell {inst} {
  foreach iterm [$inst getITerms] {
    set term [$iterm getMTerm]
    if {[$term getSigType] in {POWER GROUND}} continue
    set net [$iterm getNet]
    switch [$term getIoType] {
      INPUT {
        if {![tie_net $net]} { return 0 }
      }
      OUTPUT {
        if {$net ne "NULL" && ([llength [$net getBTerms]] || [llength [$net getITerms]] > 1)} { return 0 }
      }
      default { return 0 }
    }
  }
  return 1
}

# Listed cells that are still unused, as a dict of name and instance, or only the flops among
# them with kind "flops". A cell that an ECO has connected is no spare, so the checks count it
# as functional. A listed cell that is missing or has another master is an error.
proc spare_cells {block {kind all}} {
  set spares [dict create]
  set ties {}
  dict for {name master} [spare_list] {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} { error "spare $name of the list is not in the design" }
    if {[[$inst getMaster] getName] ne $master} { error "spare $name is [[$inst getMaster] getName], listed as $master" }
    if {[tie_cell $inst]} {
      lappend ties $inst
    } elseif {[unused_cell $inst]} {
      dict set spares $name $inst
    }
  }

  # A tie cell drives the spares' inputs, so it is judged after them. It stays a spare while
  # every other pin on its net belongs to a spare.
  foreach inst $ties {
    set unused 1
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
      set net [$iterm getNet]
      if {$net eq "NULL"} continue
      if {[llength [$net getBTerms]]} { set unused 0 }
      foreach other [$net getITerms] {
        set other_name [[$other getInst] getName]
        if {$other_name ne [$inst getName] && ![dict exists $spares $other_name]} { set unused 0 }
      }
    }
    if {$unused} { dict set spares [$inst getName] $inst }
  }

  if {$kind eq "flops"} {
    set spares [dict filter $spares script {name inst} {
      expr {[[$inst getMaster] isSequential] && ![string match ICG* [[$inst getMaster] getName]]}
    }]
  }
  return $spares
}
