# Setup paths of the routed design, point by point, under one parasitic view. TRACE_VIEW is
# estimate (placement estimate from the layer RC), global (global-route estimate from the layer
# RC), extracted (the check's sign-off SPEF) or grounded (extracted again with every coupling
# capacitance grounded). TRACE_ENDPOINTS lists
# the endpoints, and TRACE_NET_DERATE=0 takes the derate off the wires.
set flow_corners ss
source [file join [file dirname [info script]] .. flow common.tcl]
set_thread_count 4

read_db $::env(CHECK_DB)
set ::clock_tree_built 1
read_sdc [mode_sdc func]
source [file join $tech_dir rc.tcl]
if {[info exists ::env(TRACE_NET_DERATE)] && !$::env(TRACE_NET_DERATE)} {
  set_timing_derate -net_delay -early 1.0
  set_timing_derate -net_delay -late 1.0
}

# PARASITICS
set view $::env(TRACE_VIEW)
set out_dir $::env(CHECK_OUT)
switch $view {
  estimate {
    estimate_parasitics -placement
  }
  global {
    remove_fillers
    set_routing_layers -signal $signal_layers -clock $clock_layers
    set_global_routing_layer_adjustment $signal_layers $route_adjustment
    global_route
    estimate_parasitics -global_routing
  }
  extracted {
    read_spef [file join $out_dir signoff.spef]
  }
  grounded {
    extract_parasitics -ext_model_file $tech_rcx_rules -coupling_threshold 1000
    write_spef [file join $out_dir grounded.spef]
    read_spef [file join $out_dir grounded.spef]
  }
  default {
    error "unknown view $view"
  }
}

# PATHS
# Each endpoint's worst path, and for each net on it the wire and pin load and the driver's
# delay calculation.
set corner [sta::cmd_corner]
set handle [open $::env(TRACE_ENDPOINTS)]
set endpoints [split [string trim [read $handle]] "\n"]
close $handle
foreach endpoint $endpoints {
  puts "trace endpoint $endpoint"
  report_checks -path_delay max -to [get_pins $endpoint] -fields {slew cap input_pins fanout} -digits 2
  set path [[find_timing_paths -path_delay max -to [get_pins $endpoint]] path]
  set previous ""
  foreach pin [lreverse [$path pins]] {
    set name [get_full_name $pin]
    if {[get_property $pin direction] eq "output" && ![sta::Pin_is_top_level_port $pin]} {
      set net [get_nets -of_objects $pin]
      puts [format "trace net %s driver %s wire_ff %.3f pin_ff %.3f" [get_full_name $net] $name \
        [expr {[$net wire_capacitance $corner max] * 1e15}] [expr {[$net pin_capacitance $corner max] * 1e15}]]
      if {$previous ne ""} {
        puts "trace dcalc [get_full_name $previous] -> $name"
        report_dcalc -from $previous -to $pin -max -digits 3
      }
    }
    set previous $pin
  }
}
