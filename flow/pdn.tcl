source [file join [file dirname [info script]] common.tcl]

load_stage floorplan

# SUPPLY NETS
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# M1 and M2 rails under the cells and M9 straps above the signal layers, joined by via stacks.
# The block's supply pins are its M9 straps. The M9 pitch is a quarter of the period of the
# macro pairs, with a VDD and VSS set centred on each channel and one over every macro, because
# rails in a channel that no strap crosses would stay unconnected.
# M8 straps in the core make pdngen take every gap between them for an unconnected channel of
# the M2 rails (PDN-0179), so M8 is drawn over the lattice rows only, in the macro grid.
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set core_left [expr {double([[$block getCoreArea] xMin]) / $dbu}]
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
set mesh_pitch [expr {$pair_period / 4}]
set mesh_spacing 1.2
set set_span [expr {2 * $mesh_width + $mesh_spacing}]
set mesh_offset [expr {fmod($channel_centre - $set_span / 2 - $core_left, $mesh_pitch)}]
puts [format "pdn: M9 pitch %.3f um, offset %.3f um, first channel centre %.3f um" $mesh_pitch $mesh_offset $channel_centre]

set cut_pitch [list $supply_cut_pitch $supply_cut_pitch]
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch $rail_pitch -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch $rail_pitch -offset 0 -followpins
add_pdn_stripe -grid core -layer M9 -width $mesh_width -spacing $mesh_spacing \
  -pitch $mesh_pitch -offset $mesh_offset
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M9} -cut_pitch $cut_pitch

# MACRO GRID
# The macros' supply stripes run on M4. M5 straps over each macro join them, M8 straps cross
# those and the M9 straps, and every join is a via stack.
define_pdn_grid -name lattice -macro -cells $tech_macro_master -voltage_domains CORE \
  -halo [list $macro_halo $macro_halo $macro_halo $macro_halo]
add_pdn_stripe -grid lattice -layer M5 -width $macro_strap_width -spacing 0.072 \
  -pitch $macro_strap_pitch -offset 1.0
add_pdn_stripe -grid lattice -layer M8 -width $mesh_width -spacing $mesh_spacing \
  -pitch $macro_mesh_pitch -offset 2.0
add_pdn_connect -grid lattice -layers {M4 M5}
add_pdn_connect -grid lattice -layers {M5 M8} -cut_pitch $cut_pitch
add_pdn_connect -grid lattice -layers {M8 M9} -cut_pitch $cut_pitch

pdngen
check_power_grid -net VDD
check_power_grid -net VSS

save_stage pdn
