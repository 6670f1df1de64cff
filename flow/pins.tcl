# FIXED PINS
# Every signal pin takes the layer, place and size that it has in the
# level's base release (release 2.0 for sar_checker, release 3.0 for the
# derivative), so that a later revision drops into the top level in its
# place. place_pin fixes each pin, and the pin placer that follows this
# hook leaves fixed pins where they are. The pin file is written by
# scripts/pin_file.py from the base release's final DEF.
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set die [$block getDieArea]

# PINS BY INTERFACE
# A level with no pin file gets its pins placed anew by interface, on
# requirement 10's edges (flow/pin_edges.tcl), as release 3.0's derivative
# did.
if {![info exists ::env(PIN_POSITIONS)] || $::env(PIN_POSITIONS) eq ""} {
  source [file join [file dirname [file normalize [info script]]] pin_edges.tcl]
  return
}
set pin_file [file join [file dirname [info script]] $::env(PIN_POSITIONS)]

# READ THE PIN FILE
if {[catch {open $pin_file} handle]} { utl::error FLW 950 "Cannot read the pin file $pin_file." }
set positions [dict create]
set line_number 0
while {[gets $handle line] >= 0} {
  incr line_number
  set fields [regexp -all -inline {\S+} $line]
  if {![llength $fields] || [string index [lindex $fields 0] 0] eq "#"} continue
  set kind "[lindex $fields 0] [llength $fields]"
  set numbers [lrange $fields end-3 end]
  if {$kind ni {"die 5" "pin 7"} || [lsearch -not -regexp $numbers {^-?[0-9]+(\.[0-9]+)?$}] >= 0} {
    utl::error FLW 951 "$pin_file line $line_number is not a die or pin line: $line"
  }
  set box [lmap value $numbers { expr {round($value * $dbu)} }]
  if {$kind eq "die 5"} {
    set file_die $box
    continue
  }
  set name [lindex $fields 1]
  if {[dict exists $positions $name]} { utl::error FLW 952 "The pin file names port $name twice." }
  dict set positions $name [list [lindex $fields 2] {*}$box]
}
close $handle

if {![info exists file_die]} { utl::error FLW 951 "The pin file $pin_file gives no die." }
set block_die [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]]
if {$file_die ne $block_die} {
  utl::error FLW 953 "The pin file's die ($file_die) is not the block's ($block_die), in database units."
}

# PORTS AGAINST THE FILE
set missing {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  if {![dict exists $positions [$bterm getName]]} { lappend missing [$bterm getName] }
}
if {[llength $missing]} {
  utl::error FLW 954 "Ports missing from the pin file ([llength $missing]): [join [lrange $missing 0 9] {, }]"
}
set unknown {}
foreach name [dict keys $positions] {
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL" || [$bterm getSigType] in {POWER GROUND}} { lappend unknown $name }
}
if {[llength $unknown]} {
  utl::error FLW 956 "Names in the pin file that are no signal port of the design ([llength $unknown]):\
    [join [lrange $unknown 0 9] {, }]"
}

# PLACE
dict for {name position} $positions {
  lassign $position layer x0 y0 x1 y1
  place_pin -pin_name $name -layer $layer \
    -location [list [expr {($x0 + $x1) / 2.0 / $dbu}] [expr {($y0 + $y1) / 2.0 / $dbu}]] \
    -pin_size [list [expr {double($x1 - $x0) / $dbu}] [expr {double($y1 - $y0) / $dbu}]]
}

# The pin command may snap a pin to a track or stretch it to the layer's
# least area, so every shape is read back.
dict for {name position} $positions {
  set bpins [[$block findBTerm $name] getBPins]
  set shapes {}
  foreach bpin $bpins {
    foreach box [$bpin getBoxes] {
      lappend shapes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  if {$shapes ne [list $position]} {
    utl::error FLW 957 "Port $name stands at {$shapes}, not at {$position} as the pin file says."
  }
  if {[[lindex $bpins 0] getPlacementStatus] ni {FIRM LOCKED}} {
    utl::error FLW 958 "Port $name is placed but not fixed."
  }
}
puts "Pins: [dict size $positions] signal pins fixed from [file tail $pin_file]"
