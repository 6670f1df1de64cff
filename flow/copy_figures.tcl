# FIGURES OF A REGISTER COPY
# Loads are counted through buffers and inverters, with clock, reset and
# scan pins aside, and the distance is taken from the register's centre to
# the centroid of those load pins. Slack is the worst setup path from the
# register, in functional mode.
proc copy_sinks {net} {
  set sinks {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set load [$iterm getInst]
    if {[regexp {^sg13g2_(buf|inv)_} [[$load getMaster] getName]]} {
      foreach output [$load getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend sinks {*}[copy_sinks [$output getNet]] }
      }
    } elseif {[[$iterm getMTerm] getName] ni {CLK SCE SCD RESET_B SET_B}} {
      lappend sinks $iterm
    }
  }
  return $sinks
}

proc copy_figures {inst} {
  set dbu [[ord::get_db_block] getDefUnits]
  set sinks [copy_sinks [[$inst findITerm Q] getNet]]
  set box [$inst getBBox]
  set distance 0.0
  if {[llength $sinks]} {
    set x 0.0
    set y 0.0
    foreach iterm $sinks {
      set pin [$iterm getBBox]
      set x [expr {$x + ([$pin xMin] + [$pin xMax]) / 2.0}]
      set y [expr {$y + ([$pin yMin] + [$pin yMax]) / 2.0}]
    }
    set distance [expr {(abs(([$box xMin] + [$box xMax]) / 2.0 - $x / [llength $sinks]) +
      abs(([$box yMin] + [$box yMax]) / 2.0 - $y / [llength $sinks])) / $dbu}]
  }
  set slack [get_property [get_pins -of_objects [get_cells [$inst getName]] -filter "direction == output"] slack_max]
  list [llength $sinks] [format %.1f $distance] [expr {$slack in {"" INF} ? "-" : [format %.3f $slack]}]
}
