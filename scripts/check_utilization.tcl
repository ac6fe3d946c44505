source [file join [file dirname [info script]] .. flow common.tcl]

read_db $::env(CHECK_DB)
set block [ord::get_db_block]
set dbu [$block getDefUnits]

proc um2 {master} { expr {double([$master getWidth]) * [$master getHeight] / $::dbu / $::dbu} }

# CELLS, TAPS AND MACROS
# Fill and decap cells are spacers and do not count.
set cells 0.0
set taps 0.0
set macros 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set macros [expr {$macros + [um2 $master]}]
  } elseif {[$master getType] eq "CORE_WELLTAP"} {
    set taps [expr {$taps + [um2 $master]}]
  } elseif {[$master getType] ne "CORE_SPACER"} {
    set cells [expr {$cells + [um2 $master]}]
  }
}
set core [$block getCoreArea]
set width [expr {double([$core dx]) / $dbu}]
set height [expr {double([$core dy]) / $dbu}]
set utilization [expr {($cells + $taps + $macros) / ($width * $height)}]
set aspect [expr {$width / $height}]

# The outline is frozen: the core must be the frozen one, and the cells, taps and macros must fill
# it to the target within the tolerance.
set tolerance 0.02                            ;# utilization, either side of the target
set site [[lindex [$block getRows] 0] getSite]
set frozen_width [expr {$core_sites * double([$site getWidth]) / $dbu}]
set frozen_height [expr {$core_rows * double([$site getHeight]) / $dbu}]
set frozen [expr {abs($width - $frozen_width) < 0.001 && abs($height - $frozen_height) < 0.001}]
set ok [expr {$frozen && abs($utilization - $target_utilization) <= $tolerance && abs($aspect - $aspect_ratio) <= 0.01 * $aspect_ratio}]
puts [format "utilization: %s %.1f%% (cells %.0f, taps %.0f, macros %.0f um2 over a core of %.3f x %.3f um, frozen %.3f x %.3f),\
  target %.0f%% +- %.0f, aspect %.3f against %.2f" [expr {$ok ? "PASS" : "FAIL"}] [expr {100 * $utilization}] $cells $taps $macros \
  $width $height $frozen_width $frozen_height [expr {100 * $target_utilization}] [expr {100 * $tolerance}] $aspect $aspect_ratio]
exit [expr {!$ok}]
