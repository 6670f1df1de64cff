# SCAN CHAINS
# Eight chains are stitched by location once global placement has ended, so
# the chain order never moves the functional placement. Until now each SCD
# reads its own flip-flop's Q. The clk registers are parted into eight strips
# from west to east, and each strip is walked in narrow columns, up one and
# down the next, so that a chain starts and ends at the south edge near the
# scan pins. The axi_clk registers run together at the end of the chain
# whose strip holds most of them, behind one lockup latch.
set chains 8
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDefUnits]
set core [$block getCoreArea]

# CLOCK OF EACH FLIP-FLOP
# Traced back through buffers, inverters and clock gates: behind the AXI
# clock gate it is axi_clk, at the clk port it is clk.
proc clock_domain {inst} {
  set net [[$inst findITerm CLK] getNet]
  for {set step 0} {$step < 64 && $net ne "NULL"} {incr step} {
    if {[llength [$net getBTerms]]} { return clk }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} break
    set gate [$driver getInst]
    if {[string match u_axi_clock.* [$gate getName]]} { return axi_clk }
    set master [[$gate getMaster] getName]
    if {[string match sg13g2_*lgcp* $master]} {
      set net [[$gate findITerm CLK] getNet]
    } elseif {[regexp {^sg13g2_(buf|inv)} $master]} {
      set net [[$gate findITerm A] getNet]
    } else {
      break
    }
  }
  utl::error FLW 932 "The clock of [$inst getName] comes from neither clk nor the AXI clock gate."
}

set flops {}
foreach inst [$block getInsts] {
  if {[string match sg13g2_sdf* [[$inst getMaster] getName]]} {
    lassign [$inst getLocation] x y
    lappend flops [list $inst $x $y [clock_domain $inst]]
  }
}
set count [llength $flops]
if {$count < $chains} { utl::error FLW 930 "Only $count scan flip-flops." }

# CHAIN LENGTHS
# Every chain holds count/8 flip-flops, one more for the first count%8.
set lengths {}
for {set chain 0} {$chain < $chains} {incr chain} {
  lappend lengths [expr {$count / $chains + ($chain < $count % $chains ? 1 : 0)}]
}
set flops [lsort -integer -index 1 $flops]
set axi_flops [lsearch -all -exact -inline -index 3 $flops axi_clk]
set clk_flops [lsearch -all -exact -inline -index 3 $flops clk]

# The axi_clk registers join the strip that holds their median in the
# west-to-east order of all flip-flops.
set axi_chain -1
if {[llength $axi_flops]} {
  set median [lindex $axi_flops [expr {[llength $axi_flops] / 2}] 0]
  set position [lsearch -exact -index 0 $flops $median]
  set start 0
  for {set chain 0} {$chain < $chains} {incr chain} {
    if {$position < $start + [lindex $lengths $chain]} { set axi_chain $chain; break }
    incr start [lindex $lengths $chain]
  }
  if {[llength $axi_flops] >= [lindex $lengths $axi_chain]} {
    utl::error FLW 933 "[llength $axi_flops] axi_clk flip-flops do not fit one chain."
  }
}

# WALK
# Columns balance the jump across a column against the step along it. The
# registers of a channel fence are taken in one run, west to east, where the
# walk reaches the top of its first column, so that a chain enters and
# leaves each channel once.
proc walk {strip} {
  set dbu [[ord::get_db_block] getDefUnits]
  set height [expr {double([[[ord::get_db_block] getCoreArea] dy]) / $dbu}]
  set width [expr {double([lindex $strip end 1] - [lindex $strip 0 1]) / $dbu}]
  set columns [expr {max(2, 2 * round(sqrt($width * [llength $strip] / 3.0 / $height) / 2))}]
  set fenced {}
  set open {}
  foreach flop $strip {
    if {[[lindex $flop 0] getGroup] ne "NULL"} { lappend fenced $flop } else { lappend open $flop }
  }
  set order {}
  for {set column 0} {$column < $columns} {incr column} {
    set part [lrange $open [expr {$column * [llength $open] / $columns}] [expr {($column + 1) * [llength $open] / $columns - 1}]]
    lappend order {*}[lsort -integer [expr {$column % 2 ? "-decreasing" : "-increasing"}] -index 2 $part]
    if {$column == 0} { lappend order {*}[lsort -integer -index 1 $fenced] }
  }
  lmap flop $order { lindex $flop 0 }
}

# A synchronizer's first stage samples a reset port, through the port's
# buffer or not, or a constant; a chain must not end there, or the stage
# would drive a port.
proc first_stage {inst} {
  set net [[$inst findITerm D] getNet]
  if {$net eq "NULL"} { return 0 }
  foreach bterm [$net getBTerms] { return 1 }
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} continue
    set master [[[$iterm getInst] getMaster] getName]
    if {[string match sg13g2_tie* $master]} { return 1 }
    if {[string match sg13g2_buf* $master]} {
      set input [[[$iterm getInst] findITerm A] getNet]
      if {$input ne "NULL" && [llength [$input getBTerms]]} { return 1 }
    }
  }
  return 0
}

