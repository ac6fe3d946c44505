# Bad input for scripts/check_insertion.tcl: the design after the clock tree with eight more
# buffers in series at the root of clk, which puts every sink past the insertion limit.
source [file join [file dirname [info script]] .. .. flow common.tcl]
read_db [file join $::env(BUILD_DIR) cts.odb]
set block [ord::get_db_block]
set pin [[lindex [[$block findBTerm clk] getBPins] 0] getBBox]
set dbu [$block getDefUnits]
set x [expr {double([$pin xMin]) / $dbu}]
set y [expr {double([$pin yMax]) / $dbu + 2.0}]
for {set index 0} {$index < 8} {incr index} {
  insert_buffer -buffer_cell BUFx2_ASAP7_75t_L -net [get_nets clk] -location [list $x $y] \
    -buffer_name slow_root_$index -net_name slow_root_$index
}
file mkdir [file join $::env(CHECK_OUT) tests]
write_db [file join $::env(CHECK_OUT) tests slow_clock_root.odb]
