# OPERAND ZONES
# The multiplier operands fan out into the densest vertical wiring of the
# band: the Hermitian unit's operand multiplexers, which take every bit of
# the eight input slots, and channel B's step products, which take the held
# vector. Under the cells that these registers feed, in their box and a
# 60 um margin, the rails join every second strap pair, so that whole
# columns are free for vertical wires. The grid must still be whole.
set flow_dir [file dirname [file normalize [info script]]]
source [file join $flow_dir operands.tcl]
source [file join $flow_dir rail_vias.tcl]
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set margin [expr {round(60.0 * $dbu)}]
foreach {label pattern} {
  "Hermitian operands" u_input.g_slot*
  "channel B step operands" u_chan_b.b_vec_*
} {
  set cells [operand_cells $pattern]

  # The box holds the middle 90% of the cells each way, so that a few cells
  # placed far off do not stretch it.
  set xs {}
  set ys {}
  foreach inst $cells {
    set box [$inst getBBox]
    lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
    lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  set xs [lsort -integer $xs]
  set ys [lsort -integer $ys]
  set count [llength $xs]
  set low [expr {$count / 20}]
  set high [expr {$count - 1 - $count / 20}]
  thin_rail_stacks "$label ([llength $cells] cells)" columns [expr {[lindex $xs $low] - $margin}] \
    [expr {[lindex $ys $low] - $margin}] [expr {[lindex $xs $high] + $margin}] [expr {[lindex $ys $high] + $margin}]

  # The Hermitian multiplexers stand densest in the middle half of them each
  # way, and the last track of overflow came back there on a kept pair in
  # revision 2.1. In that box and 20 um round it the rails keep no stack.
  if {$pattern eq "u_input.g_slot*"} {
    set inner [expr {round(20.0 * $dbu)}]
    set quarter [expr {$count / 4}]
    set three_quarters [expr {3 * $count / 4}]
    thin_rail_stacks "$label, densest half" none [expr {[lindex $xs $quarter] - $inner}] [expr {[lindex $ys $quarter] - $inner}] \
      [expr {[lindex $xs $three_quarters] + $inner}] [expr {[lindex $ys $three_quarters] + $inner}]
  }
}
foreach net {VDD VSS} { check_power_grid -net $net -floorplanning }