set order {}
set next 0
for {set chain 0} {$chain < $chains} {incr chain} {
  set take [lindex $lengths $chain]
  if {$chain == $axi_chain} { set take [expr {$take - [llength $axi_flops]}] }
  set members [walk [lrange $clk_flops $next [expr {$next + $take - 1}]]]
  incr next $take
  if {$chain == $axi_chain} { lappend members {*}[walk $axi_flops] }

  # The last flip-flop trades places with the nearest earlier one of its
  # own clock that is no first stage.
  set last [expr {[llength $members] - 1}]
  set swap $last
  while {$swap > 0 && [first_stage [lindex $members $swap]]} { incr swap -1 }
  if {$swap < $last} {
    set held [lindex $members $last]
    lset members $last [lindex $members $swap]
    lset members $swap $held
  }
  lappend order $members
}
if {$next != [llength $clk_flops]} { utl::error FLW 934 "[expr {[llength $clk_flops] - $next}] clk flip-flops on no chain." }

# PORT BUFFERS
# The ports were buffered before the chains existed. A scan input keeps the
# buffer that it got, or gets one, and a scan output's buffer is moved from
# the tie cell that the RTL put there to the chain's last flip-flop.
set port_buffer [$db findMaster sg13g2_buf_4]
proc port_net {name} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} { utl::error FLW 931 "The port $name is missing." }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  return $net
}
proc near_port {inst name} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set box [[lindex [[$block findBTerm $name] getBPins] 0] getBBox]
  set x [expr {min(max([$box xMin], [$core xMin]), [$core xMax] - 10000)}]
  set y [expr {min(max([$box yMin], [$core yMin]), [$core yMax] - 10000)}]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}
proc remove_if_unloaded {net} {
  if {$net eq "NULL" || [llength [$net getBTerms]]} return
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} return
  }
  foreach iterm [$net getITerms] { odb::dbInst_destroy [$iterm getInst] }
  odb::dbNet_destroy $net
}

set index 0
set lockups 0
foreach members $order {
  set name "scan_in\[$index\]"
  set net [port_net $name]
  set buffer NULL
  foreach iterm [$net getITerms] {
    if {[regexp {^sg13g2_buf} [[[$iterm getInst] getMaster] getName]]} { set buffer [$iterm getInst] }
  }
  if {$buffer eq "NULL"} {
    set buffer [odb::dbInst_create $block $port_buffer "scan_in_buffer_$index"]
    near_port $buffer $name
    [$buffer findITerm A] connect $net
  }
  set previous [[$buffer findITerm X] getNet]
  if {$previous eq "NULL"} {
    set previous [odb::dbNet_create $block "scan_in_buffered_$index"]
    [$buffer findITerm X] connect $previous
  }

  # STITCH
  # Where the clock changes, a latch that is open while the launching clock
  # is low holds the bit for the half cycle that covers the skew between
  # the two trees.
  set previous_flop NULL
  foreach inst $members {
    if {$previous_flop ne "NULL" && [clock_domain $previous_flop] ne [clock_domain $inst]} {
      set latch [odb::dbInst_create $block [$db findMaster sg13g2_dllrq_1] "scan_lockup_$lockups"]
      set tie [odb::dbInst_create $block [$db findMaster sg13g2_tiehi] "scan_lockup_tie_$lockups"]
      set high [odb::dbNet_create $block "scan_lockup_high_$lockups"]
      set held [odb::dbNet_create $block "scan_lockup_q_$lockups"]
      [$tie findITerm L_HI] connect $high
      [$latch findITerm RESET_B] connect $high
      [$latch findITerm GATE_N] connect [[$previous_flop findITerm CLK] getNet]
      [$latch findITerm D] connect $previous
      [$latch findITerm Q] connect $held
      lassign [$previous_flop getLocation] x0 y0
      lassign [$inst getLocation] x1 y1
      foreach cell [list $latch $tie] {
        $cell setLocation [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}]
        $cell setPlacementStatus PLACED
      }
      puts [format "Scan: lockup latch %d in chain %d, %s (%s) to %s (%s)" $lockups $index \
        [$previous_flop getName] [clock_domain $previous_flop] [$inst getName] [clock_domain $inst]]
      set previous $held
      incr lockups
    }
    set scan_data [$inst findITerm SCD]
    $scan_data disconnect
    $scan_data connect $previous
    set previous [[$inst findITerm Q] getNet]
    set previous_flop $inst
  }

  # The chain's last output reaches scan_out through the port's buffer.
  set name "scan_out\[$index\]"
  set net [port_net $name]
  set buffer [$net getFirstOutput]
  if {$buffer ne "NULL" && [regexp {^sg13g2_buf} [[[$buffer getInst] getMaster] getName]]} {
    set buffer [$buffer getInst]
    set old [[$buffer findITerm A] getNet]
    [$buffer findITerm A] disconnect
    remove_if_unloaded $old
  } else {
    if {$buffer ne "NULL"} {
      set old $net
      [$block findBTerm $name] disconnect
      remove_if_unloaded $old
      set net [port_net $name]
    }
    set buffer [odb::dbInst_create $block $port_buffer "scan_out_buffer_$index"]
    near_port $buffer $name
    [$buffer findITerm X] connect $net
  }
  [$buffer findITerm A] connect $previous
  puts [format "Scan: chain %d has %d flip-flops, %s to %s" $index [llength $members] \
    [[lindex $members 0] getName] [[lindex $members end] getName]]
  incr index
}
puts "Scan: [llength $axi_flops] axi_clk flip-flops in chain $axi_chain, $lockups lockup latches."
