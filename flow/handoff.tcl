set threads [thread_count]
source [file join [file dirname [info script]] common.tcl]
set_thread_count $threads

set mode $::env(HANDOFF_MODE)
set views_dir [file join $build_dir views]
set sdc_file [file join $views_dir ${top_module}_$mode.sdc]
set slack_file [file join $views_dir ${top_module}_$mode.slacks]

load_stage final
read_spef [file join $views_dir ${top_module}_ss.spef]

# Worst setup and hold slack of each port and of each clock, as lines of text
proc slack_lines {} {
  set lines {}
  foreach port [lsort [lmap object [get_ports *] { get_name $object }]] {
    set object [get_ports $port]
    set direction [get_property $object direction]
    if {$direction ni {input output}} continue
    foreach side {max min} {
      if {$direction eq "input"} {
        set ends [find_timing_paths -from $object -path_delay $side -group_path_count 1]
      } else {
        set ends [find_timing_paths -to $object -path_delay $side -group_path_count 1]
      }
      set slack [expr {[llength $ends] ? [format %.2f [get_property [lindex $ends 0] slack]] : "none"}]
      lappend lines "$port $side $slack"
    }
  }
  foreach clock [lsort [lmap object [all_clocks] { get_name $object }]] {
    foreach side {max min} {
      set ends [find_timing_paths -path_group $clock -path_delay $side -group_path_count 1]
      set slack [expr {[llength $ends] ? [format %.2f [get_property [lindex $ends 0] slack]] : "none"}]
      lappend lines "clock $clock $side $slack"
    }
  }
  return $lines
}

# WRITE
# The mode's constraints count port delays from the register nearest the tree's mean arrival,
# which procedures of the sign-off install find on the SS wires. The file is written flat with
# those registers named, so it reads without them.
if {$::env(HANDOFF_STEP) eq "write"} {
  set ::clock_tree_built 1
  read_sdc [mode_sdc $mode]
  write_sdc -map_hpins $sdc_file
  set handle [open $slack_file w]
  puts $handle [join [slack_lines] "\n"]
  close $handle
  puts "handoff sdc $mode: wrote $sdc_file"
  exit 0
}

# READ BACK
# A clean session reads the written file alone and must time every port and clock exactly as the
# mode's own constraints did.
read_sdc $sdc_file
if {[info commands at_mean_arrival] ne "" || [namespace exists ::clock_arrival]} {
  error "handoff sdc $mode: $sdc_file loads the sign-off install's arrival procedures"
}
set handle [open $slack_file]
set expected [split [string trim [read $handle]] "\n"]
close $handle
set found [slack_lines]
set differ {}
foreach want $expected got $found {
  if {$want ne $got} { lappend differ "expected '$want', read back '$got'" }
}
if {[llength $differ]} {
  puts [join [lrange $differ 0 9] "\n"]
  error "handoff sdc $mode: [llength $differ] of [llength $expected] slacks differ after reading $sdc_file back"
}
puts "handoff sdc $mode: read back alone, [llength $found] port and clock slacks as written"
