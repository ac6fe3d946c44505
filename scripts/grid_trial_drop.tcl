# The flow's drop stage on a grid rebuilt in place, with the parasitics of the routed layout as
# extracted before, since the new straps may cross its signal wires.
set flow_corners tt
source [file join [file dirname [info script]] .. flow common.tcl]

load_stage final
set ::clock_tree_built 1
read_sdc [mode_sdc func]
source [file join $tech_dir rc.tcl]
read_spef $::env(TRIAL_SPEF)

foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock]} { set_pdnsim_inst_power -inst [$inst getName] -power 0.002 }
}
report_power

foreach net {VDD VSS} {
  sta::with_output_to_variable output {
    analyze_power_grid -net $net
  }
  if {![regexp {Percentage drop\s*:\s*(\S+)} $output -> percent]} { error "no drop reported for $net" }
  regexp {Worstcase IR drop\s*:\s*(\S+)} $output -> drop
  puts [format "ir: %s worst drop %.1f mV, %.2f%%" $net [expr {$drop * 1000}] $percent]
}
