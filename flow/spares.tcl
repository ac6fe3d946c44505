source [file join [file dirname [info script]] common.tcl]

load_stage scan_stitch
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDefUnits]

# ISLAND CONTENTS
# The cells of one island in the order they fill its two rows. Every input is tied low and
# every output left open, so a metal-only change can take any of them.
set island_cells {}
foreach {kind master} $spare_island {
  set found [$db findMaster $master]
  if {$found eq "NULL" || $found eq ""} { error "spare master $master is not in the libraries" }
  lappend island_cells [list $kind $found]
}
set tie_master [$db findMaster $spare_tie_cell]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set island_width [expr {2 * [$tie_master getWidth] + 10 * $site_width}]
set inputs 0
foreach cell $island_cells {
  set master [lindex $cell 1]
  set island_width [expr {$island_width + [$master getWidth]}]
  foreach term [$master getMTerms] {
    if {[$term getSigType] in {SIGNAL CLOCK} && [$term getIoType] eq "INPUT"} { incr inputs }
  }
}
set island_width [expr {$island_width / 2}]

# FREE ROW SPANS
# Rows stop a halo short of every macro and of the gaps between the pairs, so the spans of the
# rows are the standard-cell area.
set rows {}
foreach row [$block getRows] {
  set box [$row getBBox]
  dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] [$row getOrient]]
}
set row_ys [lsort -integer [dict keys $rows]]

proc spans_of {y} {
  if {![dict exists $::rows $y]} { return {} }
  lsort -integer -index 0 [dict get $::rows $y]
}

# Spans that both rows of an island share.
proc shared_spans {lower upper} {
  set shared {}
  foreach a [spans_of $lower] {
    foreach b [spans_of $upper] {
      set left [expr {max([lindex $a 0], [lindex $b 0])}]
      set right [expr {min([lindex $a 1], [lindex $b 1])}]
      if {$right > $left} { lappend shared [list $left $right] }
    }
  }
  return $shared
}

# ISLAND PLACES
# A band of islands every spare_pitch um. Each free span of a band gets islands a pitch apart,
# and at least one where the span is wide enough, so that the macro channels get theirs.
set pitch [expr {round($spare_pitch * $dbu)}]
set margin [expr {round($spare_margin * $dbu)}]
set core [$block getCoreArea]
set places {}
for {set band_y [expr {[$core yMin] + $pitch / 2}]} {$band_y < [$core yMax] - $margin} {incr band_y $pitch} {
  set index [lsearch -sorted -integer -bisect $row_ys $band_y]
  if {$index < 0 || $index + 1 >= [llength $row_ys]} continue
  set lower [lindex $row_ys $index]
  set upper [lindex $row_ys [expr {$index + 1}]]
  foreach span [shared_spans $lower $upper] {
    lassign $span left right
    set left [expr {$left + $margin}]
    set right [expr {$right - $margin}]
    set length [expr {$right - $left}]
    if {$length < $island_width} continue
    set count [expr {max(1, int(round(double($length) / $pitch)))}]
    for {set i 0} {$i < $count} {incr i} {
      set centre [expr {$left + ($i + 0.5) * $length / $count}]
      lappend places [list [expr {round($centre - $island_width / 2.0)}] $lower $upper]
    }
  }
}

# SPARE CELLS
# Gates and tie cells are dont_touch. The flops stay free of it, because the tree builder stops
# on a dont_touch flop, and their tied clocks keep every tree off them.
proc orient_at {y x} {
  foreach span [spans_of $y] {
    if {$x >= [lindex $span 0] && $x < [lindex $span 1]} { return [lindex $span 2] }
  }
  error "no row at y $y x $x"
}

set list_file [open [file join $build_dir spares.tsv] w]
puts $list_file "cell\tmaster\tisland\tx_um\ty_um"
set island 0
set cell_area 0
set spare_names {}
set flops 0
foreach place $places {
  lassign $place left lower upper
  set name [format spare_%03d $island]
  set fill [dict create $lower $left $upper $left]
  set ties {}
  for {set t 0} {$t < 2} {incr t} {
    set tie [odb::dbInst_create $block $tie_master ${name}_tie$t]
    set net [odb::dbNet_create $block ${name}_low$t]
    [$tie findITerm L] connect $net
    lappend ties [list $tie $net]
  }
  set members [concat [lmap tie $ties { list tie [[lindex $tie 0] getMaster] [lindex $tie 0] }] \
    [lmap cell $island_cells { list {*}$cell "" }]]
  set pins 0
  foreach member $members {
    lassign $member kind master inst
    if {$inst eq ""} {
      set inst [odb::dbInst_create $block $master ${name}_$kind]
      foreach term [$master getMTerms] {
        if {[$term getSigType] ni {SIGNAL CLOCK} || [$term getIoType] ne "INPUT"} continue
        set tie [lindex $ties [expr {$pins < ($inputs + 1) / 2 ? 0 : 1}]]
        [$inst findITerm [$term getName]] connect [lindex $tie 1]
        incr pins
      }
    }
    set row [expr {[dict get $fill $lower] <= [dict get $fill $upper] ? $lower : $upper}]
    set x [dict get $fill $row]
    set x [expr {[$core xMin] + $site_width * (($x - [$core xMin] + $site_width - 1) / $site_width)}]
    $inst setOrient [orient_at $row $x]
    $inst setLocation $x $row
    $inst setPlacementStatus PLACED
    dict set fill $row [expr {$x + [$master getWidth]}]
    if {[$master isSequential] && ![string match ICG* [$master getName]]} {
      incr flops
    } else {
      $inst setDoNotTouch 1
    }
    set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight]}]
    dict set spare_names [$inst getName] 1
    puts $list_file [format "%s\t%s\t%d\t%.3f\t%.3f" [$inst getName] [$master getName] $island \
      [expr {double($x) / $dbu}] [expr {double($row) / $dbu}]]
  }
  incr island
}
close $list_file
global_connect

# SHARE OF THE CELL AREA
set logic_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [dict exists $spare_names [$inst getName]]} continue
  set logic_area [expr {$logic_area + double([$master getWidth]) * [$master getHeight]}]
}
puts [format "spares: %d islands of %d cells, %d flops, %.1f um2, %.2f%% of the %.0f um2 of other cells" \
  $island [llength $members] $flops [expr {$cell_area / $dbu / $dbu}] [expr {100 * $cell_area / $logic_area}] \
  [expr {$logic_area / $dbu / $dbu}]]
if {$island == 0} { error "no spare island fits the rows" }

save_stage spares
