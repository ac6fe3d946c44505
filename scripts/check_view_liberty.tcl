set side $::env(CHECK_SIDE)
set flow_corners $::env(CHECK_CORNER)
set out_dir $::env(CHECK_OUT)
source [file join [file dirname [info script]] .. flow common.tcl]
if {[info exists ::env(CHECK_THREADS)]} { set_thread_count $::env(CHECK_THREADS) }
file mkdir $out_dir

# DESIGN
# The flat side is the routed block on its extracted wires. The model side is the Liberty cell
# alone, placed in a top whose ports carry the block's names.
if {$side eq "flat"} {
  read_db $::env(CHECK_DB)
  read_spef $::env(CHECK_SPEF)
} else {
  read_lef $::env(CHECK_LEF)
  read_liberty $::env(CHECK_LIB)
  set cell [lindex [get_lib_cells */$top_module] 0]
  if {$cell eq ""} { error "no cell $top_module in $::env(CHECK_LIB)" }
  set widths [dict create]
  set directions [dict create]
  foreach pin [get_lib_pins -of_objects $cell] {
    set name [get_name $pin]
    if {[regexp {^(.*)\[(\d+)\]$} $name -> base bit]} {
      set width [expr {[dict exists $widths $base] ? max([dict get $widths $base], $bit + 1) : $bit + 1}]
    } else {
      set base $name
      set width 0
    }
    dict set widths $base $width
    dict set directions $base [get_property $pin direction]
  }
  set declarations {}
  set connections {}
  dict for {base width} $widths {
    set range [expr {$width ? "\[[expr {$width - 1}]:0\] " : ""}]
    lappend declarations "  [dict get $directions $base] $range$base;"
    lappend connections ".$base\($base\)"
  }
  set top [file join $out_dir model_$flow_corners.v]
  set handle [open $top w]
  puts $handle "module ${top_module}_model ([join [dict keys $widths] {, }]);"
  puts $handle [join $declarations "\n"]
  puts $handle "  $top_module u_block ([join $connections {, }]);"
  puts $handle "endmodule"
  close $handle
  read_verilog $top
  link_design ${top_module}_model
}

# CONSTRAINTS
# Both sides read the functional mode as the views were written from it, without port drivers.
# Port delays lose their reference register, which lies inside the block and so is missing from
# the model, and count from the clock at the port instead.
set ::clock_tree_built 1
rename set_driving_cell ::port_driver
proc set_driving_cell {args} {}
foreach command {set_input_delay set_output_delay} {
  rename $command ::mode_$command
  proc $command {args} [format {
    set at [lsearch -exact $args -reference_pin]
    if {$at >= 0} { set args [lreplace $args $at [expr {$at + 1}]] }
    ::mode_%s {*}$args
  } $command]
}
read_sdc [mode_sdc func]

# PORT SLACKS
set handle [open [file join $out_dir ${side}_$flow_corners.tsv] w]
foreach port [get_ports *] {
  set direction [get_property $port direction]
  if {$direction ni {input output}} continue
  foreach delay {max min} {
    if {$direction eq "input"} {
      set ends [find_timing_paths -from $port -path_delay $delay -group_path_count 1]
    } else {
      set ends [find_timing_paths -to $port -path_delay $delay -group_path_count 1]
    }
    set slack [expr {[llength $ends] ? [format %.3f [get_property [lindex $ends 0] slack]] : "none"}]
    puts $handle "[get_name $port]\t$direction\t$delay\t$slack"
  }
}
close $handle
puts "view_liberty $side $flow_corners: [llength [get_ports *]] ports timed"
