# Crowding Metal2 slows detailed routing most, so it keeps the largest reserve.
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.15
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# METAL2 RESERVE WHERE CELLS STAND
# The Metal2 reserve is kept for the cells' pin access, so it applies only to
# gcells that hold a row. The gaps and funnels beside and below the north
# stacks hold none, and their Metal2 gets the reserve of Metal4. The router's
# gcells are 15 Metal2 tracks square from the origin, and it rounds capacity
# down after each cut: 0.58 on top of 0.15 leaves 5 of a gcell's 15 tracks, as
# 0.65 alone does, where 1 - 0.35 / 0.85 would leave 4.
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set gcell [expr {15 * [[[ord::get_db_tech] findLayer Metal2] getPitch]}]
set held {}
foreach row [$block getRows] {
  set box [$row getBBox]
  for {set j [expr {[$box yMin] / $gcell}]} {$j <= ([$box yMax] - 1) / $gcell} {incr j} {
    for {set i [expr {[$box xMin] / $gcell}]} {$i <= ([$box xMax] - 1) / $gcell} {incr i} { dict set held $j $i 1 }
  }
}

# One region for each run of held gcells along a gcell row.
set_global_routing_layer_adjustment Metal2 0.15
set regions 0
foreach j [lsort -integer [dict keys $held]] {
  set start -1
  set last -2
  foreach i [concat [lsort -integer [dict keys [dict get $held $j]]] -1] {
    if {$i == $last + 1} {
      set last $i
      continue
    }
    if {$start >= 0} {
      set_global_routing_region_adjustment [list [expr {double($start * $gcell) / $dbu}] [expr {double($j * $gcell) / $dbu}] \
        [expr {double(($last + 1) * $gcell - 1) / $dbu}] [expr {double(($j + 1) * $gcell - 1) / $dbu}]] \
        -layer Metal2 -adjustment 0.58
      incr regions
    }
    set start $i
    set last $i
  }
}
puts "Routing: Metal2 reserve over $regions runs of gcells that hold rows."
