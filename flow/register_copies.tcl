# REGISTER COPIES FROM PLACED TIMING
# Global placement puts a register between its data source and the centroid
# of all its loads, so a copy that the RTL made for a share of the loads can
# end up far from them. Each such copy is moved onto its own loads, and a
# register on a critical path whose loads lie in two distant places gets one
# more copy. Timing is read in functional mode at the slow corner, with the
# flow's constraints and the placement's parasitics.
#
# Loads never pass from one RTL copy to another: copies without a common
# start state are different registers to the equivalence checks, and moving
# loads between them made the next states of 342 registers differ from the
# RTL in the sign-off's rtl check.
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDefUnits]
# Every register but a spare is later stitched into a scan chain, whose
# next scan data pin is one more load, so a copy takes at most 31 here.
set load_limit 31
set near_limit [expr {150.0 * $dbu}]

# The placed slack under which a distant load group earns a copy. At global
# placement the worst paths of the arithmetic stages read 0.0 to 0.6 ns,
# and the routed ones keep about 0.5 ns, so a register whose paths have less
# than 15% of the period is one that a faster grade or an ECO would meet.
set critical_slack [expr {0.15 * [get_property [get_clocks clk] period]}]

set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]
estimate_parasitics -placement

# LOADS AND SIGNATURES
proc centre {iterm} {
  set box [$iterm getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc inst_centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc centroid {points} {
  set x 0.0
  set y 0.0
  foreach point $points {
    set x [expr {$x + [lindex $point 0]}]
    set y [expr {$y + [lindex $point 1]}]
  }
  list [expr {round($x / [llength $points])}] [expr {round($y / [llength $points])}]
}

proc distance {a b} {
  expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

# Loads that can move to another copy: every input on Q, except the
# register's own scan data pin and the gate that feeds Q back to its D.
proc movable_loads {inst} {
  set q [[$inst findITerm Q] getNet]
  set d [[$inst findITerm D] getNet]
  set loads {}
  foreach iterm [$q getITerms] {
    if {![$iterm isInputSignal]} continue
    set load [$iterm getInst]
    if {$load eq $inst} continue
    set feedback 0
    foreach pin [$load getITerms] {
      if {[$pin isOutputSignal] && [$pin getNet] eq $d} { set feedback 1 }
    }
    if {!$feedback} { lappend loads $iterm }
  }
  return $loads
}

# Buffers that synthesis put on a register's output are taken out before
# its loads are parted, so that the parts hold the real loads. Placement
# repair buffers the new nets again.
proc output_buffers {inst} {
  set buffers {}
  set nets [list [[$inst findITerm Q] getNet]]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set load [$iterm getInst]
      if {[string match sg13g2_buf_* [[$load getMaster] getName]]} {
        lappend buffers [$load getName]
        lappend nets [[$load findITerm X] getNet]
      }
    }
  }
  return $buffers
}

# The loads behind a register's output buffers, to judge a copy before
# anything is changed.
proc buffered_loads {inst} {
  set loads [movable_loads $inst]
  set result {}
  while {[llength $loads]} {
    set loads [lassign $loads iterm]
    set load [$iterm getInst]
    if {[string match sg13g2_buf_* [[$load getMaster] getName]]} {
      foreach next [[[$load findITerm X] getNet] getITerms] {
        if {[$next isInputSignal]} { lappend loads $next }
      }
    } else {
      lappend result $iterm
    }
  }
  return $result
}

# Inputs on Q that stay with the register, such as the gate that feeds Q
# back to its D. A part of the loads takes the rest of the limit.
proc fixed_loads {inst} {
  set count 0
  foreach iterm [[[$inst findITerm Q] getNet] getITerms] {
    if {[$iterm isInputSignal] && [$iterm getInst] ne $inst} { incr count }
  }
  expr {$count - [llength [movable_loads $inst]]}
}

proc unbuffer {insts} {
  set buffers {}
  foreach inst $insts { lappend buffers {*}[output_buffers $inst] }
  if {[llength $buffers]} { remove_buffers {*}$buffers }
  return [llength $buffers]
}

# A memory's read data is captured at its pin edge by a register that nothing
# else drives, and the pin's capacitance limit leaves no wire for a second one.
proc capture_register {inst} {
  set driver [[[$inst findITerm D] getNet] getFirstOutput]
  expr {$driver ne "NULL" && [[[$driver getInst] getMaster] getType] eq "BLOCK"}
}

proc q_pin {inst} {
  get_pins -of_objects [get_cells [$inst getName]] -filter "direction == output"
}

proc worst_slack_of {inst} {
  set slack [get_property [q_pin $inst] slack_max]
  expr {$slack eq "" || $slack eq "INF" ? 1e30 : $slack}
}

# An inverter on a register's output stands for the loads behind it, and
# moves with its register onto them.
proc load_point {iterm} {
  if {[info exists ::load_points($iterm)]} { return $::load_points($iterm) }
  set point [centre $iterm]
  set load [$iterm getInst]
  if {[regexp {^sg13g2_(buf|inv)_} [[$load getMaster] getName]]} {
    set sinks {}
    foreach output [$load getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend sinks {*}[copy_sinks [$output getNet]] }
    }
    if {[llength $sinks]} { set point [centroid [lmap sink $sinks { centre $sink }]] }
  }
  set ::load_points($iterm) $point
}

