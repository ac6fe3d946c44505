# Bad input for scripts/check_cell_list.tcl: the final layout with a BUFx2 between the first
# loaded clock gate's GCLK pin and its loads. The buffer is placed at the gate's location, over
# it, and the old leaf wire stays, because the check reads only the connections.
read_db $::env(CHECK_DB)
set block [ord::get_db_block]
set gate ""
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} continue
  set net [[$inst findITerm GCLK] getNet]
  if {$net ne "NULL" && [llength [$net getITerms]] > 1} {
    set gate $inst
    break
  }
}
if {$gate eq ""} { error "no clock gate drives a loaded GCLK net" }

set master [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]
set buffer [odb::dbInst_create $block $master x2_below_gate]
set leaf [odb::dbNet_create $block x2_below_gate]
$leaf setSigType CLOCK
foreach iterm [$net getITerms] {
  if {[$iterm getInst] eq $gate} continue
  $iterm disconnect
  $iterm connect $leaf
}
[$buffer findITerm A] connect $net
[$buffer findITerm Y] connect $leaf
$buffer setOrient [$gate getOrient]
$buffer setLocation {*}[$gate getLocation]
$buffer setPlacementStatus PLACED
puts "x2_below_gate: BUFx2 under [$gate getName] drives [expr {[llength [$leaf getITerms]] - 1}] loads"

file mkdir [file join $::env(CHECK_OUT) tests]
write_db [file join $::env(CHECK_OUT) tests x2_below_gate.odb]
