# CELLS UNDER THE STRAP PAIRS NEAR THE MIDDLE GAP
# With every rail via stack kept, the last tracks of global-route overflow
# stood in gcells under the first strap pairs beside the middle gap: at the
# mouths of the inner channels and in the band below the inner stacks'
# corners. The stacks there close a Metal3 and a Metal5 track at every rail,
# and the cells under the pair add their own wiring to the nets that cross
# it. In those zones no cell is placed under a strap pair.
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set core [$block getCoreArea]
set pitch [expr {round(37.8 * $dbu)}]
set middle_x [expr {([$core xMin] + [$core xMax]) / 2}]
set middle_y [expr {([$core yMin] + [$core yMax]) / 2}]

# Inner stacks and the gap between them
set gap_x0 [$core xMin]
set gap_x1 [$core xMax]
set stack_y0 [$core yMax]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "BLOCK"} continue
  set box [$inst getBBox]
  if {[$box dx] < [$box dy] || [$box yMin] < $middle_y} continue
  if {[$box xMax] < $middle_x} { set gap_x0 [expr {max($gap_x0, [$box xMax])}] }
  if {[$box xMin] > $middle_x} { set gap_x1 [expr {min($gap_x1, [$box xMin])}] }
  set stack_y0 [expr {min($stack_y0, [$box yMin])}]
}

# Strap pairs, from the VDD strap's west edge to the VSS strap's east edge
set pairs {}
set vss_straps {}
foreach net {VDD VSS} {
  foreach swire [[$block findNet $net] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne "TopMetal1" || [$box dy] < [$core dy]} continue
      if {$net eq "VDD"} { lappend pairs [list [$box xMin] [$box xMax]] } else { lappend vss_straps [list [$box xMin] [$box xMax]] }
    }
  }
}
set pair_boxes {}
foreach vdd [lsort -integer -index 0 $pairs] {
  foreach vss $vss_straps {
    if {[lindex $vss 0] > [lindex $vdd 1] && [lindex $vss 0] - [lindex $vdd 1] < $pitch / 2} {
      lappend pair_boxes [list [lindex $vdd 0] [lindex $vss 1]]
    }
  }
}

# The capture registers already stand at the memories' pin edges; a keep-out
# stops short of their rows.
set fixed_cells {}
foreach inst [$block getInsts] {
  if {[$inst isFixed] && [[$inst getMaster] getType] ne "BLOCK"} { lappend fixed_cells [$inst getBBox] }
}

proc keep_out_under_pairs {label pair_boxes fixed_cells zone_x0 zone_y0 zone_x1 zone_y1} {
  set block [ord::get_db_block]
  set dbu [$block getDefUnits]
  set count 0
  foreach pair $pair_boxes {
    lassign $pair x0 x1
    if {$x1 <= $zone_x0 || $x0 >= $zone_x1} continue
    set taken {}
    foreach box $fixed_cells {
      if {[$box xMax] <= $x0 || [$box xMin] >= $x1 || [$box yMax] <= $zone_y0 || [$box yMin] >= $zone_y1} continue
      lappend taken [list [$box yMin] [$box yMax]]
    }
    set y $zone_y0
    foreach span [concat [lsort -integer -index 0 $taken] [list [list $zone_y1 $zone_y1]]] {
      lassign $span low high
      if {$low > $y} { odb::dbBlockage_create $block $x0 $y $x1 $low }
      set y [expr {max($y, $high)}]
    }
    incr count
  }
  puts [format "Placement: %s, cells kept out from under %d strap pairs from x %.1f to %.1f um, y %.1f to %.1f um" $label $count \
    [expr {double($zone_x0) / $dbu}] [expr {double($zone_x1) / $dbu}] [expr {double($zone_y0) / $dbu}] [expr {double($zone_y1) / $dbu}]]
}

# MOUTHS OF THE INNER CHANNELS
# The first two pairs from the gap end of each channel fence.
foreach group [$block getGroups] {
  set region [$group getRegion]
  if {$region eq "NULL" || ![string match channel_* [$group getName]]} continue
  foreach box [$region getBoundaries] {
    if {abs([$box xMin] - $gap_x1) < abs([$box xMax] - $gap_x0)} {
      keep_out_under_pairs "[$group getName] mouth" $pair_boxes $fixed_cells [$box xMin] [$box yMin] [expr {[$box xMin] + 2 * $pitch}] [$box yMax]
    } else {
      keep_out_under_pairs "[$group getName] mouth" $pair_boxes $fixed_cells [expr {[$box xMax] - 2 * $pitch}] [$box yMin] [$box xMax] [$box yMax]
    }
  }
}

# CORNERS OF THE INNER STACKS
# The first two pairs from the gap in the band's top 70 um.
set depth [expr {round(70.0 * $dbu)}]
keep_out_under_pairs "north-west stack corner" $pair_boxes $fixed_cells [expr {$gap_x0 - 2 * $pitch}] [expr {$stack_y0 - $depth}] $gap_x0 $stack_y0
keep_out_under_pairs "north-east stack corner" $pair_boxes $fixed_cells $gap_x1 [expr {$stack_y0 - $depth}] [expr {$gap_x1 + 2 * $pitch}] $stack_y0
