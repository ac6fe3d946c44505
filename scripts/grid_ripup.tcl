source [file join [file dirname [info script]] .. flow common.tcl]

read_db $::env(CHECK_DB)
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock]} { $inst setPlacementStatus FIRM }
}
set_voltage_domain -name CORE -power VDD -ground VSS
pdngen -ripup
write_db [file join $build_dir floorplan.odb]