# The point that a copy takes: the centroid of its loads, each inverter or
# buffer weighing as many loads as it drives.
proc loads_centroid {loads} {
  set x 0.0
  set y 0.0
  set total 0
  foreach iterm $loads {
    set weight [load_weight $iterm]
    lassign [load_point $iterm] load_x load_y
    set x [expr {$x + $weight * $load_x}]
    set y [expr {$y + $weight * $load_y}]
    incr total $weight
  }
  list [expr {round($x / $total)}] [expr {round($y / $total)}]
}

proc move_inverters {loads} {
  foreach iterm $loads {
    if {[regexp {^sg13g2_(buf|inv)_} [[[$iterm getInst] getMaster] getName]]} {
      move_onto [$iterm getInst] [load_point $iterm]
    }
  }
}

# PARTS BY LOCATION
# Loads are cut in two, in proportion to the copies on each side, along
# whichever axis leaves the two sides closer to their centroids, and each
# side is cut again.
proc spread {points} {
  set centre [centroid $points]
  tcl::mathop::+ 0 {*}[lmap point $points { distance $point $centre }]
}

proc split_loads {loads parts} {
  if {$parts <= 1 || [llength $loads] <= 1} { return [list $loads] }
  set first [expr {$parts / 2}]
  set cut [expr {max(1, min([llength $loads] - 1, round(double([llength $loads]) * $first / $parts)))}]
  set best ""
  foreach axis {1 2} {
    set points [lsort -integer -index $axis [lmap iterm $loads { list $iterm {*}[load_point $iterm] }]]
    set low [lrange $points 0 [expr {$cut - 1}]]
    set high [lrange $points $cut end]
    set cost [expr {[spread [lmap point $low { lrange $point 1 2 }]] + [spread [lmap point $high { lrange $point 1 2 }]]}]
    if {$best eq "" || $cost < $best} {
      set best $cost
      set low_loads [lmap point $low { lindex $point 0 }]
      set high_loads [lmap point $high { lindex $point 0 }]
    }
  }
  concat [split_loads $low_loads $first] [split_loads $high_loads [expr {$parts - $first}]]
}

# A load that is an inverter or a buffer weighs as many loads as it drives.
proc load_weight {iterm} {
  set load [$iterm getInst]
  if {![regexp {^sg13g2_(buf|inv)_} [[$load getMaster] getName]]} { return 1 }
  set weight 0
  foreach output [$load getITerms] {
    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { incr weight [llength [copy_sinks [$output getNet]]] }
  }
  expr {max(1, $weight)}
}

