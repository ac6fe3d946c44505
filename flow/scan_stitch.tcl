source [file join [file dirname [info script]] common.tcl]

load_stage global_place

set block [ord::get_db_block]
set dbu [$block getDefUnits]

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  return ""
}

# The clock port that reaches a register, through the RTL's clock gates.
proc clock_port {iterm} {
  while {1} {
    set net [$iterm getNet]
    if {$net eq "NULL"} { error "[[$iterm getInst] getName] has an open clock pin" }
    foreach bterm [$net getBTerms] { return [$bterm getName] }
    set driver [driver_of $net]
    if {$driver eq ""} { error "net [$net getName] has no driver" }
    set inst [$driver getInst]
    if {![string match ICG* [[$inst getMaster] getName]]} {
      error "clock of [[$iterm getInst] getName] passes [$inst getName], which is no clock gate"
    }
    set iterm [$inst findITerm CLK]
  }
}

proc output_net {inst} {
  set pin [$inst findITerm QN]
  set net [$pin getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $::block "scan_[$inst getName]_QN"]
    $pin connect $net
  }
  return $net
}

# SCAN FLOPS BY DOMAIN
set flops {}
foreach inst [$block getInsts] {
  if {[string match SDF* [[$inst getMaster] getName]]} {
    dict lappend flops [clock_port [$inst findITerm CLK]] $inst
  }
}

# A synchronizer's first stage takes its D from a register of the other domain or from an
# asynchronous input, directly or through buffers and inverters (a register's true output is
# its QN and an inverter). No chain may end on one.
set first_stages {}
dict for {domain members} $flops {
  foreach inst $members {
    set net [[$inst findITerm D] getNet]
    while {$net ne "NULL"} {
      set driver [driver_of $net]
      if {$driver eq "" || ![regexp {^(BUF|INV|HB|CKINV)} [[[$driver getInst] getMaster] getName]]} break
      set net [[[$driver getInst] findITerm A] getNet]
    }
    if {$net eq "NULL"} continue
    foreach bterm [$net getBTerms] {
      if {[$bterm getName] in $asynchronous_inputs} { dict set first_stages $inst 1 }
    }
    set driver [driver_of $net]
    if {$driver eq ""} continue
    set source [$driver getInst]
    if {[string match SDF* [[$source getMaster] getName]] && [clock_port [$source findITerm CLK]] ne $domain} {
      dict set first_stages $inst 1
    }
  }
}

puts "scan: [dict size $first_stages] synchronizer first stages kept off the chain ends"

# SPLIT BETWEEN DOMAINS
# The chains of each domain are as even as they can be, and the split between the two domains
# makes the longest chain as short as it can be. The constraints give each scan port the clock
# of its chain, so they name the split, and the first chains are the clk chains.
set core_chains [constraint_scan_split]
set domains [lsort [dict keys $flops]]
if {$domains ne {clk ring_clk}} { error "expected flops of clk and ring_clk, found $domains" }
set core_count [llength [dict get $flops clk]]
set ring_count [llength [dict get $flops ring_clk]]
proc longest_chain {core_chains} {
  set ring_chains [expr {$::scan_chains - $core_chains}]
  expr {max(($::core_count + $core_chains - 1) / $core_chains, ($::ring_count + $ring_chains - 1) / $ring_chains)}
}
set best_chains 1
for {set chains 1} {$chains < $scan_chains} {incr chains} {
  if {[longest_chain $chains] < [longest_chain $best_chains]} { set best_chains $chains }
}
if {[longest_chain $core_chains] > [longest_chain $best_chains]} {
  error "core_scan_chains = $core_chains gives chains of [longest_chain $core_chains] flops;\
    set it to $best_chains in the constraints for [longest_chain $best_chains]"
}
set chain_counts [dict create clk $core_chains ring_clk [expr {$scan_chains - $core_chains}]]
puts "scan: $core_count clk flops in $core_chains chains, $ring_count ring_clk flops in\
  [expr {$scan_chains - $core_chains}] chains, longest [longest_chain $core_chains]"

# ORDER BY LOCATION
# Flops are taken row band by row band, alternating in x, and cut into consecutive chains.
set band [expr {round(10.0 * $dbu)}]
set chains {}
foreach domain $domains {
  set located {}
  foreach inst [dict get $flops $domain] {
    lassign [$inst getLocation] x y
    set row [expr {$y / $band}]
    set key [expr {$row % 2 ? -$x : $x}]
    lappend located [list $row $key $inst]
  }
  set ordered [lmap item [lsort -integer -index 0 [lsort -integer -index 1 $located]] { lindex $item 2 }]
  set count [dict get $chain_counts $domain]
  set total [llength $ordered]
  for {set chain 0} {$chain < $count} {incr chain} {
    set start [expr {$chain * $total / $count}]
    set end [expr {($chain + 1) * $total / $count - 1}]
    set members [lrange $ordered $start $end]
    # Move a synchronizer's first stage off the end of the chain.
    set last [expr {[llength $members] - 1}]
    for {set index $last} {$index >= 0 && [dict exists $first_stages [lindex $members $index]]} {incr index -1} {}
    if {$index < 0} { error "chain $chain of $domain holds only synchronizer first stages" }
    if {$index != $last} {
      set members [concat [lreplace $members $index $index] [list [lindex $members $index]]]
    }
    lappend chains [list $domain $members]
  }
}

# STITCH
set record [open [file join $build_dir scan_chains.tsv] w]
puts $record "chain\tclock\tlength\tfirst\tlast"
set index 0
foreach chain $chains {
  lassign $chain domain members
  set scan_in [$block findBTerm "scan_in\[$index\]"]
  set scan_out [$block findBTerm "scan_out\[$index\]"]
  set net [$scan_in getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "scan_in_$index"]
    $scan_in connect $net
  }
  foreach inst $members {
    set pin [$inst findITerm SI]
    if {[$pin getNet] ne "NULL"} { error "[$inst getName] is stitched twice" }
    $pin connect $net
    set net [output_net $inst]
  }

  # The RTL ties scan_out low, and the tie cell goes.
  set tied [$scan_out getNet]
  if {$tied ne "NULL"} {
    $scan_out disconnect
    set tie [driver_of $tied]
    if {$tie ne "" && [llength [$tied getITerms]] == 1 && [llength [$tied getBTerms]] == 0} {
      odb::dbInst_destroy [$tie getInst]
      odb::dbNet_destroy $tied
    }
  }
  $scan_out connect $net
  puts $record "$index\t$domain\t[llength $members]\t[[lindex $members 0] getName]\t[[lindex $members end] getName]"
  incr index
}
close $record

save_stage scan_stitch
write_verilog -remove_cells {TAPCELL*} [file join $build_dir scan_stitch.v]
