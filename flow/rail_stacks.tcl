# RAIL STACKS NEAR THE MIDDLE GAP
# The nets that leave the gap between the north stacks run into both inner
# channels and spread into the band below the stacks, and cross the strap
# pairs there on Metal3 and Metal5 (runs/global_route_overflow.rst).
set flow_dir [file dirname [file normalize [info script]]]
source [file join $flow_dir rail_vias.tcl]
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set core [$block getCoreArea]
set middle_x [expr {([$core xMin] + [$core xMax]) / 2}]
set middle_y [expr {([$core yMin] + [$core yMax]) / 2}]
set gap_x0 [$core xMin]
set gap_x1 [$core xMax]
set stack_y0 [$core yMax]
set outer_y0 [$core yMin]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "BLOCK"} continue
  set box [$inst getBBox]
  if {[$box dx] < [$box dy] || [$box yMin] < $middle_y} continue
  if {[$box xMax] < $middle_x} { set gap_x0 [expr {max($gap_x0, [$box xMax])}] }
  if {[$box xMin] > $middle_x} { set gap_x1 [expr {min($gap_x1, [$box xMin])}] }
  set stack_y0 [expr {min($stack_y0, [$box yMin])}]
  set outer_y0 [expr {max($outer_y0, [$box yMin])}]
}

# NEAR THE GAP
# Within 200 um of the gap the rails of the band and of the inner channels
# join every second pair in a checker pattern.
set margin [expr {round(200.0 * $dbu)}]
thin_rail_stacks "middle gap" checker [expr {$gap_x0 - $margin}] [expr {$stack_y0 - $margin}] \
  [expr {$gap_x1 + $margin}] $outer_y0

# MOUTHS OF THE INNER CHANNELS
# Each inner channel opens into the middle gap at one end, and the nets
# that enter it there run along the channel past the first strap pair. The
# rails under that pair keep no stack.
set pitch [expr {round($::strap_pitch_um * $dbu)}]
foreach group [$block getGroups] {
  set region [$group getRegion]
  if {$region eq "NULL" || ![string match channel_* [$group getName]]} continue
  foreach box [$region getBoundaries] {
    if {abs([$box xMin] - $gap_x1) < abs([$box xMax] - $gap_x0)} {
      thin_rail_stacks "[$group getName] mouth" none [$box xMin] [$box yMin] [expr {[$box xMin] + $pitch}] [$box yMax]
    } else {
      thin_rail_stacks "[$group getName] mouth" none [expr {[$box xMax] - $pitch}] [$box yMin] [$box xMax] [$box yMax]
    }
  }
}

# CORNERS OF THE INNER STACKS
# Below each inner stack's corner at the gap, the nets that come down the
# gap from the channel mouths turn along the band under the stack, and
# cross the first two strap pairs there. In the band's top 70 um the rails
# under those pairs keep no stack.
set depth [expr {round(70.0 * $dbu)}]
thin_rail_stacks "north-west stack corner" none [expr {$gap_x0 - 2 * $pitch}] [expr {$stack_y0 - $depth}] $gap_x0 $stack_y0
thin_rail_stacks "north-east stack corner" none $gap_x1 [expr {$stack_y0 - $depth}] [expr {$gap_x1 + 2 * $pitch}] $stack_y0

# The same nets meet the repair buffers that gather under each corner, just
# below the inner memory's four capture rows. Cells are kept out of 30 um of
# the band there, for 100 um beside the gap.
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set keep_out_top [expr {$stack_y0 - 4 * $row_height}]
set keep_out_x [expr {round(100.0 * $dbu)}]
set keep_out_y [expr {round(30.0 * $dbu)}]
odb::dbBlockage_create $block [expr {$gap_x0 - $keep_out_x}] [expr {$keep_out_top - $keep_out_y}] $gap_x0 $keep_out_top
odb::dbBlockage_create $block $gap_x1 [expr {$keep_out_top - $keep_out_y}] [expr {$gap_x1 + $keep_out_x}] $keep_out_top
puts "Placement: cells kept out of 100 um by 30 um under each inner stack's corner at the gap"