# The parts are then made compact: each load goes to the nearest part
# centre that has room for it, nearest pairs first, and the centres move to
# their parts' centroids, until nothing changes.
proc part_loads {loads parts capacity} {
  # No part is left without a load, so that every part has a centre.
  set parts [expr {min($parts, [llength $loads])}]
  set centres [lmap part [split_loads $loads $parts] { centroid [lmap iterm $part { load_point $iterm }] }]
  set weights [lmap iterm $loads { load_weight $iterm }]
  for {set round 0} {$round < 20} {incr round} {
    set pairs {}
    for {set index 0} {$index < [llength $loads]} {incr index} {
      set point [load_point [lindex $loads $index]]
      for {set part 0} {$part < $parts} {incr part} {
        lappend pairs [list [distance $point [lindex $centres $part]] $index $part]
      }
    }
    set room [lrepeat $parts $capacity]
    set owner [lrepeat [llength $loads] -1]
    foreach pair [lsort -integer -index 0 [lsort -integer -index 1 $pairs]] {
      lassign $pair gap index part
      set weight [lindex $weights $index]
      if {[lindex $owner $index] >= 0 || [lindex $room $part] < $weight} continue
      lset owner $index $part
      lset room $part [expr {[lindex $room $part] - $weight}]
    }
    if {[lsearch -exact $owner -1] >= 0} { return {} }
    set result [lrepeat $parts {}]
    foreach iterm $loads part $owner {
      lset result $part [concat [lindex $result $part] [list $iterm]]
    }
    set moved_centres [lmap part $result centre $centres {
      expr {[llength $part] ? [centroid [lmap iterm $part { load_point $iterm }]] : $centre}
    }]
    if {$moved_centres eq $centres} break
    set centres $moved_centres
  }
  set nonempty {}
  foreach part $result {
    if {[llength $part]} { lappend nonempty $part }
  }
  return $nonempty
}

# The channel fences hold the memories' own registers on their own clock
# trees, and the macros hold no rows, so a copy whose loads lie there
# stands at the nearest point outside both.
proc inside {point box} {
  expr {[lindex $point 0] >= [lindex $box 0] && [lindex $point 0] <= [lindex $box 2] &&
        [lindex $point 1] >= [lindex $box 1] && [lindex $point 1] <= [lindex $box 3]}
}

