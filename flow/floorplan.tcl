# CORE SIZE
# The core holds the standard cells with every flip-flop already counted as
# its scan twin, plus the macros, at 53% utilization, in a rectangle 1.4
# times as wide as it is tall. The die is 1.4:1 too, so the side margins are
# set from the south and north margins of two rows.
set utilization $::env(FLOORPLAN_UTILIZATION)
set aspect 1.4

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set scan_twin {sg13g2_dfrbp_1 sg13g2_sdfrbp_1 sg13g2_dfrbp_2 sg13g2_sdfrbp_1
  sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1 sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2}

set cell_area 0.0
set macro_area 0.0
set flop_count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[dict exists $scan_twin [$master getName]]} {
    set master [$db findMaster [dict get $scan_twin [$master getName]]]
    incr flop_count
  }
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  # The floorplan gives each tied pin a tie cell of its own.
  if {[string match sg13g2_tie* [$master getName]]} {
    set loads 0
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} { set loads [expr {[llength [[$iterm getNet] getITerms]] - 1}] }
    }
    set area [expr {$area * max(1, $loads)}]
  }
  if {[$master getType] eq "BLOCK"} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

foreach lib [$db getLibs] {
  if {[$lib findSite CoreSite] ne "NULL"} { set site [$lib findSite CoreSite] }
}
set row_height [expr {double([$site getHeight]) / $dbu}]
set site_width [expr {double([$site getWidth]) / $dbu}]
set core_target [expr {($cell_area + $macro_area) / $utilization}]
set rows [expr {round(sqrt($core_target / $aspect) / $row_height)}]
set core_height [expr {$rows * $row_height}]
set core_width [expr {round($core_target / $core_height / $site_width) * $site_width}]

# The margins keep the core on the site and row grid of the die.
set core_margin_y [expr {2 * $row_height}]
set core_margin_x [expr {round(($aspect * ($core_height + 2 * $core_margin_y) - $core_width) / 2 / $site_width) * $site_width}]
set core_x1 [expr {$core_margin_x + $core_width}]
set core_y1 [expr {$core_margin_y + $core_height}]
puts [format "Floorplan: %d flip-flops counted as scan flip-flops" $flop_count]
puts [format "Floorplan: standard cells %.0f um2, macros %.0f um2" $cell_area $macro_area]
puts [format "Floorplan: sized for this netlist, core %.2f x %.2f um, die %.2f x %.2f um" \
  $core_width $core_height [expr {$core_x1 + $core_margin_x}] [expr {$core_y1 + $core_margin_y}]]

# FIXED OUTLINE
# Release 2.0's outline, sized as above from its own netlist, is kept from
# release 2.1 on (flow/config.mk), so that the block drops into the top level
# in its place. The utilization that this netlist has in it is printed.
if {[info exists ::env(CORE_AREA)] && [info exists ::env(DIE_AREA)]} {
  lassign $::env(CORE_AREA) core_margin_x core_margin_y core_x1 core_y1
  set core_width [expr {$core_x1 - $core_margin_x}]
  set core_height [expr {$core_y1 - $core_margin_y}]
  set die_width [lindex $::env(DIE_AREA) 2]
  set die_height [lindex $::env(DIE_AREA) 3]
} else {
  set ::env(CORE_AREA) [format "%.2f %.2f %.2f %.2f" $core_margin_x $core_margin_y $core_x1 $core_y1]
  set ::env(DIE_AREA) [format "%.2f %.2f %.2f %.2f" 0 0 [expr {$core_x1 + $core_margin_x}] [expr {$core_y1 + $core_margin_y}]]
  set die_width [expr {$core_width + 2 * $core_margin_x}]
  set die_height [expr {$core_height + 2 * $core_margin_y}]
}
puts [format "Floorplan: core %.2f x %.2f um (%.3f mm2), aspect %.3f, utilization %.1f%%" \
  $core_width $core_height [expr {$core_width * $core_height / 1e6}] \
  [expr {$core_width / $core_height}] \
  [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]
puts [format "Floorplan: die %.2f x %.2f um (%.4f mm2), aspect %.4f" \
  $die_width $die_height [expr {$die_width * $die_height / 1e6}] [expr {$die_width / $die_height}]]

# The floorplan's timing repair would upsize cells after they were counted.
# A slack margin far below zero holds it off in this stage alone, and
# placement repairs timing.
set ::env(SETUP_SLACK_MARGIN) -100
