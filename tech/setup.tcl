set out_dir [lindex $argv 0]
if {$out_dir eq ""} { error "usage: tclsh tech/setup.tcl OUT_DIR" }
file mkdir $out_dir

if {[info exists env(PLATFORM_DIR)]} {
  set platform $env(PLATFORM_DIR)
} else {
  set platform [file join $env(FLOW_HOME) platforms asap7]
}
set lib_dir [file join $platform lib NLDM]
set lef_dir [file join $platform lef]

proc need {path} {
  if {![file exists $path]} { error "missing kit file $path" }
  return $path
}

proc cell_names {path} {
  if {[string match *.gz $path]} {
    set text [exec gzip -dc $path]
  } else {
    set handle [open $path]
    set text [read $handle]
    close $handle
  }
  return [regexp -all -inline -line {^\s*cell\s*\(\s*"?([A-Za-z0-9_]+)"?\s*\)} $text]
}

# LIBRARIES
# LVT first, because it is the base flavour and gives the units.
set flavours {L SL R}
set vt_name {L LVT SL SLVT R RVT}
set corners {SS TT FF}
set families {
  AO asap7sc7p5t_AO_%s_%s_nldm_211120.lib.gz
  INVBUF asap7sc7p5t_INVBUF_%s_%s_nldm_220122.lib.gz
  OA asap7sc7p5t_OA_%s_%s_nldm_211120.lib.gz
  SEQ asap7sc7p5t_SEQ_%s_%s_nldm_220123.lib
  SIMPLE asap7sc7p5t_SIMPLE_%s_%s_nldm_211120.lib.gz
}

set macro_name fakeram_256x128
set macro_lef [need [file join $lef_dir $macro_name.lef]]
set macro_lib [need [file join $lib_dir $macro_name.lib]]

foreach corner $corners {
  set libs($corner) {}
  foreach flavour $flavours {
    foreach {family pattern} $families {
      set name [format $pattern [dict get $vt_name $flavour] $corner]
      lappend libs($corner) [need [file join $lib_dir $name]]
    }
  }
}

set tech_lef [need [file join $lef_dir asap7_tech_1x_201209.lef]]
set cell_lefs {}
foreach flavour $flavours {
  lappend cell_lefs [need [file join $lef_dir asap7sc7p5t_28_${flavour}_1x_220121a.lef]]
}

# CELL LISTS
set all_cells {}
foreach path $libs(SS) {
  foreach {match name} [cell_names $path] { lappend all_cells $name }
}
set all_cells [lsort -unique $all_cells]

# Drive 0.33 is too weak for production.
set weak {}
# Flops without a scan twin (SDFH has D, SI, SE and QN) and those with an asynchronous pin.
set no_scan_twin {}
# Negative-edge flops and latches are never inferred in this design.
set other_sequential {}
set clock_buffers {}
set clock_inverters {}
set hold_buffers {}
set scan_map {}
foreach cell $all_cells {
  regexp {_([A-Z]+)$} $cell -> suffix
  if {[string match *xp33_* $cell]} { lappend weak $cell }
  if {[regexp {^(DFFHQx4|DFFLQx4|DFFASRHQNx1)_} $cell]} { lappend no_scan_twin $cell }
  if {[regexp {^(DFFLQN|DHL|DLL)} $cell]} { lappend other_sequential $cell }
  if {[regexp {^DFFHQNx([0-9]+)_(.*)$} $cell -> drive tail]} {
    dict set scan_map $cell SDFHx${drive}_$tail
  }
  if {$suffix eq "L" || $suffix eq "SL"} {
    if {[regexp {^BUFx([0-9]+)f?_} $cell -> drive] && $drive >= 4} { lappend clock_buffers $cell }
    if {[regexp {^(INV|CKINVDC)x([0-9]+)(p[0-9]+)?_} $cell -> kind drive] && $drive >= 4} { lappend clock_inverters $cell }
  }
  if {$suffix eq "R" && [regexp {^(BUFx2|BUFx3|BUFx4|HB[1-4]xp67)_} $cell]} { lappend hold_buffers $cell }
}

# Synthesis maps to LVT and SLVT only, leaves scan flops and clock gates to the layout and the RTL.
set synth_dont_use [concat $weak $no_scan_twin $other_sequential {*_R SDF* ICG*}]
# The layout takes no RVT cell and no delay cell, so hold repair inserts LVT and SLVT buffers. The
# hold list is read only by the cell list check.
set layout_dont_use [concat $weak $no_scan_twin $other_sequential {*_R HB*_L HB*_SL}]

# WIRE RC
# Extraction rules give capacitance and resistance per nm for each layer, width and spacing.
set rules_file [need [file join $platform rcx_patterns.rules]]
set handle [open $rules_file]
set rules [split [read $handle] "\n"]
close $handle

proc rule_table {rules header} {
  set start [lsearch -exact $rules $header]
  if {$start < 0} { error "no table '$header' in the extraction rules" }
  set rows {}
  foreach line [lrange $rules [expr {$start + 2}] end] {
    if {[string match END* $line]} break
    lappend rows [regexp -all -inline {\S+} $line]
  }
  return $rows
}

# The routing layers' capacitance is taken from the extraction of a routed layout of this block
# (tech/layer_capacitance.tsv), because the rules' wire between full planes, with neighbours on
# both sides, reads the sparse upper layers too heavy and M4 to M7 heavier than M2 and M3.
set measured_capacitance {}
set handle [open [need [file join [file dirname [info script]] layer_capacitance.tsv]]]
foreach line [split [read $handle] "\n"] {
  if {$line eq "" || [string index $line 0] eq "#" || [string match layer* $line]} continue
  lassign [split $line "\t"] layer capacitance
  if {![string is double -strict $capacitance]} { error "unreadable line in layer_capacitance.tsv: $line" }
  dict set measured_capacitance $layer $capacitance
}
close $handle

