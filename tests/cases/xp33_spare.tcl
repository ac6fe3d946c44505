# Bad input for scripts/check_cell_list.tcl: the final layout with the first listed NAND3 spare
# gate swapped back to the xp33 drive of its flavour, which the production cell list removes.
source [file join [file dirname [info script]] .. .. flow common.tcl]
read_db $::env(CHECK_DB)
set block [ord::get_db_block]
set spare ""
dict for {name master} [spare_list] {
  if {[string match NAND3* $master]} {
    set spare $name
    break
  }
}
if {$spare eq ""} { error "the spare list holds no NAND3 gate" }
set inst [$block findInst $spare]
if {$inst eq "NULL"} { error "spare $spare is not in the design" }
set weak [regsub {^NAND3x[0-9p]+_} [[$inst getMaster] getName] NAND3xp33_]
set master [[ord::get_db] findMaster $weak]
if {$master eq "NULL"} { error "no master $weak" }

# Spare gates are dont_touch, which also blocks a new master.
$inst setDoNotTouch 0
if {![$inst swapMaster $master]} { error "$spare does not take $weak" }
$inst setDoNotTouch 1
puts "xp33_spare: $spare is now $weak"

file mkdir [file join $::env(CHECK_OUT) tests]
write_db [file join $::env(CHECK_OUT) tests xp33_spare.odb]
