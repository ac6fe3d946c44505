proc result {ok text} {
  puts "cell_list: [expr {$ok ? "PASS" : "FAIL"}] $text"
  exit [expr {!$ok}]
}

# CELL LISTS
# The lists come from the level's tech folder through the common setup, so a missing or broken
# file ends the check here with a result line rather than a bare error.
if {[catch {source [file join [file dirname [info script]] .. flow common.tcl]} message]} {
  result 0 "the libraries or the cell lists do not load: $message"
}
foreach list {layout_dont_use hold_buffers clock_buffers clock_inverters} {
  if {![info exists ::$list] || [llength [set ::$list]] == 0} { result 0 "the cell list $list is missing or empty" }
}
set db [ord::get_db]
foreach list {hold_buffers clock_buffers clock_inverters} {
  foreach name [set ::$list] {
    if {[$db findMaster $name] eq "NULL"} { result 0 "$name of the list $list is in none of the libraries" }
  }
}

if {[catch {read_db $::env(CHECK_DB)} message]} { result 0 "the database does not load: $message" }
set block [ord::get_db_block]
if {$block eq "NULL"} { result 0 "$::env(CHECK_DB) holds no design" }

set offenders {}
proc offend {inst reason} {
  lappend ::offenders [list [$inst getName] [[$inst getMaster] getName] $reason]
}

proc counted {count noun} {
  return "$count $noun[expr {$count == 1 ? "" : "s"}]"
}

# MASTERS
# Taps, fill, decap and end cells carry no logic and are known by their LEF class, whatever
# their names. Tie cells are logic cells here.
proc physical_only {master} {
  set type [$master getType]
  expr {$type in {CORE_WELLTAP CORE_SPACER CORE_ANTENNACELL} || [string match ENDCAP* $type]}
}

proc removed_by {name} {
  if {[string match *_R $name] && $name in $::hold_buffers} { return "" }
  foreach pattern $::layout_dont_use {
    if {[string match $pattern $name]} { return $pattern }
  }
  return ""
}

set verdicts [dict create]
set instances 0
set physical 0
set macros 0
set removed 0
foreach inst [$block getInsts] {
  incr instances
  set master [$inst getMaster]
  set name [$master getName]
  if {![dict exists $verdicts $name]} {
    if {[physical_only $master]} {
      dict set verdicts $name physical
    } elseif {[$master isBlock]} {
      dict set verdicts $name macro
    } else {
      set pattern [removed_by $name]
      dict set verdicts $name [expr {$pattern eq "" ? "kept" : [list removed $pattern]}]
    }
  }
  lassign [dict get $verdicts $name] verdict pattern
  switch $verdict {
    physical { incr physical }
    macro { incr macros }
    removed {
      incr removed
      offend $inst "off the production cell list, layout_dont_use has $pattern"
    }
  }
}
if {$instances == 0} { result 0 "$::env(CHECK_DB) holds no instances" }
puts "instances: $instances of [dict size $verdicts] masters, $physical physical-only, $macros macros,\
  $removed of masters off the list"

# CLOCK TREES
# Each port's tree is followed through buffers, inverters and clock gates (CLK to GCLK) down to
# the clock pins of the flops and macros. Any other input pin on a tree net is an offence.
proc output_nets {inst} {
  set nets {}
  foreach iterm [$inst getITerms] {
    set term [$iterm getMTerm]
    if {[$term getIoType] ne "OUTPUT" || [$term getSigType] in {POWER GROUND}} continue
    if {[$iterm getNet] ne "NULL"} { lappend nets [$iterm getNet] }
  }
  return $nets
}

set clock_cells [concat $clock_buffers $clock_inverters]
set traced [dict create]
set totals {}
foreach port {clk ring_clk} {
  set bterm [$block findBTerm $port]
  if {$bterm eq "NULL"} { result 0 "the design has no port $port" }
  set root [$bterm getNet]
  if {$root eq "NULL"} { result 0 "the port $port is on no net" }

  set counts [dict create nets 0 flops 0 macros 0 buffers 0 inverters 0 gates 0 other 0]
  set pending [list $root]
  while {[llength $pending]} {
    set net [lindex $pending end]
    set pending [lrange $pending 0 end-1]
    if {[dict exists $traced [$net getName]]} {
      if {[dict get $traced [$net getName]] ne $port} { result 0 "net [$net getName] is on both clock trees" }
      continue
    }
    dict set traced [$net getName] $port
    dict incr counts nets

    foreach iterm [$net getITerms] {
      set term [$iterm getMTerm]
      if {[$term getIoType] ne "INPUT"} continue
      set inst [$iterm getInst]
      set master [$inst getMaster]
      set name [$master getName]
      set pin [$term getName]
      if {[regexp {^(BUF|HB|INV|CKINV)} $name]} {
        dict incr counts [expr {[regexp {^(BUF|HB)} $name] ? "buffers" : "inverters"}]
        if {$name ni $clock_cells} { offend $inst "$name is not a clock buffer or inverter, on $port net [$net getName]" }
        lappend pending {*}[output_nets $inst]
      } elseif {[string match ICG* $name]} {
        if {$pin eq "CLK"} {
          dict incr counts gates
          lappend pending {*}[output_nets $inst]
        } else {
          offend $inst "clock gate pin $pin on $port net [$net getName]"
        }
      } elseif {([$master isSequential] || [$master isBlock]) && [$term getSigType] eq "CLOCK"} {
        dict incr counts [expr {[$master isBlock] ? "macros" : "flops"}]
      } else {
        dict incr counts other
        offend $inst "pin $pin on $port net [$net getName]"
      }
    }
  }

  set sinks [expr {[dict get $counts flops] + [dict get $counts macros]}]
  puts "$port: [dict get $counts nets] clock nets, $sinks sinks ([dict get $counts flops] flops and\
    [dict get $counts macros] macros), [dict get $counts buffers] buffers, [dict get $counts inverters]\
    inverters, [dict get $counts gates] clock gates, [counted [dict get $counts other] {other load}]"
  if {$sinks == 0} { result 0 "the trace from $port reaches no flop or macro clock pin" }
  lappend totals "$port [dict get $counts nets] nets and $sinks sinks"
}

# VERDICT
foreach offender [lrange $offenders 0 9] {
  lassign $offender inst master reason
  puts "offender $inst ($master): $reason"
}
set tally [dict create]
foreach offender $offenders { dict incr tally [lindex $offender 1] }
dict for {master count} $tally { puts "offending master $master: [counted $count instance]" }

set summary "[join $totals {, }] traced, $instances instances"
if {[llength $offenders] == 0} {
  result 1 "no instance off the production cell list and only clock cells, clock gates and clock pins on the\
    clock trees ($summary)"
}
set masters [lmap {master count} $tally { string cat "$master $count" }]
result 0 "[counted $removed instance] of masters off the list and [counted [expr {[llength $offenders] - $removed}] load]\
  on the clock trees that the list does not allow, by master: [join $masters {, }] ($summary)"
