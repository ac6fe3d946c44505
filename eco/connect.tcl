source flow/common.tcl

read_def $::env(ECO_START)
set block [ord::get_db_block]
set eco_dir $::env(ECO_FLOW_DIR)

# PATCH TABLE
set handle [open $::env(ECO_PATCH)]
set rows {}
foreach line [split [string trim [read $handle]] "\n"] {
  if {[string match "#*" $line] || [string match "gate\t*" $line]} continue
  lappend rows [split $line "\t"]
}
close $handle

proc find_instance {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    set inst [[ord::get_db_block] findInst [string map {[ \\[ ] \\]} $name]]
  }
  if {$inst eq "NULL"} { error "eco: no instance $name" }
  return $inst
}

# SPARES STILL UNUSED
# A spare is taken only while every input is on a tie net and its output is open.
set spares {}
foreach row $rows {
  lassign $row gate name master
  if {$gate eq "rewire"} continue
  set inst [find_instance $name]
  if {[[$inst getMaster] getName] ne $master} { error "eco: $name is [[$inst getMaster] getName], not $master" }
  if {[dict exists $spares $name]} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[$iterm getSigType] in {POWER GROUND}} continue
    if {[$iterm isOutputSignal]} {
      if {$net ne "NULL" && [llength [$net getITerms]] > 1} { error "eco: spare $name drives [$net getName]" }
    } elseif {$net eq "NULL" || ![string match spare_*_low* [$net getName]]} {
      error "eco: spare $name has [$iterm getMTerm] on [expr {$net eq "NULL" ? "no net" : [$net getName]}]"
    }
  }
  dict set spares $name $gate
}

# CONNECTIONS
set changed {}
set created {}
foreach row $rows {
  lassign $row gate name master island x y distance pin net_name
  set inst [find_instance $name]
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} { error "eco: $name has no pin $pin" }
  set old [$iterm getNet]
  if {$old ne "NULL"} { dict set changed [$old getName] 1 }
  set net [$block findNet $net_name]
  if {$net eq "NULL"} {
    if {![string match eco* $net_name]} { error "eco: net $net_name is not in the design" }
    set net [odb::dbNet_create $block $net_name]
    $net setSigType SIGNAL
    dict set created $net_name 1
  }
  $inst setDoNotTouch 0
  $iterm disconnect
  $iterm connect $net
  dict set changed $net_name 1
}

# Every net whose pins changed is routed again, the used spares' tie nets among them.
set routed 0
foreach name [dict keys $changed] {
  set net [$block findNet $name]
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr routed
  }
}
set handle [open [file join $eco_dir changed_nets.txt] w]
puts $handle [join [lsort [dict keys $changed]] "\n"]
close $handle
puts "eco connect: [dict size $spares] spare cells taken, [llength $rows] pins connected"
puts "eco connect: [dict size $changed] nets changed, [dict size $created] of them new, $routed with wires removed"
write_def [file join $eco_dir connect.def]
