set corner $::env(CHECK_CORNER)
set mode $::env(CHECK_MODE)
set out_dir $::env(CHECK_OUT)
set flow_corners $corner
source flow/common.tcl
if {[info exists ::env(CHECK_THREADS)]} { set_thread_count $::env(CHECK_THREADS) }

read_db $::env(CHECK_DB)
source [file join $tech_dir rc.tcl]
extract_parasitics -ext_model_file $tech_rcx_rules
set spef [file join $out_dir $::env(CHECK_LAYOUT)_${mode}_$corner.spef]
write_spef $spef
read_spef $spef
set ::clock_tree_built 1
read_sdc [mode_sdc $mode]

# SLACKS
# Setup at SS and hold at FF, of every endpoint in the list
set property [expr {$corner eq "ss" ? "slack_max" : "slack_min"}]
set handle [open $::env(CHECK_ENDPOINTS)]
set names [split [string trim [read $handle]] "\n"]
close $handle
set output [open [file join $out_dir $::env(CHECK_LAYOUT)_${mode}_$corner.tsv] w]
puts $output "endpoint\tslack_ps"
set worst ""
foreach name $names {
  set pin [get_pins -quiet $name]
  if {$pin eq ""} { error "eco timing: no pin $name" }
  set slack [get_property $pin $property]
  if {![string is double -strict $slack]} {
    puts $output "$name\tuntimed"
    continue
  }
  puts $output [format "%s\t%.1f" $name $slack]
  if {$worst eq "" || $slack < [lindex $worst 1]} { set worst [list $name $slack] }
}
close $output
puts [format "eco timing: %s %s %s, %d endpoints, worst %s %.1f ps at %s" $::env(CHECK_LAYOUT) $mode \
  [string toupper $corner] [llength $names] $property [lindex $worst 1] [lindex $worst 0]]
