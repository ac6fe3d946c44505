# Cases for the scan and insertion checks: the final database with one unused spare scan flop
# of a clk island taken by an ECO, as far as CHECK_STEP (unclocked, unchained or spliced).
source [file join [file dirname [info script]] .. .. flow common.tcl]
read_db $::env(CHECK_DB)
set block [ord::get_db_block]
set step $::env(CHECK_STEP)
if {$step ni {unclocked unchained spliced}} { error "step $step is none of unclocked, unchained, spliced" }

proc distance {a b} {
  lassign [$a getLocation] ax ay
  lassign [$b getLocation] bx by
  expr {hypot($ax - $bx, $ay - $by)}
}

proc nearest {inst candidates} {
  set best ""
  foreach candidate $candidates {
    set length [distance $inst $candidate]
    if {$best eq "" || $length < $best_length} {
      set best $candidate
      set best_length $length
    }
  }
  return $best
}

proc connect {iterm net} {
  $iterm disconnect
  $iterm connect $net
}

# CANDIDATES
set listed [spare_list]
set unused [spare_cells $block]
set chain_flops {}
set gates {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[dict exists $listed [$inst getName]]} continue
  if {[string match SDF* $master] && [clock_source [$inst findITerm CLK]] eq "clk"} {
    lappend chain_flops $inst
  } elseif {[regexp {^(NAND|NOR|AND|OR|XOR|XNOR|AO|OA)[0-9]} $master]} {
    lappend gates $inst
  }
}

# The scan input of a chain flop comes from the scan output of the flop before it on the chain,
# through the buffers and inverters that repair puts on the way.
proc chain_predecessor {inst} {
  set net [[$inst findITerm SI] getNet]
  while {$net ne "NULL" && ![llength [$net getBTerms]]} {
    set driver [driver_of $net]
    if {$driver eq ""} break
    set cell [$driver getInst]
    if {[string match SDF* [[$cell getMaster] getName]]} { return $cell }
    if {[inversion $cell] eq ""} break
    set net [[$cell findITerm A] getNet]
  }
  return ""
}

# SPARE FLOP
# The first unused spare scan flop of the list whose nearest clk chain flop is within 10 um and
# follows another clk flop on its chain
set spare ""
dict for {name inst} $unused {
  if {![string match SDF* [[$inst getMaster] getName]]} continue
  set next [nearest $inst $chain_flops]
  set previous [chain_predecessor $next]
  if {[distance $inst $next] > 10000 || $previous eq "" || [clock_source [$previous findITerm CLK]] ne "clk"} continue
  set spare $inst
  break
}
if {$spare eq ""} { error "no unused spare scan flop lies within 10 um of a clk chain flop" }
set name [$spare getName]
if {![regexp {^(spare_[0-9]+)_} $name -> island]} { error "spare $name names no island" }

set load ""
dict for {cell inst} $unused {
  if {[string match ${island}_* $cell] && [regexp {^(NAND|NOR)} [[$inst getMaster] getName]]} {
    set load $inst
    break
  }
}
if {$load eq ""} { error "island $island has no unused NAND or NOR gate" }
set load_pin ""
foreach iterm [$load getITerms] {
  if {[$iterm isInputSignal]} {
    set load_pin $iterm
    break
  }
}

# DATA AND OUTPUT
set driver_gate [nearest $spare $gates]
set data_net [[$driver_gate findITerm Y] getNet]
connect [$spare findITerm D] $data_net
set output_net [odb::dbNet_create $block ${name}_qn]
[$spare findITerm QN] connect $output_net
# The spare gates are dont_touch, which an ECO clears on the gate it takes.
$load setDoNotTouch 0
connect $load_pin $output_net
set done "D on [$data_net getName] from [$driver_gate getName], QN to [$load getName]/[[$load_pin getMTerm] getName]"

# CLOCK
# A leaf net of the clk tree, driven by a clock buffer
if {$step in {unchained spliced}} {
  set leaf_net ""
  set by_distance [lsort -real -index 0 [lmap inst $chain_flops { list [distance $spare $inst] $inst }]]
  foreach pair $by_distance {
    set net [[[lindex $pair 1] findITerm CLK] getNet]
    set driver [driver_of $net]
    if {$driver ne "" && [[[$driver getInst] getMaster] getName] in $clock_buffers} {
      set leaf_net $net
      break
    }
  }
  if {$leaf_net eq ""} { error "no clk leaf net driven by a clock buffer" }
  connect [$spare findITerm CLK] $leaf_net
  append done ", CLK on [$leaf_net getName]"
}

# SCAN SPLICE
# The spare goes in ahead of its nearest chain flop, which then takes its scan input from the
# spare's output, and scan enable comes from that flop's net.
if {$step eq "spliced"} {
  set next [nearest $spare $chain_flops]
  set previous [chain_predecessor $next]
  set chain_net [[$next findITerm SI] getNet]
  set enable_net [[$next findITerm SE] getNet]
  connect [$spare findITerm SE] $enable_net
  connect [$spare findITerm SI] $chain_net
  connect [$next findITerm SI] $output_net
  append done ", SE on [$enable_net getName], SI spliced between [$previous getName] and\
    [$next getName] on [$chain_net getName]"
}

# Every signal wire goes, since the extraction refuses a net whose metal no longer reaches its
# pins, and the insertion check then times the design on its placement estimate.
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
}
file mkdir [file join $::env(CHECK_OUT) tests]
write_db [file join $::env(CHECK_OUT) tests eco_spare_flop_$step.odb]
puts "eco_spare_flop: $step, $name $done"
