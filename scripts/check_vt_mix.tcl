source [file join [file dirname [info script]] .. flow common.tcl]

read_db $::env(CHECK_DB)
set block [ord::get_db_block]

# Taps, fill and decap cells carry no logic and are left out of both counts, because fill of
# every flavour would dilute the share.
set logic 0
set slvt 0
set physical 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] in {CORE_WELLTAP CORE_SPACER}} {
    incr physical
    continue
  }
  incr logic
  if {[string match *_ASAP7_75t_SL [$master getName]]} { incr slvt }
}
if {$logic == 0} {
  puts "vt_mix: FAIL the design holds no instances"
  exit 1
}
set limit 0.28
set share [expr {double($slvt) / $logic}]
set ok [expr {$share <= $limit}]
puts [format "vt_mix: %s SLVT %.1f%% of instances (%d of %d), limit %.0f%%, %d taps, fill and decap cells left out" \
  [expr {$ok ? "PASS" : "FAIL"}] [expr {100 * $share}] $slvt $logic [expr {100 * $limit}] $physical]
exit [expr {!$ok}]
