source [file join [file dirname [info script]] common.tcl]

load_stage floorplan

# SUPPLY NETS
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# STRAP PLACES
# The M9 pitch is the period of the macro pairs over mesh_sets_per_pair (a multiple of 4), with a
# VDD and VSS set centred on each channel, so that the rails in every channel are crossed by
# straps of both nets. The M5 pitch is the period over strap_sets_per_pair.
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set core_left [expr {double([[$block getCoreArea] xMin]) / $dbu}]
set core_bottom [expr {double([[$block getCoreArea] yMin]) / $dbu}]
set facing {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [$inst getOrient] eq "MY"} {
    lappend facing [list [expr {double([[$inst getBBox] xMin]) / $dbu}] [expr {double([[$inst getBBox] xMax]) / $dbu}]]
  }
}
set facing [lsort -real -index 0 $facing]
if {[llength $facing] < 2} { error "the south row has [llength $facing] MY macros" }
set pair_period [expr {[lindex $facing 1 0] - [lindex $facing 0 0]}]
set channel_centre [expr {[lindex $facing 0 1] + $macro_channel / 2}]
set strap_pitch [expr {$pair_period / 4 / ($strap_sets_per_pair / 4.0)}]
set mesh_pitch [expr {$pair_period / $mesh_sets_per_pair}]
set mesh_span [expr {2 * $mesh_width + $mesh_spacing}]
set mesh_offset [expr {fmod($channel_centre - $mesh_span / 2 - $core_left, $mesh_pitch)}]
set strap_span [expr {2 * $strap_width + $strap_spacing}]
set strap_offset [expr {fmod($channel_centre - $strap_span / 2 - $core_left, $strap_pitch)}]
puts [format "pdn: M9 pitch %.3f um, M5 pitch %.3f um, first channel centre %.3f um" $mesh_pitch $strap_pitch $channel_centre]

# CORE GRID
# Rails on M1 and M2, M5 straps across the rows, and an M8 and M9 mesh over the whole core and
# the macros. The M2 rails run parallel to M8, so they reach the mesh through the M5 straps: a
# direct stack from the rails to M9 would be cut wherever an M8 strap of the other net lies above.
# The stacks from M5 to M8 are cut to $supply_stack_rows rows, since their M6 pads are as tall
# as the array and M6 has a maximum width.
set cut_pitch [list $supply_cut_pitch $supply_cut_pitch]
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch $rail_pitch -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch $rail_pitch -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width $strap_width -spacing $strap_spacing \
  -pitch $strap_pitch -offset $strap_offset
add_pdn_stripe -grid core -layer M8 -width $mesh_width -spacing $mesh_spacing \
  -pitch $mesh_row_pitch -offset $mesh_row_offset
add_pdn_stripe -grid core -layer M9 -width $mesh_width -spacing $mesh_spacing \
  -pitch $mesh_pitch -offset $mesh_offset
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M8} -cut_pitch $cut_pitch -max_rows $supply_stack_rows
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch $cut_pitch

# MACRO GRID
# M5 straps over each macro join its M4 supply stripes to the M8 straps of the core mesh. Their
# via stacks are cut to two cuts, because the full arrays would leave M6, the only horizontal
# signal layer over the macros, too few tracks for the buses that cross the rows.
define_pdn_grid -name lattice -macro -cells $tech_macro_master -voltage_domains CORE \
  -halo [list $macro_halo $macro_halo $macro_halo $macro_halo]
add_pdn_stripe -grid lattice -layer M5 -width $macro_strap_width -spacing 0.072 \
  -pitch $macro_strap_pitch -offset 1.0
add_pdn_connect -grid lattice -layers {M4 M5}
add_pdn_connect -grid lattice -layers {M5 M8} -cut_pitch $cut_pitch -max_rows 2 -max_columns 2

pdngen
check_power_grid -net VDD
check_power_grid -net VSS

save_stage pdn
