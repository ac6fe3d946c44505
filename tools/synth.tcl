lassign $argv tech_dir sdc_file out_dir top
set rtl_files [lrange $argv 4 end]
file mkdir $out_dir

set_thread_count 8
source [file join $tech_dir libs.tcl]
source [file join $tech_dir cells.tcl]

# LIBRARIES
# LVT first for the units, the macro last. RVT is left to the layout's hold buffers, and its
# buffers are read only for the port driver of the constraints.
set synth_libs [lsearch -all -inline -not $tech_libs(ss) *_RVT_*]
set synth_libs [linsert $synth_libs end-1 {*}[lsearch -all -inline $tech_libs(ss) *INVBUF_RVT*]]
read_liberty -dont_use $synth_dont_use $synth_libs
read_lef -tech $tech_lef
read_lef -library [concat [lsearch -all -inline -not $tech_cell_lefs *_R_*] [list $tech_macro_lef]]
source [file join $tech_dir rc.tcl]

# REGISTERS
# Registers keep the source's names and polarity, so the scan swap, the constraints and the
# equivalence check find them. Clock gates come only from the RTL.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
set_clock_gating -off

# DESIGN
# A level's defines (CC_SEGMENTS=16 for the derivative) come from the make variable RTL_DEFINES.
set rtl_defines {}
if {[info exists ::env(RTL_DEFINES)]} {
  foreach define $::env(RTL_DEFINES) { lappend rtl_defines -define $define }
}
read_rtl -top $top {*}$rtl_defines {*}$rtl_files
read_sdc -read_dir /opt/signoff -read_dir [file dirname $sdc_file] $sdc_file

synthesize -effort medium -stages [file join $out_dir stages]

# RESULTS
write_netlist -flat [file join $out_dir synth.v]
write_reference [file join $out_dir ref.v]
report_design_area
report_cell_usage
report_wns
report_tns
report_checks -path_count 10 -group_path_count 5
