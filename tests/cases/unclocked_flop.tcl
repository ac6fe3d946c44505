# Bad input for scripts/check_insertion.tcl: the routed design with one functional flop's clock
# taken from a spare island's tie net, beside the spare flops whose clocks are tied by design.
source [file join [file dirname [info script]] .. .. flow common.tcl]
read_db $::env(CHECK_DB)
set block [ord::get_db_block]
set flop ""
foreach inst [$block getInsts] {
  if {[string first "$::env(CHECK_FLOP)\$" [string map {\\ {}} [$inst getName]]] == 0} { set flop $inst }
}
if {$flop eq ""} { error "no flop $::env(CHECK_FLOP)" }
set tie [$block findNet spare_000_low0]
if {$tie eq "NULL"} { error "no spare tie net spare_000_low0" }
set pin [$flop findITerm CLK]
$pin disconnect
$pin connect $tie

# Every signal wire goes, since the extraction stops on the old leaf wire at the pin, and the
# check then times the design on its placement estimate.
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
}
file mkdir [file join $::env(CHECK_OUT) tests]
write_db [file join $::env(CHECK_OUT) tests unclocked_flop.odb]
