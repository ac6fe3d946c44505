source [file join [file dirname [info script]] common.tcl]

load_stage pdn

# SCAN FLOP SWAP
# Each flop becomes its scan twin, which has the same D, CLK and QN pins, with SE on scan_en.
# SI stays open until the chains are stitched after placement.
set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [[$block findBTerm scan_en] getNet]
set swapped 0
set missing {}
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {![dict exists $scan_map $name]} continue
  set twin [$db findMaster [dict get $scan_map $name]]
  if {$twin eq "NULL"} {
    lappend missing $name
    continue
  }
  # swapMaster refuses masters with more pins, so the flop is made anew under its own name.
  set inst_name [$inst getName]
  set nets {}
  foreach pin {D CLK QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set inst [odb::dbInst_create $block $twin $inst_name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} { [$inst findITerm $pin] connect $net }
  }
  [$inst findITerm SE] connect $scan_enable
  incr swapped
}
if {[llength $missing]} { error "no scan twin for [lsort -unique $missing]" }

set plain {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isSequential] && ![$master isBlock] && ![string match SDF* [$master getName]] && ![string match ICG* [$master getName]]} {
    lappend plain "[$inst getName] ([$master getName])"
  }
}
if {[llength $plain]} { error "flops without a scan twin: [lrange $plain 0 9]" }
global_connect
puts "scan swap: $swapped flops"

save_stage scan_swap
