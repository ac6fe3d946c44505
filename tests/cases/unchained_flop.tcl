# Bad input for the scan part of scripts/check_floorplan.tcl: the placed design with the last flop
# of chain 0 taken off its chain, the chain's end moved to the flop before it, and the flop's scan
# input tied to a spare island's tie net.
source [file join [file dirname [info script]] .. .. flow common.tcl]
read_db [file join $::env(BUILD_DIR) place.odb]
set block [ord::get_db_block]

# Back from scan_out[0] through the port's buffers to the flop that ends the chain.
set load [$block findBTerm "scan_out\[0\]"]
set net [$load getNet]
while {1} {
  set driver [driver_of $net]
  if {$driver eq ""} { error "no driver on [$net getName]" }
  set inst [$driver getInst]
  if {[string match SDF* [[$inst getMaster] getName]]} break
  set load [$inst findITerm A]
  set net [$load getNet]
}
set flop $inst
set chain_net [[$flop findITerm SI] getNet]

$load disconnect
$load connect $chain_net
[$flop findITerm SI] disconnect
[$flop findITerm SI] connect [$block findNet spare_000_low0]
puts "unchained_flop: [$flop getName] taken off chain 0"
file mkdir [file join $::env(BUILD_DIR) tests]
write_db [file join $::env(BUILD_DIR) tests unchained_flop.odb]
