# Bad input for scripts/check_floorplan.tcl: the placed design with one north-row macro flipped
# to R0, which must fail the orientation and clock pin checks.
read_db [file join $::env(BUILD_DIR) place.odb]
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [string match {*u_lane0*g_bank*0*} [$inst getName]]} {
    $inst setPlacementStatus PLACED
    $inst setOrient R0
    $inst setPlacementStatus LOCKED
    break
  }
}
file mkdir [file join $::env(BUILD_DIR) tests]
write_db [file join $::env(BUILD_DIR) tests flipped_macro.odb]
