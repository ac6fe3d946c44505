# Wire estimates of the routed design under other signal layer sets, against the extracted
# slacks of the rc_correlation check. Reads CHECK_DB and the check's slack folder CHECK_OUT.
set flow_corners ss
source [file join [file dirname [info script]] .. flow common.tcl]
if {[info exists ::env(CHECK_THREADS)]} { set_thread_count $::env(CHECK_THREADS) }

read_db $::env(CHECK_DB)
set ::clock_tree_built 1
read_sdc [mode_sdc func]
source [file join $tech_dir rc.tcl]

# REFERENCE
set reference {}
set handle [open [file join $::env(CHECK_OUT) signoff.tsv]]
foreach line [split [read $handle] "\n"] {
  if {[regexp {^# wire_capacitance_ff (\S+)} $line -> value]} { set extracted $value }
  if {$line eq "" || [string index $line 0] eq "#"} continue
  lassign [split $line "\t"] name slack
  dict set reference $name $slack
}
close $handle

set corner [sta::cmd_corner]
proc clock_capacitance {} {
  set total 0.0
  foreach net [get_nets clknet*] { set total [expr {$total + [$net wire_capacitance $::corner max]}] }
  return [expr {$total * 1e15}]
}

proc trial {label} {
  estimate_parasitics -placement
  set total 0.0
  foreach net [get_nets *] { set total [expr {$total + [$net wire_capacitance $::corner max]}] }
  set total [expr {$total * 1e15}]
  set worst 0.0
  set sum 0.0
  set outside 0
  dict for {name slack} $::reference {
    set difference [expr {[get_property [sta::find_pin $name] slack_max] - $slack}]
    set sum [expr {$sum + $difference}]
    if {abs($difference) > abs($worst)} { set worst $difference }
    if {abs($difference) > 20} { incr outside }
  }
  puts [format "trial %-24s wire %.1f pF (%+.1f%%), clock wire %.1f pF, slack %+.1f ps at worst, %+.1f ps mean, %d beyond 20 ps" \
    $label [expr {$total / 1000}] [expr {100 * ($total - $::extracted) / $::extracted}] [expr {[clock_capacitance] / 1000}] \
    $worst [expr {$sum / [dict size $::reference]}] $outside]
}

# TRIALS
trial "signal M2-M6"
set_wire_rc -clock -layer M2
trial "signal M2-M6, clock M2"
source [file join $tech_dir rc.tcl]
set_wire_rc -signal -layers {M2 M3 M4 M5}
trial "signal M2-M5"
set_wire_rc -signal -layers {M2 M3 M4}
trial "signal M2-M4"
set_wire_rc -signal -layers {M2 M3}
trial "signal M2-M3"

# The mean of M2 to M6 given as numbers, then without its resistance, then with 10% less capacitance
set resistance 0.0
set capacitance 0.0
set handle [open [file join $tech_dir rc.tcl]]
foreach line [split [read $handle] "\n"] {
  if {[regexp {^set_layer_rc -layer M[2-6] -resistance (\S+) -capacitance (\S+)} $line -> r c]} {
    set resistance [expr {$resistance + $r / 5}]
    set capacitance [expr {$capacitance + $c / 5}]
  }
}
close $handle
set_wire_rc -signal -resistance $resistance -capacitance $capacitance
trial "signal mean M2-M6"
set_wire_rc -signal -resistance 0 -capacitance $capacitance
trial "signal mean, no R"
set_wire_rc -signal -resistance $resistance -capacitance [expr {0.9 * $capacitance}]
trial "signal mean, 0.9 C"

# NETS BY SIZE
# The flow's estimate of each signal net against its extraction, in classes of estimated wire.
source [file join $tech_dir rc.tcl]
estimate_parasitics -placement
set estimates {}
foreach net [get_nets *] {
  if {[string match clknet* [get_full_name $net]]} continue
  dict set estimates [get_full_name $net] [expr {[$net wire_capacitance $corner max] * 1e15}]
}

read_spef [file join $::env(CHECK_OUT) signoff.spef]
puts [format "extracted: wire %.1f pF, clock wire %.1f pF" [expr {$extracted / 1000}] [expr {[clock_capacitance] / 1000}]]
set limits {0.5 1 2 4 8 16 1e9}
foreach limit $limits { set count($limit) 0; set estimated($limit) 0.0; set measured($limit) 0.0 }
dict for {name estimate} $estimates {
  foreach limit $limits { if {$estimate <= $limit} break }
  incr count($limit)
  set estimated($limit) [expr {$estimated($limit) + $estimate}]
  set measured($limit) [expr {$measured($limit) + [[get_nets $name] wire_capacitance $corner max] * 1e15}]
}
set lower 0
foreach limit $limits {
  puts [format "nets of %s to %s fF: %d, estimate %.1f pF, extracted %.1f pF, extracted over estimate %.3f" $lower $limit \
    $count($limit) [expr {$estimated($limit) / 1000}] [expr {$measured($limit) / 1000}] \
    [expr {$measured($limit) / max($estimated($limit), 1e-9)}]]
  set lower $limit
}
