set stage $::env(CHECK_STAGE)
set out_dir $::env(CHECK_OUT)
file mkdir $out_dir

if {$stage in {cts grt route}} { set flow_corners {ss ff} }
source [file join [file dirname [info script]] .. flow common.tcl]
set_thread_count 4

# DESIGN AND CONSTRAINTS
# The views are made as the stage margin check makes them (scripts/endpoint_slacks.tcl).
if {$stage eq "synth"} {
  read_verilog $::env(SYNTH_NETLIST)
  link_design $top_module
} elseif {$stage eq "signoff"} {
  read_db $::env(CHECK_DB)
} else {
  load_stage $stage
}
if {$stage in {cts grt route signoff}} { set ::clock_tree_built 1 }
if {$stage eq "signoff"} {
  read_sdc [mode_sdc func]
  source [file join $tech_dir rc.tcl]
} else {
  timing_setup
}

# PARASITICS
# The routed views read the SPEF that the check wrote, if it is given.
switch $stage {
  synth - floorplan {}
  place - cts { estimate_parasitics -placement }
  grt { estimate_parasitics -global_routing }
  route - signoff {
    if {[info exists ::env(CHECK_SPEF_DIR)]} {
      read_spef [file join $::env(CHECK_SPEF_DIR) $stage.spef]
    } else {
      extract_parasitics -ext_model_file $tech_rcx_rules
      write_spef [file join $out_dir $stage.spef]
      read_spef [file join $out_dir $stage.spef]
    }
  }
  default { error "unknown stage $stage" }
}

# ENDPOINTS
# Every clock gate's enable, and the check's endpoints where a list is given.
set ends {}
foreach cell [get_cells -hierarchical -filter "ref_name =~ ICG*"] {
  lappend ends [list gate [get_full_name $cell]/ENA]
}
if {[info exists ::env(CHECK_LIST)]} {
  set handle [open $::env(CHECK_LIST)]
  foreach line [split [read $handle] "\n"] {
    if {$line eq "" || [string index $line 0] eq "#"} continue
    set name [lindex [split $line "\t"] 0]
    if {![string match */ENA $name]} { lappend ends [list check $name] }
  }
  close $handle
}

# MEAN REGISTER ARRIVAL
# Late arrival at the clk registers and macros, as the insertion delay check takes it, in the
# views with a tree.
set mean none
if {$stage in {cts grt route signoff}} {
  set sum 0.0
  set count 0
  foreach pin [all_registers -clock clk -edge_triggered -clock_pins] {
    if {[string match ICG* [get_property [get_cells -of_objects $pin] ref_name]]} continue
    set sum [expr {$sum + [get_property $pin arrival_max_rise]}]
    incr count
  }
  set mean [format %.2f [expr {$sum / $count}]]
}

# PATHS
# Worst setup path to each endpoint: start, its arrival, the end's arrival and required time, and
# for a gate the early arrival at its clock pin.
set handle [open [file join $out_dir paths_$stage.tsv] w]
puts $handle "# stage $stage"
puts $handle "# mean_register_arrival_ps $mean"
puts $handle "# kind\tendpoint\tclock\tslack\tstartpoint\tstart_arrival\tend_arrival\trequired\tgate_clock_early"
foreach end $ends {
  lassign $end kind name
  set path [lindex [find_timing_paths -path_delay max -to $name] 0]
  if {$path eq ""} {
    puts $handle "$kind\t$name\tnone\tnone\tnone\tnone\tnone\tnone\tnone"
    continue
  }
  set points [get_property $path points]
  set first [lindex $points 0]
  set early -
  if {$kind eq "gate"} {
    set early [format %.2f [get_property [get_pins [file dirname $name]/CLK] arrival_min_rise]]
  }
  puts $handle [format "%s\t%s\t%s\t%.2f\t%s\t%.2f\t%.2f\t%.2f\t%s" $kind $name \
    [get_full_name [get_property $path endpoint_clock]] [get_property $path slack] \
    [get_full_name [get_property $first pin]] [get_property $first arrival] \
    [get_property [lindex $points end] arrival] [get_property $path required] $early]
}
close $handle

# REPORTS OF THE NAMED GATES
if {[info exists ::env(TRACE_GATES)]} {
  foreach gate $::env(TRACE_GATES) {
    report_checks -path_delay max -to $gate/ENA -format full_clock_expanded -fields {slew cap fanout} -digits 2
  }
}
puts "gate trace: stage $stage, [llength $ends] endpoints, mean register arrival $mean ps"
