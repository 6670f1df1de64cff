read_db $::env(VIEW_DB)
write_abstract_lef -bloat_occupied_layers $::env(VIEW_LEF)

set block [ord::get_db_block]
set dbu [$block getDefUnits]
set die [$block getDieArea]
set lef_file [open $::env(VIEW_LEF)]
set lef [read $lef_file]
close $lef_file

# ANTENNA FIGURES
# Each signal pin carries the gate area that its net reaches inside the block
# and the diffusion area of the drivers and antenna diodes on that net, from
# the cells' and macros' LEF figures. A cell lists the same gate once a
# layer, so the largest figure of a pin is taken. Figures that the writer
# left out are added on the pin's layer, and figures that it wrote must agree.
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set name [$bterm getName]
  set gate 0.0
  set diffusion 0.0
  set net [$bterm getNet]
  if {$net eq "NULL"} { error "abstract: pin $name has no net" }
  foreach iterm [$net getITerms] {
    set mterm [$iterm getMTerm]
    set largest 0.0
    foreach area [$mterm getDiffArea] { set largest [expr {max($largest, [lindex $area 0])}] }
    set diffusion [expr {$diffusion + $largest}]
    if {![$mterm hasDefaultAntennaModel]} continue
    set largest 0.0
    foreach area [[$mterm getDefaultAntennaModel] getGateArea] { set largest [expr {max($largest, [lindex $area 0])}] }
    set gate [expr {$gate + $largest}]
  }

  set pin_start [string first "\n  PIN $name\n" $lef]
  set pin_end [string first "\n  END $name\n" $lef $pin_start]
  if {$pin_start < 0 || $pin_end < 0} { error "abstract: no pin $name in the LEF" }
  set pin [string range $lef $pin_start $pin_end]
  set layer [[[lindex [[lindex [$bterm getBPins] 0] getBoxes] 0] getTechLayer] getName]
  foreach {keyword area} [list ANTENNAGATEAREA $gate ANTENNADIFFAREA $diffusion] {
    set written [regexp -all -inline "$keyword (\[0-9.\]+)" $pin]
    if {![llength $written]} {
      if {$area == 0} continue
      regsub "\n    USE SIGNAL ;\n" $pin "\n    USE SIGNAL ;\n    $keyword [format %.4f $area] LAYER $layer ;\n" pin
      continue
    }
    set total 0.0
    foreach {match value} $written { set total [expr {$total + $value}] }
    if {abs($total - $area) > 0.005 * max($area, 0.01)} {
      error "abstract: $name has $keyword $total in the LEF and [format %.4f $area] in the layout"
    }
  }
  set lef [string replace $lef $pin_start $pin_end $pin]
}

# TOPMETAL1 OBSTRUCTION
# TopMetal1 holds only the supply straps, which are the supply pins. The
# writer blocks the whole layer over them, so the obstruction is cut back to
# the gaps between the straps, where the top must not route, and a TopVia2
# from the top's feed can land on any strap.
set free [list [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]]]
foreach net_name {VDD VSS} {
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire isVia] || [[$wire getTechLayer] getName] ne "TopMetal1"} continue
      lassign [list [$wire xMin] [$wire yMin] [$wire xMax] [$wire yMax]] x0 y0 x1 y1
      set remaining {}
      foreach rect $free {
        lassign $rect fx0 fy0 fx1 fy1
        if {$x0 >= $fx1 || $x1 <= $fx0 || $y0 >= $fy1 || $y1 <= $fy0} {
          lappend remaining $rect
          continue
        }
        if {$x0 > $fx0} { lappend remaining [list $fx0 $fy0 $x0 $fy1] }
        if {$x1 < $fx1} { lappend remaining [list $x1 $fy0 $fx1 $fy1] }
        set middle_x0 [expr {max($x0, $fx0)}]
        set middle_x1 [expr {min($x1, $fx1)}]
        if {$y0 > $fy0} { lappend remaining [list $middle_x0 $fy0 $middle_x1 $y0] }
        if {$y1 < $fy1} { lappend remaining [list $middle_x0 $y1 $middle_x1 $fy1] }
      }
      set free $remaining
    }
  }
}
set obstruction "    LAYER TopMetal1 ;\n"
foreach rect [lsort -integer -index 0 $free] {
  append obstruction "     RECT  [join [lmap value $rect { expr {double($value) / $dbu} }] { }] ;\n"
}
if {![regsub {    LAYER TopMetal1 ;\n(     RECT [^\n]*\n)+} $lef $obstruction lef]} {
  error "abstract: no TopMetal1 obstruction found to cut back"
}

set lef_file [open $::env(VIEW_LEF) w]
puts -nonewline $lef_file $lef
close $lef_file

# PIN ORDER
# One line a signal pin: name, edge, layer and position along the edge in
# microns from the south-west corner, edge by edge. The supply pins are the
# ends of the TopMetal1 straps and stand in the LEF.
set rows {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set x [expr {([$box xMin] + [$box xMax]) / 2.0}]
      set y [expr {([$box yMin] + [$box yMax]) / 2.0}]
      set gaps [list west [expr {$x - [$die xMin]}] east [expr {[$die xMax] - $x}] \
        south [expr {$y - [$die yMin]}] north [expr {[$die yMax] - $y}]]
      set edge [lindex [lsort -real -stride 2 -index 1 $gaps] 0]
      set position [expr {($edge in {west east} ? $y - [$die yMin] : $x - [$die xMin]) / $dbu}]
      lappend rows [list [$bterm getName] $edge [[$box getTechLayer] getName] $position]
    }
  }
}
set order [open $::env(VIEW_PINS) w]
puts $order [format "%-20s %-6s %-10s %s" pin edge layer position_um]
foreach edge {west south east north} {
  foreach row [lsort -real -index 3 [lsearch -all -inline -index 1 $rows $edge]] {
    puts $order [format "%-20s %-6s %-10s %.3f" {*}$row]
  }
}
close $order
