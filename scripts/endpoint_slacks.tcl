set stage $::env(CHECK_STAGE)
set out_dir $::env(CHECK_OUT)
file mkdir $out_dir

# The stages after the tree time both corners, SS for setup.
if {$stage in {cts grt route}} { set flow_corners {ss ff} }
source [file join [file dirname [info script]] .. flow common.tcl]
if {[info exists ::env(CHECK_THREADS)]} { set_thread_count $::env(CHECK_THREADS) }

# DESIGN
if {$stage eq "synth"} {
  read_verilog $::env(SYNTH_NETLIST)
  link_design $top_module
} elseif {$stage in {signoff estimate}} {
  read_db $::env(CHECK_DB)
} else {
  load_stage $stage
}

# CONSTRAINTS
# The flow's stages read the flow's constraints, in which scan_en is free. Sign-off and the
# pre-route estimate of the routed design read the functional mode.
if {$stage in {cts grt route signoff estimate}} { set ::clock_tree_built 1 }
if {$stage in {signoff estimate}} {
  read_sdc [mode_sdc func]
  source [file join $tech_dir rc.tcl]
} else {
  timing_setup
}

# PARASITICS
# Synthesis and the floorplan time the netlist without wires. This stands in for the synthesis
# report, whose own layout estimate no other tool reproduces.
switch $stage {
  synth -
  floorplan {
    set parasitics "no wires"
  }
  place -
  cts {
    estimate_parasitics -placement
    set parasitics "placement estimate from the layer RC"
  }
  estimate {
    # The pre-route estimate is the one that the last repair before detailed routing reads: a
    # global route of the routed design's cells, priced by the layer RC.
    remove_fillers
    set_routing_layers -signal $signal_layers -clock $clock_layers
    set_global_routing_layer_adjustment $signal_layers $route_adjustment
    global_route
    estimate_parasitics -global_routing
    set parasitics "global route estimate from the layer RC"
  }
  grt {
    estimate_parasitics -global_routing
    set parasitics "global route estimate from the layer RC"
  }
  route -
  signoff {
    extract_parasitics -ext_model_file $tech_rcx_rules
    write_spef [file join $out_dir $stage.spef]
    read_spef [file join $out_dir $stage.spef]
    set parasitics "extracted with the kit's rules"
  }
  default {
    error "unknown stage $stage"
  }
}

# ENDPOINTS
# The routed sign-off view picks the worst setup endpoints, and every other view reports the same.
if {$stage eq "signoff"} {
  set endpoint_count 200
  set ends [find_timing_paths -path_delay max -group_path_count $endpoint_count -endpoint_path_count 1 -sort_by_slack]
  set endpoints {}
  foreach end [lsort -real -index 1 [lmap end $ends { list [get_full_name [get_property $end endpoint]] [get_property $end slack] }]] {
    lassign $end name slack
    if {![dict exists $endpoints $name]} { dict set endpoints $name $slack }
    if {[dict size $endpoints] == $endpoint_count} break
  }
  if {[dict size $endpoints] < $endpoint_count} { error "only [dict size $endpoints] setup endpoints found" }
  set names [dict keys $endpoints]
} else {
  set handle [open [file join $out_dir signoff.tsv]]
  set names {}
  foreach line [split [read $handle] "\n"] {
    if {$line eq "" || [string index $line 0] eq "#"} continue
    lappend names [lindex [split $line "\t"] 0]
  }
  close $handle
}

# WIRE CAPACITANCE
# Every net's wire, without pins, in the corner that times setup.
set corner [sta::cmd_corner]
set wire_capacitance 0.0
foreach net [get_nets *] {
  set wire_capacitance [expr {$wire_capacitance + [$net wire_capacitance $corner max]}]
}

# RESULTS
# An endpoint that the stage lacks or leaves unconstrained is written as "none".
set handle [open [file join $out_dir $stage.tsv] w]
puts $handle "# stage $stage, SS setup, $parasitics"
puts $handle [format "# wire_capacitance_ff %.1f" [expr {$wire_capacitance * 1e15}]]
puts $handle [format "# worst_slack_ps %.2f" [worst_slack -max]]
set missing 0
foreach name $names {
  set pin [sta::find_pin $name]
  set slack none
  if {$pin ne "NULL" && $pin ne ""} {
    set value [get_property $pin slack_max]
    if {[string is double -strict $value]} { set slack [format %.2f $value] }
  }
  if {$slack eq "none"} { incr missing }
  puts $handle "$name\t$slack"
}
close $handle
puts [format "endpoint slacks: stage %s, %d endpoints, %d without slack, worst %.2f ps, wire %.1f fF" \
  $stage [llength $names] $missing [worst_slack -max] [expr {$wire_capacitance * 1e15}]]
