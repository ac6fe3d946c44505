# The flow's drop stage, at TT with the timer's default activity and the lattice macros at their
# budget, fed at the supply landings of several stripe pitches (doc/plan.rst, section Supply
# landings). TRIAL_SPEF is the routed layout's extraction from the drop stage, TRIAL_DIR holds a
# folder p<PITCH> for each pitch of TRIAL_PITCHES, written by scripts/landings.py.
set flow_corners tt
source [file join [file dirname [info script]] .. flow common.tcl]

read_db $::env(CHECK_DB)
set ::clock_tree_built 1
read_sdc [mode_sdc func]
source [file join $tech_dir rc.tcl]
read_spef $::env(TRIAL_SPEF)

foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock]} { set_pdnsim_inst_power -inst [$inst getName] -power 0.002 }
}
report_power

proc drop {net args} {
  sta::with_output_to_variable output { analyze_power_grid -net $net {*}$args }
  if {![regexp {Percentage drop\s*:\s*(\S+)} $output -> percent]} { error "no drop reported for $net $args" }
  regexp {Worstcase IR drop\s*:\s*(\S+)} $output -> volts
  return [list $percent [expr {$volts * 1000}]]
}

foreach net {VDD VSS} {
  lassign [drop $net] percent mv
  puts [format "trial: pins %s %.2f%% %.1f mV" $net $percent $mv]
}
foreach pitch $::env(TRIAL_PITCHES) {
  foreach net {VDD VSS} {
    set sources [file join $::env(TRIAL_DIR) p$pitch vsrc_$net.csv]
    exec grep -v {^#} [file join $::env(TRIAL_DIR) p$pitch flow landings_${top_module}_$net.csv] > $sources
    lassign [drop $net -vsrc $sources] percent mv
    puts [format "trial: pitch %s %s %.2f%% %.1f mV" $pitch $net $percent $mv]
  }
}
