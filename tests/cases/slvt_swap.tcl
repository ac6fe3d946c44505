# Bad input for scripts/check_vt_mix.tcl: the final layout with every LVT logic cell that has an
# SLVT twin swapped to it, which puts the SLVT share far over the limit. The dont_touch spare gates
# refuse a new master and keep theirs.
read_db $::env(CHECK_DB)
set block [ord::get_db_block]
set db [ord::get_db]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] in {CORE_WELLTAP CORE_SPACER} || [$inst isDoNotTouch]} continue
  set name [$master getName]
  if {![string match *_ASAP7_75t_L $name]} continue
  set twin [$db findMaster [string range $name 0 end-1]SL]
  if {$twin ne "NULL"} { $inst swapMaster $twin }
}
file mkdir [file join $::env(CHECK_OUT) tests]
write_db [file join $::env(CHECK_OUT) tests slvt_swap.odb]
