source [file join [file dirname [info script]] common.tcl]

load_stage spare_swap

# SPARE LIST
# Each spare of the stage's list with its final place, for metal-only changes after hand-off.
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set handle [open [file join $build_dir spare_swap.tsv]]
set rows [lrange [split [string trim [read $handle]] "\n"] 1 end]
close $handle
set handle [open [file join $build_dir spare_list.tsv] w]
puts $handle "cell\tmaster\tisland\tx_um\ty_um\torient"
foreach row $rows {
  lassign [split $row "\t"] name master island
  set inst [$block findInst $name]
  if {$inst eq "NULL"} { error "spare $name is no longer in the design" }
  if {[[$inst getMaster] getName] ne $master} { error "spare $name is now [[$inst getMaster] getName], not $master" }
  lassign [$inst getLocation] x y
  puts $handle [format "%s\t%s\t%s\t%.3f\t%.3f\t%s" $name $master $island \
    [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] [$inst getOrient]]
}
close $handle
puts "final: [llength $rows] spare cells listed"

# FINAL DATABASE AND NETLIST
save_stage final
write_verilog -remove_cells {TAPCELL* DECAP* FILLER*} [file join $build_dir final.v]
write_verilog -include_pwr_gnd [file join $build_dir final_pg.v]

# CONSTRAINTS FOR HAND-OFF
# The functional mode as read with the tree built, written flat.
set ::clock_tree_built 1
source [mode_sdc func]
file mkdir [file join $build_dir views]
write_sdc -map_hpins [file join $build_dir views $top_module.sdc]
