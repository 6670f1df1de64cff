# REGISTER COPIES FROM PLACED TIMING
# Global placement puts a register between its data source and the centroid
# of all its loads, so a register with loads in distant places, or a copy
# whose loads the RTL chose by bit rather than by place, ends up far from
# some of them. Here the loads of each group of equal registers are parted
# by location, one part to each copy, and each copy is moved onto its part.
# A register on a critical path whose loads lie in two distant places gets
# one more copy. Timing is read in functional mode at the slow corner, with
# the flow's constraints and the placement's parasitics.
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDefUnits]
set load_limit 32
set near_limit [expr {150.0 * $dbu}]

# The placed slack under which a distant load group earns a copy. At global
# placement the worst paths of the arithmetic stages read 0.0 to 0.6 ns,
# and the routed ones keep about 0.5 ns, so a register whose paths have less
# than 15% of the period is one that a faster grade or an ECO would meet.
set critical_slack [expr {0.15 * 7.272}]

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

proc unbuffer {insts} {
  set buffers {}
  foreach inst $insts { lappend buffers {*}[output_buffers $inst] }
  if {[llength $buffers]} { remove_buffers {*}$buffers }
  return [llength $buffers]
}

# Registers are equal when their data inputs are the same function of the
# same nets: synthesis gives each copy a cone of its own, so the cones are
# compared gate by gate up to a few levels, and a net that a register, a
# port, a macro or a tie cell drives ends the comparison.
proc cone {net depth} {
  if {$net eq "NULL"} { return - }
  if {[info exists ::cone_memo($net,$depth)]} { return $::cone_memo($net,$depth) }
  set ::cone_memo($net,$depth) [cone_of $net $depth]
}

proc cone_of {net depth} {
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || $depth == 0} { return [$net getName] }
  set gate [$driver getInst]
  set master [$gate getMaster]
  if {[string match sg13g2_tie* [$master getName]]} { return [$master getName] }
  if {[$master getType] eq "BLOCK" || [regexp {^sg13g2_(s?df|dll|slgcp|lgcp)} [$master getName]]} {
    return [$net getName]
  }
  if {[string match sg13g2_buf_* [$master getName]]} {
    return [cone [[$gate findITerm A] getNet] $depth]
  }

  # Repair drives long wires through inverter pairs, which count as buffers.
  if {[string match sg13g2_inv_* [$master getName]]} {
    set inner [cone [[$gate findITerm A] getNet] $depth]
    if {[lindex $inner 0] eq "sg13g2_inv"} { return [lindex $inner 3] }
    return [list sg13g2_inv Y A $inner]
  }
  set inputs {}
  foreach iterm [$gate getITerms] {
    if {[$iterm isInputSignal]} { lappend inputs [[$iterm getMTerm] getName] [cone [$iterm getNet] [expr {$depth - 1}]] }
  }
  list [regsub {_[0-9]+$} [$master getName] {}] [[$driver getMTerm] getName] {*}$inputs
}

# A register that holds its value through gates of its own reads its own
# output, which is the same for every copy.
proc own_output {tree name} {
  if {$tree eq $name} { return own }
  if {[llength $tree] < 3} { return $tree }
  set result [lrange $tree 0 1]
  foreach {pin input} [lrange $tree 2 end] {
    lappend result $pin [own_output $input $name]
  }
  return $result
}

