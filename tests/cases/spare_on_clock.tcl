# Bad input for scripts/check_cell_list.tcl: the final layout with the first listed NAND2 spare
# gate's A input taken off its tie net and put on the clock leaf net of the first flop.
source [file join [file dirname [info script]] .. .. flow common.tcl]
read_db $::env(CHECK_DB)
set block [ord::get_db_block]
set spares [spare_list]
set spare ""
dict for {name master} $spares {
  if {[string match NAND2* $master]} {
    set spare [$block findInst $name]
    break
  }
}
if {$spare eq "" || $spare eq "NULL"} { error "no NAND2 spare gate of the list is in the design" }

set leaf ""
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isSequential] || [$master isBlock] || [string match ICG* [$master getName]]} continue
  if {[dict exists $spares [$inst getName]]} continue
  set leaf [[$inst findITerm CLK] getNet]
  if {$leaf ne "NULL"} break
}
if {$leaf eq "" || $leaf eq "NULL"} { error "no flop with a clock net" }

# Spare gates are dont_touch, which also blocks a change of their nets.
set pin [$spare findITerm A]
$spare setDoNotTouch 0
$pin disconnect
$pin connect $leaf
$spare setDoNotTouch 1
puts "spare_on_clock: [$spare getName]/A is on [$leaf getName]"

file mkdir [file join $::env(CHECK_OUT) tests]
write_db [file join $::env(CHECK_OUT) tests spare_on_clock.odb]
