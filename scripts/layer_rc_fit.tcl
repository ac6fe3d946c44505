# Routed wire of every signal net by layer, with its via count and its extracted wire
# capacitance, for the fit of each layer's capacitance per micron (scripts/layer_rc_fit.py).
# Reads CHECK_DB and the sign-off SPEF in CHECK_OUT, and writes CHECK_OUT/layer_wire.tsv.
set flow_corners ss
source [file join [file dirname [info script]] .. flow common.tcl]
set_thread_count 4

read_db $::env(CHECK_DB)
set out_dir $::env(CHECK_OUT)
read_spef [file join $out_dir signoff.spef]

set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set corner [sta::cmd_corner]
set layers {M1 M2 M3 M4 M5 M6 M7}
set vias {V1 V2 V3 V4 V5 V6}
set handle [open [file join $out_dir layer_wire.tsv] w]
puts $handle [join [concat net clock extracted_ff $layers $vias] "\t"]
foreach net [$block getNets] {
  if {[$net getSigType] ne "SIGNAL"} continue
  set wire [$net getWire]
  if {$wire eq "NULL" || $wire eq ""} continue
  array unset length
  array unset count
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set last ""
  set layer ""
  for {set opcode [$decoder next]} {$opcode != $odb::dbWireDecoder_END_DECODE} {set opcode [$decoder next]} {
    if {$opcode == $odb::dbWireDecoder_PATH || $opcode == $odb::dbWireDecoder_JUNCTION || $opcode == $odb::dbWireDecoder_SHORT} {
      set layer [[$decoder getLayer] getName]
      set last ""
    } elseif {$opcode == $odb::dbWireDecoder_POINT || $opcode == $odb::dbWireDecoder_POINT_EXT} {
      set point [$decoder getPoint]
      if {$last ne ""} {
        set step [expr {abs([lindex $point 0] - [lindex $last 0]) + abs([lindex $point 1] - [lindex $last 1])}]
        set length($layer) [expr {[info exists length($layer)] ? $length($layer) + $step : $step}]
      }
      set last $point
    } elseif {$opcode == $odb::dbWireDecoder_TECH_VIA} {
      set via [$decoder getTechVia]
      set cut [[$via getBottomLayer] getName]
      regexp {M([0-9])} $cut -> level
      incr count(V$level)
      set layer [[$via getTopLayer] getName]
      set last [$decoder getPoint]
    } elseif {$opcode == $odb::dbWireDecoder_VIA} {
      set via [$decoder getVia]
      regexp {M([0-9])} [[$via getBottomLayer] getName] -> level
      incr count(V$level)
      set layer [[$via getTopLayer] getName]
      set last [$decoder getPoint]
    }
  }
  set sta_net [sta::find_net [$net getName]]
  if {$sta_net eq "NULL" || $sta_net eq ""} continue
  set row [list [$net getName] [expr {[string match clknet* [$net getName]] ? 1 : 0}] \
    [format %.4f [expr {[$sta_net wire_capacitance $corner max] * 1e15}]]]
  foreach layer $layers { lappend row [format %.3f [expr {([info exists length($layer)] ? $length($layer) : 0) / double($micron)}]] }
  foreach via $vias { lappend row [expr {[info exists count($via)] ? $count($via) : 0}] }
  puts $handle [join $row "\t"]
}
close $handle
puts "layer wire: written [file join $out_dir layer_wire.tsv]"
