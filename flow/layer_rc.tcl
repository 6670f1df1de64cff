# WIRE VALUES BY CORNER
# Sign-off times the slow corner with wire capacitance 12% over the
# extracted value and the fast corner with 12% under it. The platform's
# values are nominal, so each of its settings is made for every corner with
# that corner's factor on the capacitance.
set ::capacitance_factors {slow 1.12 fast 0.88}

# The layout tool's sta::scenes returns scene objects, plain OpenROAD's
# returns their names.
proc scene_name {scene} {
  if {[catch {$scene name} name]} { return $scene }
  return $name
}
set corners [lmap scene [sta::scenes] { scene_name $scene }]
if {![llength $corners]} { source $::env(PLATFORM_DIR)/setRC.tcl }
set file [open $::env(PLATFORM_DIR)/setRC.tcl]
set settings [read $file]
close $file
foreach line [split $settings \n] {
  if {![regexp {^\s*(set_layer_rc|set_wire_rc)\s} $line]} continue
  foreach corner $corners {
    set values [lrange $line 1 end]
    set index [lsearch -exact $values -capacitance]
    if {$index >= 0 && [dict exists $::capacitance_factors $corner]} {
      lset values [expr {$index + 1}] [expr {[lindex $values $index+1] * [dict get $::capacitance_factors $corner]}]
    }
    [lindex $line 0] {*}$values -corner $corner
  }
}

# VIA RESISTANCE
# The platform gives Via1 to TopVia2 a tenth of the technology LEF's
# resistance per cut (2 ohm on Via1 to Via4, against 20), and the flow's
# extraction reads the via layers' values too. Sign-off extracts with the
# LEF's values, so every cut layer takes them again here.
set file [open $::env(TECH_LEF)]
set lef [split [read $file] \n]
close $file
set layer ""
foreach line $lef {
  if {[regexp {^LAYER\s+(\S+)} $line -> name]} { set layer $name; set cut 0; continue }
  if {$layer eq ""} continue
  if {[regexp {^\s*TYPE\s+CUT\s*;} $line]} { set cut 1 }
  if {$cut && [regexp {^\s*RESISTANCE\s+([0-9.eE+-]+)\s*;} $line -> ohms]} {
    set_layer_rc -via $layer -resistance [sta::resistance_sta_ui $ohms]
  }
  if {[regexp {^END\s+(\S+)} $line -> name] && $name eq $layer} { set layer "" }
}

# EXTRACTED PARASITICS BY CORNER
# Extraction gives nominal capacitance. Each corner reads a copy of the SPEF
# whose capacitance unit carries the corner's factor, as sign-off reads it.
proc read_corner_parasitics {spef} {
  foreach scene [sta::scenes] {
    set corner [scene_name $scene]
    set copy [file rootname $spef]_$corner.spef
    set source [open $spef]
    set target [open $copy w]
    while {[gets $source line] >= 0} {
      if {[regexp {^\*C_UNIT\s+(\S+)\s+(\S+)} $line -> value unit]} {
        puts $target "*C_UNIT [expr {$value * [dict get $::capacitance_factors $corner]}] $unit"
        break
      }
      puts $target $line
    }
    if {[eof $source]} { error "parasitics: no capacitance unit in $spef" }
    fcopy $source $target
    close $source
    close $target
    read_spef -corner $corner $copy
  }
}
