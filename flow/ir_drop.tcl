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
# The activity is the timer's default. The chip feeds each rail only at the block's landings,
# where its pad-layer stripes cross the M9 straps of that rail, so the drop is judged fed there.
# The drop fed over every M9 strap, the block's supply pins, is printed as its lower bound.
set limit 1.8                                 ;# percent of the supply on each rail
set failed 0
foreach net {VDD VSS} {
  sta::with_output_to_variable output {
    analyze_power_grid -net $net -voltage_file [file join $build_dir ir_pins_$net.csv]
  }
  if {![regexp {Percentage drop\s*:\s*(\S+)} $output -> percent]} { error "no drop reported for $net fed at its pins" }
  regexp {Worstcase IR drop\s*:\s*(\S+)} $output -> drop
  puts [format "ir: %s fed at every M9 strap, worst drop %.1f mV, %.2f%%" $net [expr {$drop * 1000}] $percent]
}

# The router reads no comment line in a source file.
foreach net {VDD VSS} {
  set sources [file join $build_dir landings_$net.csv]
  exec grep -v {^#} [file join $build_dir landings flow landings_${top_module}_$net.csv] > $sources
  sta::with_output_to_variable output {
    analyze_power_grid -net $net -vsrc $sources -voltage_file [file join $build_dir ir_$net.csv]
  }
  puts $output
  if {![regexp {Percentage drop\s*:\s*(\S+)} $output -> percent]} { error "no drop reported for $net fed at its landings" }
  regexp {Worstcase IR drop\s*:\s*(\S+)} $output -> drop
  puts [format "ir: %s fed at its landings, worst drop %.1f mV, %.2f%% against %.1f%%" $net [expr {$drop * 1000}] \
    $percent $limit]
  if {$percent > $limit} { incr failed }
}
if {$failed} { error "static drop over $limit% on $failed rails" }
