# Bad input for scripts/check_utilization.tcl: the final layout with unplaced buffers that take
# another 5% of the core, beyond the tolerance around the target.
read_db $::env(CHECK_DB)
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set master [[ord::get_db] findMaster BUFx16f_ASAP7_75t_L]
set core [$block getCoreArea]
set extra [expr {0.05 * [$core dx] * [$core dy]}]
set count [expr {int(ceil($extra / ([$master getWidth] * [$master getHeight])))}]
for {set index 0} {$index < $count} {incr index} {
  odb::dbInst_create $block $master crowded_$index
}
file mkdir [file join $::env(CHECK_OUT) tests]
write_db [file join $::env(CHECK_OUT) tests crowded_core.odb]