proc obstacles {} {
  if {[info exists ::copy_obstacles]} { return $::copy_obstacles }
  set block [ord::get_db_block]
  set boxes {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq "BLOCK"} {
      set box [$inst getBBox]
      lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  foreach region [$block getRegions] {
    foreach box [$region getBoundaries] {
      lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  set ::copy_obstacles $boxes
}

proc outside_obstacles {point} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set core_box [list [$core xMin] [$core yMin] [$core xMax] [$core yMax]]
  set margin [expr {4 * [[[lindex [$block getRows] 0] getSite] getHeight]}]
  set blocked 0
  foreach box [obstacles] {
    if {[inside $point $box]} { set blocked 1 }
  }
  if {!$blocked} { return $point }

  # In the stacked floorplan a point in or at a channel fence leaves by the
  # channel's end at the die edge, so that the copy's wires stay out of the
  # middle gap, whose nets set the global route's margin.
  if {[info exists ::env(MACRO_ROWS)] && $::env(MACRO_ROWS) eq "stacks"} {
    foreach region [$block getRegions] {
      foreach box [$region getBoundaries] {
        set zone [list [$box xMin] [expr {[$box yMin] - $margin}] [$box xMax] [expr {[$box yMax] + $margin}]]
        if {![inside $point $zone]} continue
        if {([$box xMin] + [$box xMax]) / 2 < ([$core xMin] + [$core xMax]) / 2} {
          set end [list [expr {max([$core xMin], [$box xMin] - $margin)}] [lindex $point 1]]
        } else {
          set end [list [expr {min([$core xMax], [$box xMax] + $margin)}] [lindex $point 1]]
        }
        set clear 1
        foreach other [obstacles] {
          if {[inside $end $other]} { set clear 0 }
        }
        if {$clear} { return $end }
      }
    }
  }
  set best ""
  foreach box [obstacles] {
    lassign $box x0 y0 x1 y1
    lassign $point x y
    foreach candidate [list [list [expr {$x0 - $margin}] $y] [list [expr {$x1 + $margin}] $y] \
        [list $x [expr {$y0 - $margin}]] [list $x [expr {$y1 + $margin}]]] {
      if {![inside $candidate $core_box]} continue
      set clear 1
      foreach other [obstacles] {
        if {[inside $candidate $other]} { set clear 0 }
      }
      if {$clear && ($best eq "" || [distance $candidate $point] < [distance $best $point])} { set best $candidate }
    }
  }
  if {$best eq ""} { utl::error FLW 941 "No room for a copy near $point." }
  return $best
}

proc move_onto {inst point} {
  set point [outside_obstacles $point]
  set master [$inst getMaster]
  $inst setLocation [expr {[lindex $point 0] - [$master getWidth] / 2}] [expr {[lindex $point 1] - [$master getHeight] / 2}]
  $inst setPlacementStatus PLACED
}

# An inverter on the register's output that alone drives more loads than
# the limit cannot go to one part. Its loads are parted by location among
# clones of it on the same input, so that the clones can be parted instead.
proc split_inverters {loads limit} {
  set block [ord::get_db_block]
  set result {}
  foreach iterm $loads {
    set inverter [$iterm getInst]
    set weight [load_weight $iterm]
    if {$weight <= $limit || ![string match sg13g2_inv_* [[$inverter getMaster] getName]]} {
      lappend result $iterm
      continue
    }
    set sinks {}
    foreach sink [[[$inverter findITerm Y] getNet] getITerms] {
      if {[$sink isInputSignal]} { lappend sinks $sink }
    }
    set count [expr {int(ceil(double($weight) / $limit))}]
    set capacity [expr {max(min($limit, int(ceil(1.25 * $weight / $count))),
      [tcl::mathfunc::max {*}[lmap sink $sinks { load_weight $sink }]])}]
    while {![llength [set parts [part_loads $sinks $count $capacity]]]} {
      if {$capacity < $limit} { incr capacity } else { incr count }
    }
    set parts [lsort -command {apply {{a b} {expr {[llength $b] - [llength $a]}}}} $parts]
    set number 0
    foreach part [lrange $parts 1 end] {
      incr number
      set name "[$inverter getName]_split$number"
      set clone [odb::dbInst_create $block [$inverter getMaster] $name]
      set output [odb::dbNet_create $block "${name}_y"]
      [$clone findITerm A] connect [$iterm getNet]
      [$clone findITerm Y] connect $output
      foreach sink $part {
        $sink disconnect
        $sink connect $output
      }
      move_onto $clone [loads_centroid $part]
      lappend result [$clone findITerm A]
      incr ::inverter_clones
    }
    unset -nocomplain ::load_points($iterm)
    move_onto $inverter [loads_centroid [lindex $parts 0]]
    lappend result $iterm
  }
  return $result
}

proc new_copy {inst number} {
  set block [ord::get_db_block]
  set name "[$inst getName]_placed$number"
  set copy [odb::dbInst_create $block [$inst getMaster] $name]
  set q [odb::dbNet_create $block "${name}_q"]
  foreach iterm [$inst getITerms] {
    set pin [[$iterm getMTerm] getName]
    if {[$iterm getNet] eq "NULL" || [[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
    switch $pin {
      Q { [$copy findITerm Q] connect $q }
      SCD { [$copy findITerm SCD] connect $q }
      default { [$copy findITerm $pin] connect [$iterm getNet] }
    }
  }
  $copy setOrient [$inst getOrient]
  return $copy
}

# REGISTERS
set registers {}
foreach inst [$block getInsts] {
  if {![string match sg13g2_*df* [[$inst getMaster] getName]]} continue
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getMTerm] getName] ne "Q"} {
      utl::error FLW 940 "[$inst getName] drives [[$iterm getMTerm] getName], which the copies do not follow."
    }
  }
  lappend registers $inst
}
set slacks {}
foreach inst $registers {
  dict set slacks $inst [worst_slack_of $inst]
}
proc rtl_register {inst} {
  regsub -all {\\?\[[^]]*\]} [lindex [split [$inst getName] $] 0] {} name
  regsub {_copy[0-9]*$} [string map {\\ {}} $name] {} name
  return $name
}

# Figures before any change, for the record.
source [file join [file dirname [file normalize [info script]]] copy_figures.tcl]
set record {}