proc signature {inst} {
  set q [[$inst findITerm Q] getNet]
  set d [[$inst findITerm D] getNet]
  set driver [$d getFirstOutput]

  # A register that holds its value through a multiplexer from its own
  # output compares the multiplexer's other inputs.
  if {$driver ne "NULL" && [string match sg13g2_mux2_* [[[$driver getInst] getMaster] getName]]} {
    set mux [$driver getInst]
    set data enabled
    foreach pin {A0 A1 S} {
      set net [[$mux findITerm $pin] getNet]
      lappend data $pin [expr {$net eq $q ? "own" : [cone $net 10]}]
    }
  } else {
    set data [own_output [cone $d 10] [$q getName]]
  }
  set pins {}
  foreach pin {CLK RESET_B SCE} {
    set iterm [$inst findITerm $pin]
    lappend pins [expr {$iterm eq "NULL" ? "-" : [cone [$iterm getNet] 10]}]
  }
  list [regsub {_[0-9]+$} [[$inst getMaster] getName] {}] $data {*}$pins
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

proc mean_distance {inst loads} {
  if {![llength $loads]} { return 0 }
  distance [inst_centre $inst] [centroid [lmap iterm $loads { centre $iterm }]]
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
set groups {}
# Only copies of one RTL register are parted: the name without its copy
# number and indices must agree too.
proc rtl_register {inst} {
  regsub -all {\\?\[[^]]*\]} [lindex [split [$inst getName] $] 0] {} name
  regsub {_copy[0-9]*$} [string map {\\ {}} $name] {} name
  return $name
}

foreach inst $registers {
  dict lappend groups [list [rtl_register $inst] {*}[signature $inst]] $inst
}

# Figures before any change, for the record.
source [file join [file dirname [file normalize [info script]]] copy_figures.tcl]
set record {}

# COPIES OF THE RTL
# Groups that hold a register named as a copy are parted by location. Loads
# beyond 32 a copy bring new copies.
set actions {}
set unbuffered 0
set moved 0
set added 0
dict for {key members} $groups {
  if {[llength $members] < 2} continue
  if {![llength [lsearch -all -inline -glob [lmap inst $members { $inst getName }] *_copy*]]} continue
  set members [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $members]
  foreach inst $members {
    dict set record [$inst getName] [copy_figures $inst]
  }
  incr unbuffered [unbuffer $members]
  set loads {}
  foreach inst $members {
    lappend loads {*}[movable_loads $inst]
  }
  set weight [tcl::mathop::+ {*}[lmap iterm $loads { load_weight $iterm }]]
  set count [expr {max([llength $members], int(ceil(double($weight) / $load_limit)))}]
  # Wider parts, then more copies, where loads of uneven weight do not fit.
  set capacity [expr {max(min($load_limit, int(ceil(1.25 * $weight / $count))),
    [tcl::mathfunc::max {*}[lmap iterm $loads { load_weight $iterm }]])}]
  while {![llength [set parts [part_loads $loads $count $capacity]]]} {
    if {$capacity < $load_limit} { incr capacity } else { incr count }
  }
  set original [lindex $members 0]
  for {set number 1} {[llength $members] < $count} {incr number} {
    set copy [new_copy $original $number]
    lappend members $copy
    dict set record [$copy getName] [list 0 - -]
    lappend actions [list added [$original getName] $copy "load count"]
    incr added
  }

  # Each part goes to the copy nearest its centroid, the largest parts first.
  set free $members
  foreach part [lsort -command {apply {{a b} {expr {[llength $b] - [llength $a]}}}} $parts] {
    set target [centroid [lmap iterm $part { load_point $iterm }]]
    set best ""
    foreach inst $free {
      set gap [distance [inst_centre $inst] $target]
      if {$best eq "" || $gap < $best_gap} {
        set best $inst
        set best_gap $gap
      }
    }
    set free [lsearch -all -inline -not -exact $free $best]
    set q [[$best findITerm Q] getNet]
    foreach iterm $part {
      if {[$iterm getNet] ne $q} {
        $iterm disconnect
        $iterm connect $q
      }
    }
    move_onto $best $target
    move_inverters $part
    if {[lsearch -exact -index 2 $actions $best] < 0} {
      lappend actions [list moved [$original getName] $best "RTL copy"]
    }
    incr moved
  }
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
  set near_centre [centroid [lmap iterm $near { load_point $iterm }]]
  set far_centre [centroid [lmap iterm $far { load_point $iterm }]]
  if {[distance $near_centre $far_centre] <= $near_limit} continue
  if {[distance [inst_centre $inst] $far_centre] < [distance [inst_centre $inst] $near_centre]} {
    lassign [list $far $near $far_centre $near_centre] near far near_centre far_centre
  }
  dict set record [$inst getName] [copy_figures $inst]
  incr unbuffered [unbuffer [list $inst]]
  lassign [split_loads [movable_loads $inst] 2] near far
  if {[distance [inst_centre $inst] [centroid [lmap iterm $far { load_point $iterm }]]] <
      [distance [inst_centre $inst] [centroid [lmap iterm $near { load_point $iterm }]]]} {
    lassign [list $far $near] near far
  }
  set far_centre [centroid [lmap iterm $far { load_point $iterm }]]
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
puts "Copies: $moved copies of the RTL placed on their loads, $added copies added, $unbuffered buffers taken out."
