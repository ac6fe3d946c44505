set flow_corners tt
source [file join [file dirname [info script]] common.tcl]
set root [file dirname [file dirname [file normalize [info script]]]]

load_stage final
set ::clock_tree_built 1
read_sdc [mode_sdc func]
source [file join $tech_dir rc.tcl]

# TT PARASITICS
# The drop stage's extraction is read when it is newer than the layout, and made again otherwise.
set spef [file join $build_dir ir_tt.spef]
if {![file exists $spef] || [file mtime $spef] < [file mtime [file join $build_dir final.odb]]} {
  extract_parasitics -ext_model_file $tech_rcx_rules
  write_spef $spef
}
read_spef $spef

# MACRO POWER
set macro_power 0.002                         ;# W
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock]} { set_pdnsim_inst_power -inst [$inst getName] -power $macro_power }
}

# FED AT THE LANDINGS
# LANDINGS_ROOT holds flow/landings_<top>*.* when they are not the project's own. The router reads
# no comment line in a source file, so the header is left out of the copy it is given.
set landing_root [expr {[info exists ::env(LANDINGS_ROOT)] ? $::env(LANDINGS_ROOT) : $root}]
set landing_table [file join $landing_root flow landings_$top_module.tsv]
set supply 0.7                                ;# V at TT

foreach net {VDD VSS} {
  set sources [file join $build_dir landings_$net.csv]
  exec grep -v {^#} [file join $landing_root flow landings_${top_module}_$net.csv] > $sources
  set handle [open $sources]
  set points [llength [split [string trim [read $handle]] "\n"]]
  close $handle

  set em_file [file join $build_dir supply_em_$net.csv]
  set deck [file join $build_dir supply_$net.sp]
  file delete -force $em_file $deck
  sta::with_output_to_variable output {
    analyze_power_grid -net $net -vsrc $sources -enable_em -em_outfile $em_file
  }
  puts $output
  if {![regexp {Total power\s*:\s*(\S+)} $output -> power]} { error "no power reported for $net" }
  if {![regexp {Worstcase IR drop\s*:\s*(\S+)} $output -> drop]} { error "no drop reported for $net" }
  regexp {Percentage drop\s*:\s*(\S+)} $output -> percent

  # The total goes in as a magnitude, because the script takes each net's direction from its name.
  set total_ma [expr {1000.0 * $power / $supply}]
  set result [exec python3 [file join $root scripts landing_currents.py] $em_file $net \
    --landings $landing_table --total-ma $total_ma --out [file join $build_dir supply_landings_$net.tsv]]
  puts $result
  if {![regexp {(\d+) landings over \d+ resistors, total (\S+) mA} $result -> landings landing_ma]} {
    error "no landing total for $net"
  }

  write_pg_spice -net $net -vsrc $sources $deck
  foreach file [list $em_file $deck] {
    if {![file exists $file] || [file size $file] == 0} { error "$net: $file is missing or empty" }
  }
  puts [format "supply deck: %s drop %.1f mV (%.2f%%), power %.1f mW, %d landings at %d points, landing total %.2f mA, deck %s" \
    $net [expr {$drop * 1000}] $percent [expr {$power * 1000}] $landings $points $landing_ma $deck]
}