# COPIES OF THE RTL
# A register named as a copy, and the register whose name its copies
# share, moves onto the centroid of its own loads. One whose loads weigh
# more than the limit is parted by location with new copies.
set copy_names {}
foreach inst $registers {
  if {[string match *_copy* [$inst getName]]} { dict set copy_names [rtl_register $inst] 1 }
}
set actions {}
set ::inverter_clones 0
set unbuffered 0
set moved 0
set added 0
foreach inst $registers {
  if {![dict exists $copy_names [rtl_register $inst]]} continue
  if {![llength [buffered_loads $inst]]} continue
  dict set record [$inst getName] [copy_figures $inst]
  incr unbuffered [unbuffer [list $inst]]
  set limit [expr {$load_limit - [fixed_loads $inst]}]
  set loads [split_inverters [movable_loads $inst] $limit]
  set weight [tcl::mathop::+ {*}[lmap iterm $loads { load_weight $iterm }]]
  set count [expr {int(ceil(double($weight) / $limit))}]
  set parts [list $loads]
  if {$count > 1} {
    set capacity [expr {max(min($limit, int(ceil(1.25 * $weight / $count))),
      [tcl::mathfunc::max {*}[lmap iterm $loads { load_weight $iterm }]])}]
    while {![llength [set parts [part_loads $loads $count $capacity]]]} {
      if {$capacity < $limit} { incr capacity } else { incr count }
    }
  }
  set members [list $inst]
  for {set number 1} {$number < [llength $parts]} {incr number} {
    set copy [new_copy $inst $number]
    lappend members $copy
    dict set record [$copy getName] [list 0 - -]
    lappend actions [list added [$inst getName] $copy "load count"]
    incr added
  }

  # The largest part stays with the register, the others go to the new copies.
  set parts [lsort -command {apply {{a b} {expr {[llength $b] - [llength $a]}}}} $parts]
  foreach member $members part $parts {
    set q [[$member findITerm Q] getNet]
    foreach iterm $part {
      if {[$iterm getNet] ne $q} {
        $iterm disconnect
        $iterm connect $q
      }
    }
    move_onto $member [loads_centroid $part]
    move_inverters $part
  }
  lappend actions [list moved [$inst getName] $inst "RTL copy"]
  incr moved
}

# COPIES FOR TIMING
# A register on a critical path whose loads fall into two parts more than
# 150 um apart keeps the part nearer to it and gets a copy on the other.
# Capture registers are left alone.
foreach inst $registers {
  if {[capture_register $inst]} continue
  if {[lsearch -exact -index 2 $actions $inst] >= 0} continue
  if {[dict get $slacks $inst] >= $critical_slack} continue
  set loads [buffered_loads $inst]
  if {[llength $loads] < 2} continue
  lassign [split_loads $loads 2] near far
  set near_centre [loads_centroid $near]
  set far_centre [loads_centroid $far]
  if {[distance $near_centre $far_centre] <= $near_limit} continue
  if {[distance [inst_centre $inst] $far_centre] < [distance [inst_centre $inst] $near_centre]} {
    lassign [list $far $near $far_centre $near_centre] near far near_centre far_centre
  }
  dict set record [$inst getName] [copy_figures $inst]
  incr unbuffered [unbuffer [list $inst]]
  lassign [split_loads [movable_loads $inst] 2] near far

  # Taking out the buffers can leave a single movable load, and no copy.
  if {![llength $far]} continue
  if {[distance [inst_centre $inst] [loads_centroid $far]] < [distance [inst_centre $inst] [loads_centroid $near]]} {
    lassign [list $far $near] near far
  }
  set far_centre [loads_centroid $far]
  set copy [new_copy $inst 1]
  set q [[$copy findITerm Q] getNet]
  foreach iterm $far {
    $iterm disconnect
    $iterm connect $q
  }
  move_onto $copy $far_centre
  move_inverters $far
  dict set record [$copy getName] [list 0 - -]
  lappend actions [list added [$inst getName] $copy "placed timing"] [list kept [$inst getName] $inst "placed timing"]
  incr added
}
global_connect

# RECORD
# Load count, distance to the loads' centroid and slack of every register
# touched, before the change, and its slack on the same placement after it.
# The placement checks add the figures after repair and legalization.
estimate_parasitics -placement
set out [open $::env(REPORTS_DIR)/3_place_copies.tsv w]
puts $out [join {action cause original register loads_before distance_before_um slack_before_ns slack_moved_ns} \t]
foreach action $actions {
  lassign $action kind original inst cause
  puts $out [join [list $kind $cause $original [$inst getName] {*}[dict get $record [$inst getName]] \
    [lindex [copy_figures $inst] 2]] \t]
}
close $out
unset_case_analysis [get_ports scan_en]
unset_case_analysis [get_ports test_mode]
puts "Copies: $moved copies of the RTL placed on their loads, $added copies added, $unbuffered buffers taken out, $::inverter_clones inverter clones added."
