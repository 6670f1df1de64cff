# CONNECTION RULES
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
# The memories' periphery (VDD!) and array (VDDARRAY!) both run at the core supply.
add_global_connection -net VDD -inst_pattern {.*u_macro} -pin_pattern {^VDD!$} -power
add_global_connection -net VDD -inst_pattern {.*u_macro} -pin_pattern {^VDDARRAY!$} -power
add_global_connection -net VSS -inst_pattern {.*u_macro} -pin_pattern {^VSS!$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# Metal1 rails under the rows, vertical TopMetal1 straps across the whole
# die, and via stacks between them. The straps are the block's supply pins.
# Most of the static drop lies in the Metal1 rails between via stacks, so
# the pitch is ten rows: at twenty, the default activity read 4.7% on VSS
# with the top level's feed alone.
set strap_width 4.0
set strap_spacing 4.0
set strap_pitch 37.8
set strap_offset 20.0
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1 -starts_with POWER
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width $strap_width -spacing $strap_spacing -pitch $strap_pitch \
  -offset $strap_offset -extend_to_boundary

# COLUMN STRAPS
# A column macro is turned a quarter, so its Metal4 supply pins run east to
# west, parallel to Metal5. Each of its pins (VDD! next to the pin edge,
# VDDARRAY! in the far band, VSS! over both) needs a TopMetal1 strap of its
# net that crosses every shape of it. Where the regular straps leave a pin without
# one, a strap is added over the pin, clear of the others by the regular
# spacing. It runs over the whole die like the rest.
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set core_x0 [expr {double([[$block getCoreArea] xMin]) / $dbu}]
set die_x1 [expr {double([[$block getDieArea] xMax]) / $dbu}]
set straps {}
for {set centre [expr {$core_x0 + $strap_offset}]} {$centre < $die_x1} {set centre [expr {$centre + $strap_pitch}]} {
  lappend straps [list VDD $centre] [list VSS [expr {$centre + $strap_width + $strap_spacing}]]
}
proc strap_over {straps net low high width} {
  foreach strap $straps {
    lassign $strap strap_net centre
    if {$strap_net eq $net && $centre - $width / 2 >= $low && $centre + $width / 2 <= $high} { return 1 }
  }
  return 0
}
proc strap_clear {straps centre width spacing} {
  foreach strap $straps {
    if {abs([lindex $strap 1] - $centre) < $width + $spacing} { return 0 }
  }
  return 1
}
set added 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "BLOCK" || [[$inst getBBox] dy] <= [[$inst getBBox] dx]} continue
  set transform [$inst getTransform]
  foreach mterm [[$inst getMaster] getMTerms] {
    if {[$mterm getSigType] ni {POWER GROUND}} continue
    set net [expr {[$mterm getSigType] eq "POWER" ? "VDD" : "VSS"}]
    set low -inf
    set high inf
    foreach mpin [$mterm getMPins] {
      foreach shape [$mpin getGeometry] {
        set rect [odb::Rect]
        $rect init [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]
        $transform apply $rect
        set low [expr {max($low, double([$rect xMin]) / $dbu)}]
        set high [expr {min($high, double([$rect xMax]) / $dbu)}]
      }
    }
    if {[strap_over $straps $net $low $high $strap_width]} continue
    set placed 0
    set middle [expr {round(($low + $high) / 2 * 100) / 100.0}]
    for {set step 0} {$step <= ($high - $low) / 2} {set step [expr {$step + 0.48}]} {
      foreach centre [list [expr {$middle - $step}] [expr {$middle + $step}]] {
        if {$placed || $centre - $strap_width / 2 < $low || $centre + $strap_width / 2 > $high} continue
        if {![strap_clear $straps $centre $strap_width $strap_spacing]} continue
        add_pdn_stripe -grid core -layer TopMetal1 -width $strap_width -pitch $strap_pitch -number_of_straps 1 \
          -offset [format %.2f [expr {$centre - $core_x0}]] -nets $net -extend_to_boundary
        lappend straps [list $net $centre]
        set placed 1
        incr added
      }
    }
    if {!$placed} {
      utl::error FLW 911 "No room for a $net strap over [$inst getName]/[$mterm getName]."
    }
  }
}
puts "Supply: $added TopMetal1 straps added over the column macros."

# The via stacks from the rails are RAIL_VIA_COLUMNS cuts wide, two on both
# levels and three where it is unset, so that Metal2 and Metal4 stay open
# under the rest of each strap. Stacks as wide as the strap close both
# layers there at every rail and overflow global routing.
set rail_via_columns 3
if {[info exists ::env(RAIL_VIA_COLUMNS)] && $::env(RAIL_VIA_COLUMNS) ne ""} { set rail_via_columns $::env(RAIL_VIA_COLUMNS) }
add_pdn_connect -grid core -layers {Metal1 TopMetal1} -max_columns $rail_via_columns

# MEMORY GRIDS
# The memories' supply pins lie on Metal4 across the pin edge. On an upright
# or mirrored macro they stand north to south, so Metal5 straps run across
# the whole macro, cross every pin of both bands, and rise to the TopMetal1
# straps.
define_pdn_grid -name memory -macro -orient {R0 MX} -cells {RM_IHPSG13_1P_.*} -grid_over_boundary -halo 1.0 \
  -starts_with POWER
add_pdn_stripe -grid memory -layer Metal5 -width 2.0 -spacing 2.0 -pitch 8.0 -offset 2.0
add_pdn_connect -grid memory -layers {Metal4 Metal5}
add_pdn_connect -grid memory -layers {Metal5 TopMetal1}

# The column macros take via stacks from the TopMetal1 straps above them
# straight down to their pins.
define_pdn_grid -name memory_column -macro -orient {R90 R270} -cells {RM_IHPSG13_1P_.*} -grid_over_boundary \
  -halo 1.0
add_pdn_connect -grid memory_column -layers {Metal4 TopMetal1}
