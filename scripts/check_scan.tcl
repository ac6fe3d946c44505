# The floorplan check sources this file with its design loaded. Run alone, it reads CHECK_DB,
# which may be any stage's database, and ends on a result line of its own.
set scan_alone [expr {![info exists block]}]
if {$scan_alone} {
  source [file join [file dirname [info script]] .. flow common.tcl]
  read_db $::env(CHECK_DB)
  set block [ord::get_db_block]
  set failures 0
  set first_failure ""

  proc result {ok text} {
    if {$ok} {
      puts "PASS: $text"
    } else {
      puts "FAIL: $text"
      if {!$::failures} { set ::first_failure $text }
      incr ::failures
    }
  }
}

# Scan inputs and scan outputs that a net reaches through the buffers and inverters that repair
# puts on a chain, each with the number of inversions on the way modulo 2.
proc chain_loads {net {parity 0} {depth 0}} {
  set loads {}
  foreach bterm [$net getBTerms] {
    if {[string match scan_out* [$bterm getName]]} { lappend loads [list port $bterm $parity] }
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {[[$iterm getMTerm] getName] eq "SI"} {
      lappend loads [list flop $inst $parity]
      continue
    }
    set invert [inversion $inst]
    if {$invert eq "" || $depth >= 64} continue
    set output [[$inst findITerm Y] getNet]
    if {$output eq "NULL"} continue
    lappend loads {*}[chain_loads $output [expr {$parity ^ $invert}] [expr {$depth + 1}]]
  }
  return $loads
}

# Every flop is a scan flop on a chain of its domain, except the listed flops that are still
# unused. A spare flop that an ECO has connected counts as a functional flop.
if {[catch {spare_cells $block flops} spares]} {
  result 0 $spares
  set spares {}
}
set scan_flops {}
set plain_flops {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || ![$master isSequential] || [string match ICG* [$master getName]]} continue
  if {[dict exists $spares [$inst getName]]} continue
  if {[string match SDF* [$master getName]]} {
    dict set scan_flops [$inst getName] 0
  } else {
    lappend plain_flops [$inst getName]
  }
}
result [expr {![llength $plain_flops]}] "[llength $plain_flops] flops that are neither scan flops nor unused spares\
  [lrange $plain_flops 0 4], [dict size $spares] spare flops left out"
set core_chains [constraint_scan_split]
set lengths [dict create clk {} ring_clk {}]
set chain_faults {}
for {set index 0} {$index < $scan_chains} {incr index} {
  set net [[$block findBTerm "scan_in\[$index\]"] getNet]
  set scan_out [$block findBTerm "scan_out\[$index\]"]
  set expected [expr {$index < $core_chains ? "clk" : "ring_clk"}]
  set domains {}
  set length 0
  set last ""
  while {1} {
    if {$net eq "NULL"} {
      lappend chain_faults "chain $index is open after $length flops"
      break
    }
    set loads [chain_loads $net]
    if {[llength $loads] != 1} {
      lappend chain_faults "chain $index: net [$net getName] reaches [llength $loads] scan inputs or ports"
      break
    }
    lassign [lindex $loads 0] kind object parity
    if {$parity} {
      lappend chain_faults "chain $index: net [$net getName] reaches its next link inverted"
      break
    }
    if {$kind eq "port"} {
      if {$object ne $scan_out} { lappend chain_faults "chain $index ends on [$object getName]" }
      break
    }
    if {![dict exists $scan_flops [$object getName]]} {
      lappend chain_faults "chain $index reaches [$object getName], which is no scan flop or an unused spare"
      break
    }
    if {[dict get $scan_flops [$object getName]]} {
      lappend chain_faults "[$object getName] is on two chains"
      break
    }
    dict set scan_flops [$object getName] 1
    dict set domains [clock_source [$object findITerm CLK]] 1
    incr length
    set last $object
    set net [[$object findITerm QN] getNet]
  }
  set domain [dict keys $domains]
  if {$domain ne $expected} {
    lappend chain_faults "chain $index holds flops of {$domain}, its ports are timed on $expected"
  }
  dict lappend lengths $expected $length

  # A synchronizer's first stage takes D from another domain's flop or an asynchronous input,
  # also through the buffers that repair puts in front of it.
  if {$last ne ""} {
    set d_net [[$last findITerm D] getNet]
    set first_stage 0
    while {$d_net ne "NULL"} {
      set driver [driver_of $d_net]
      if {$driver eq "" || [inversion [$driver getInst]] eq ""} break
      set d_net [[[$driver getInst] findITerm A] getNet]
    }
    if {$d_net ne "NULL"} {
      foreach bterm [$d_net getBTerms] {
        if {[$bterm getName] in $asynchronous_inputs} { set first_stage 1 }
      }
      set driver [driver_of $d_net]
      if {$driver ne "" && [string match SDF* [[[$driver getInst] getMaster] getName]] &&
          [clock_source [[$driver getInst] findITerm CLK]] ne $expected} {
        set first_stage 1
      }
    }
    if {$first_stage} { lappend chain_faults "chain $index ends on the synchronizer stage [$last getName]" }
  }
}
set unchained [llength [lsearch -all [dict values $scan_flops] 0]]
result [expr {$unchained == 0}] "$unchained of [dict size $scan_flops] scan flops on no chain"
result [expr {![llength $chain_faults]}] "chain structure: [llength $chain_faults] faults [lrange $chain_faults 0 4]"

set counts {}
dict for {domain list} $lengths {
  set shortest [tcl::mathfunc::min {*}$list]
  set longest [tcl::mathfunc::max {*}$list]
  result [expr {$shortest > 0 && $longest <= 1.1 * $shortest}] "$domain: [llength $list] chains of $shortest to $longest flops"
  dict set counts $domain [tcl::mathop::+ {*}$list]
}
set worst [tcl::mathfunc::max {*}[concat {*}[dict values $lengths]]]
lassign [dict values $counts] first second
set best ""
for {set split 1} {$split < $scan_chains} {incr split} {
  set longest [expr {max(($first + $split - 1) / $split, ($second + $scan_chains - $split - 1) / ($scan_chains - $split))}]
  if {$best eq "" || $longest < $best} { set best $longest }
}
result [expr {$worst <= $best + 1}] "longest chain $worst flops, best split gives $best"

if {$scan_alone} {
  if {$failures} {
    puts "scan_chains: FAIL $failures failures, the first: $first_failure"
    exit 1
  }
  puts "scan_chains: PASS [dict size $scan_flops] scan flops on $scan_chains chains of their domains,\
    [dict size $spares] unused spare flops left out"
}
