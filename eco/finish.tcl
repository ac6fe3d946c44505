source flow/common.tcl

read_def [file join $build_dir final.def]
set block [ord::get_db_block]

# SPARE LIST
# A listed cell stays a spare while every input is on a tie net and its output is open.
set handle [open $::env(ECO_SPARES)]
set header [gets $handle]
set rows [split [string trim [read $handle]] "\n"]
close $handle
set kept {}
set used {}
foreach row $rows {
  set name [lindex [split $row "\t"] 0]
  set inst [$block findInst $name]
  if {$inst eq "NULL"} { error "eco finish: spare $name is not in the design" }
  set spare 1
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND}} continue
    set net [$iterm getNet]
    if {[$iterm isOutputSignal]} {
      if {$net ne "NULL" && [llength [$net getITerms]] > 1 && ![string match spare_*_low* [$net getName]]} {
        set spare 0
      }
    } elseif {$net eq "NULL" || ![string match spare_*_low* [$net getName]]} {
      set spare 0
    }
  }
  if {$spare} { lappend kept $row } else { lappend used $name }
}
set handle [open [file join $build_dir spare_list.tsv] w]
puts $handle $header
puts $handle [join $kept "\n"]
close $handle
puts "eco finish: [llength $kept] spare cells left, [llength $used] used ([join [lsort $used] {, }])"

# FINAL DATABASE AND NETLIST
write_db [file join $build_dir final.odb]
write_verilog -remove_cells {TAPCELL* DECAP* FILLER*} [file join $build_dir final.v]
write_verilog -include_pwr_gnd [file join $build_dir final_pg.v]
set ::clock_tree_built 1
source [mode_sdc func]
file mkdir [file join $build_dir views]
write_sdc -map_hpins [file join $build_dir views $top_module.sdc]

# CHECKS
check_placement -verbose
puts "eco finish: [check_antennas -report_file [file join $build_dir final_antennas.rpt]] antenna violations"
