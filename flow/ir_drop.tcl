set flow_corners tt
source [file join [file dirname [info script]] common.tcl]

load_stage final
set ::clock_tree_built 1
read_sdc [mode_sdc func]
source [file join $tech_dir rc.tcl]
extract_parasitics -ext_model_file $tech_rcx_rules
set spef [file join $build_dir ir_tt.spef]
write_spef $spef
read_spef $spef

# MACRO POWER
# Each lattice macro is counted at its budget in place of its Liberty power.
set macro_power 0.002                         ;# W
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock]} { set_pdnsim_inst_power -inst [$inst getName] -power $macro_power }
}
report_power

# STATIC DROP
# The activity is the timer's default, and the block is fed over its M9 straps, its supply pins.
# This is the drop of the block's own grid, which the M5 strap count is chosen on.
set limit 2.0                                 ;# percent of the supply on each rail
set failed 0
foreach net {VDD VSS} {
  set report [sta::with_output_to_variable output {
    analyze_power_grid -net $net -voltage_file [file join $build_dir ir_$net.csv]
  }]
  puts $output
  if {![regexp {Percentage drop\s*:\s*(\S+)} $output -> percent]} { error "no drop reported for $net" }
  regexp {Worstcase IR drop\s*:\s*(\S+)} $output -> drop
  puts [format "ir: %s worst drop %.1f mV, %.2f%% against %.1f%%" $net [expr {$drop * 1000}] $percent $limit]
  if {$percent > $limit} { incr failed }
}

# FED FROM THE BUMP PLAN
# The same analysis fed only at the feed points of the level's bump plan, which sign-off reads.
# It is printed for the record and judged by sign-off. The router reads no comment line in a
# source file, so the plan's header is left out.
foreach net {VDD VSS} {
  set sources [file join $build_dir bumps_$net.csv]
  exec grep -v {^#} [file join [file dirname [info script]] bumps_${top_module}_$net.csv] > $sources
  sta::with_output_to_variable output {
    analyze_power_grid -net $net -vsrc $sources -voltage_file [file join $build_dir ir_bumps_$net.csv]
  }
  if {![regexp {Percentage drop\s*:\s*(\S+)} $output -> percent]} { error "no drop reported for $net from the bump plan" }
  regexp {Worstcase IR drop\s*:\s*(\S+)} $output -> drop
  puts [format "ir: %s fed from the bump plan, worst drop %.1f mV, %.2f%%" $net [expr {$drop * 1000}] $percent]
}
if {$failed} { error "static drop over $limit% on $failed rails" }