set rc_lines {}
foreach level {1 2 3 4 5 6 7 8 9} {
  set layer M$level
  set resistance [lindex [lindex [rule_table $rules "Metal $level RESOVER 0"] 0] 3]
  # nm-based ohm is the same number as kilohm per um
  set r($layer) [format %.5g $resistance]
  if {$level > 7} continue
  # A routed wire is taken between layers below and above, with neighbours at twice the
  # smallest spacing of the table on both sides, about the mean distance at half the tracks used.
  if {$level == 1} {
    set header "Metal 1 UNDER 2"
  } else {
    set header "Metal $level OVER [expr {$level - 1}] UNDER [expr {$level + 1}]"
  }
  set table [rule_table $rules $header]
  set spacing [expr {2 * [lindex [lindex $table 0] 0]}]
  set capacitance ""
  foreach row $table {
    lassign $row distance coupling fringe
    if {abs($distance - $spacing) < 1e-6} {
      # coupling and fringe are per edge, in pF per nm, the same number as fF per um
      set capacitance [expr {2 * 1000 * ($coupling + $fringe)}]
    }
  }
  if {$capacitance eq ""} { error "no spacing $spacing in '$header'" }
  set c($layer) [format %.5g $capacitance]
  if {[dict exists $measured_capacitance $layer]} {
    lappend rc_lines "# $layer: R from 'Metal $level RESOVER 0', C measured on a routed layout ($c($layer) from '$header' at $spacing um)"
    set c($layer) [dict get $measured_capacitance $layer]
  } else {
    lappend rc_lines "# $layer: R from 'Metal $level RESOVER 0', C from '$header' at $spacing um"
  }
  lappend rc_lines "set_layer_rc -layer $layer -resistance $r($layer) -capacitance $c($layer)"
}

# The supply layers carry no signal, so only their resistance is needed.
foreach layer {M8 M9} {
  lappend rc_lines "# $layer: R from 'Metal [string index $layer 1] RESOVER 0'"
  lappend rc_lines "set_layer_rc -layer $layer -resistance $r($layer)"
}

# The extraction rules hold no vias: those resistances come from the platform's setRC.tcl.
set handle [open [need [file join $platform setRC.tcl]]]
foreach line [split [read $handle] "\n"] {
  if {[regexp {^set_layer_rc -via (V[0-9]) -resistance (\S+)} $line -> via resistance]} {
    lappend rc_lines "set_layer_rc -via $via -resistance $resistance"
  }
}
close $handle

# Before global routing, signal nets are estimated on the mean of M2 to M6, where the router puts
# 93% of the signal wire. The clock tree is routed on M5 and above.
lappend rc_lines "set_wire_rc -signal -layers {M2 M3 M4 M5 M6}"
lappend rc_lines "set_wire_rc -clock -layer M5"

# OUTPUT
proc write_file {path text} {
  set handle [open $path w]
  puts -nonewline $handle $text
  close $handle
}

set generated "# Generated by tech/setup.tcl from $platform. Do not edit.\n"

set text $generated
foreach corner $corners {
  append text "set tech_libs([string tolower $corner]) [list [concat $libs($corner) [list $macro_lib]]]\n"
}
append text "set tech_lef [list $tech_lef]\n"
append text "set tech_cell_lefs [list $cell_lefs]\n"
append text "set tech_macro_lef [list $macro_lef]\n"
append text "set tech_macro_lib [list $macro_lib]\n"
append text "set tech_macro_master $macro_name\n"
append text "set tech_platform [list $platform]\n"
append text "set tech_tracks [list [need [file join $platform openRoad make_tracks.tcl]]]\n"
append text "set tech_rcx_rules [list $rules_file]\n"
append text "set tech_site asap7sc7p5t\n"
append text "set tech_tap_cell TAPCELL_ASAP7_75t_L\n"
write_file [file join $out_dir libs.tcl] $text

set text $generated
foreach corner $corners {
  append text "[string toupper $corner]_LIBS := [join [concat $libs($corner) [list $macro_lib]]]\n"
}
append text "TECH_LEF := $tech_lef\n"
append text "CELL_LEFS := [join $cell_lefs]\n"
append text "MACRO_LEF := $macro_lef\n"
append text "MACRO_LIB := $macro_lib\n"
write_file [file join $out_dir libs.mk] $text

set text $generated
append text "set synth_dont_use [list $synth_dont_use]\n"
append text "set layout_dont_use [list $layout_dont_use]\n"
append text "set clock_buffers [list $clock_buffers]\n"
append text "set clock_inverters [list $clock_inverters]\n"
append text "set hold_buffers [list $hold_buffers]\n"
append text "set scan_map [list $scan_map]\n"
write_file [file join $out_dir cells.tcl] $text

write_file [file join $out_dir rc.tcl] "$generated[join $rc_lines \n]\n"

puts "tech: [llength $all_cells] cells, [llength $weak] weak, [llength $clock_buffers] clock buffers,\
  [llength $clock_inverters] clock inverters, [llength $hold_buffers] hold buffers"
foreach layer {M1 M2 M3 M4 M5 M6 M7} {
  puts "tech: $layer R $r($layer) kohm/um, C $c($layer) fF/um"
}
