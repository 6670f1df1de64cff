# Rows stop short of each macro, 5 um at its ends and 2.2 um above and below,
# which leaves the macro pins room for their vias. The kit needs no tap cells.
cut_rows -halo_width_x 5.0 -halo_width_y 2.2

# GAPS
# The gaps beside the north stacks and between the south macros carry only
# wires, so their rows are removed. Rows there would draw Metal1 rails, and
# the grid would drop a via stack from every TopMetal1 strap onto each rail,
# closing Metal2 to Metal5 under the strap along the whole gap.
set block [ord::get_db_block]
set core [$block getCoreArea]
set middle_y [expr {([$core yMin] + [$core yMax]) / 2}]
set north {}
set south {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "BLOCK"} continue
  set box [$inst getBBox]
  if {[$box dy] > [$box dx]} continue
  if {[$box yMin] > $middle_y} {
    lappend north [list [$box xMin] [$box xMax] [$box yMin]]
  } else {
    lappend south [list [$box xMin] [$box xMax] [$box yMax]]
  }
}

# Each gap is a box: x between neighbouring macros of a row (or a macro
# and the core edge), y over the height of the row.
set gaps {}
set north_bottom [tcl::mathfunc::min {*}[lmap macro $north { lindex $macro 2 }]]
set edge [$core xMin]
foreach macro [lsort -integer -index 0 $north] {
  if {[lindex $macro 0] > $edge} { lappend gaps [list $edge $north_bottom [lindex $macro 0] [$core yMax]] }
  set edge [expr {max($edge, [lindex $macro 1])}]
}
if {$edge < [$core xMax]} { lappend gaps [list $edge $north_bottom [$core xMax] [$core yMax]] }
set south_top [tcl::mathfunc::max [$core yMin] {*}[lmap macro $south { lindex $macro 2 }]]
set south [lsort -integer -index 0 $south]
for {set index 1} {$index < [llength $south]} {incr index} {
  set west_end [lindex $south [expr {$index - 1}] 1]
  set east_start [lindex $south $index 0]
  if {$east_start > $west_end} { lappend gaps [list $west_end [$core yMin] $east_start $south_top] }
}

# FUNNELS
# Below each north gap the band gives up its rows as well, so that the gap's
# nets spread out on free Metal2 and Metal3 before they meet the cells and
# their Metal2 reserve. Over the gap's own width the funnel reaches down past
# the inner memories' halo and capture rows (four rows). For twelve rows
# below those it is 40 um wider on each side, which takes it past the first
# TopMetal1 strap pair beside the middle gap: the pair's via stacks close a
# Metal3 and a Metal5 track at every rail, and the nets that turn east or
# west out of the gap overflowed under it (runs/global_route_overflow.rst,
# Revision 2.3).
# The derivative's north gap carries no nets down into the band, and keeps
# its rows below.
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set neck_bottom [expr {$north_bottom - 4 * $row_height}]
set funnel_bottom [expr {$neck_bottom - 12 * $row_height}]
set funnel_margin [expr {40 * [$block getDefUnits]}]
set funnels [expr {![info exists ::env(MACRO_ROWS)] || $::env(MACRO_ROWS) eq "stacks"}]
foreach gap $gaps {
  lassign $gap gap_x0 gap_y0 gap_x1 gap_y1
  if {$gap_y0 != $north_bottom || !$funnels} continue
  lappend gaps [list $gap_x0 $neck_bottom $gap_x1 $north_bottom]
  lappend gaps [list [expr {max([$core xMin], $gap_x0 - $funnel_margin)}] $funnel_bottom \
    [expr {min([$core xMax], $gap_x1 + $funnel_margin)}] $neck_bottom]
}

# CHANNEL MOUTHS
# Each inner channel between the north stacks opens into the middle gap, and
# its nets leave there under the first TopMetal1 strap pair, whose via stacks
# close a Metal3 and a Metal5 track at every rail. Below the channel's three
# capture rows, the rows at that end are removed to past the pair, so that
# no rail reaches it. The straps are those of flow/pdn.tcl: VDD 20 um from
# the core edge at a 37.8 um pitch, VSS 8 um east of each, 4 um wide.
set dbu [$block getDefUnits]
set middle_x [expr {([$core xMin] + [$core xMax]) / 2}]
set gap_west [tcl::mathfunc::max {*}[lmap macro $north { expr {[lindex $macro 1] < $middle_x ? [lindex $macro 1] : [$core xMin]} }]]
set gap_east [tcl::mathfunc::min {*}[lmap macro $north { expr {[lindex $macro 0] > $middle_x ? [lindex $macro 0] : [$core xMax]} }]]
set strap_first [expr {[$core xMin] + round(20.0 * $dbu)}]
set strap_pitch [expr {round(37.8 * $dbu)}]
set strap_half [expr {round(2.0 * $dbu)}]
set pair_width [expr {round(8.0 * $dbu)}]
set clearance [expr {round(1.44 * $dbu)}]
set mouths 0
foreach group [expr {$funnels ? [$block getGroups] : {}}] {
  set region [$group getRegion]
  if {$region eq "NULL" || ![string match channel_* [$group getName]]} continue
  foreach box [$region getBoundaries] {
    set top [$box yMin]
    foreach row [$block getRows] {
      set row_box [$row getBBox]
      if {[$row_box yMin] >= [$box yMin] && [$row_box yMax] <= [$box yMax]} { set top [expr {max($top, [$row_box yMax])}] }
    }
    set capture_bottom [expr {$top - 3 * $row_height}]
    if {abs([$box xMin] - $middle_x) < abs([$box xMax] - $middle_x)} {
      set pair [expr {($gap_east + $strap_half - $strap_first + $strap_pitch - 1) / $strap_pitch}]
      set mouth_x1 [expr {$strap_first + $pair * $strap_pitch + $pair_width + $strap_half + $clearance}]
      lappend gaps [list [$box xMin] [$box yMin] $mouth_x1 $capture_bottom]
    } else {
      set pair [expr {($gap_west - $strap_first - $pair_width - $strap_half) / $strap_pitch}]
      set mouth_x0 [expr {$strap_first + $pair * $strap_pitch - $strap_half - $clearance}]
      lappend gaps [list $mouth_x0 [$box yMin] [$box xMax] $capture_bottom]
    }
    incr mouths
  }
}

set removed 0
foreach gap $gaps {
  lassign $gap gap_x0 gap_y0 gap_x1 gap_y1
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMax] <= $gap_y0 || [$box yMin] >= $gap_y1 || [$box xMax] <= $gap_x0 || [$box xMin] >= $gap_x1} continue
    set site [$row getSite]
    set site_width [$site getWidth]
    set name [$row getName]
    set orient [$row getOrient]
    set y [$box yMin]
    set pieces {}
    if {[$box xMin] < $gap_x0} { lappend pieces [list [$box xMin] [expr {($gap_x0 - [$box xMin]) / $site_width}]] }
    if {[$box xMax] > $gap_x1} {
      set start [expr {[$box xMin] + (($gap_x1 - [$box xMin] + $site_width - 1) / $site_width) * $site_width}]
      lappend pieces [list $start [expr {([$box xMax] - $start) / $site_width}]]
    }
    odb::dbRow_destroy $row
    set part 0
    foreach piece $pieces {
      lassign $piece x sites
      if {$sites > 0} {
        odb::dbRow_create $block "${name}_$part" $site $x $y $orient HORIZONTAL $sites $site_width
        incr part
      }
    }
    incr removed
  }
}
puts "Rows: [llength $gaps] gaps, funnels and channel mouths ($mouths) cleared, $removed rows cut."
