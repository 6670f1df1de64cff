# Buffers, inverters and tie cells that repair adds join no group, so the
# detailed placer would push those that stand in a channel fence out of it,
# away from the cells that they serve. Each one inside a fence joins it. One
# that only links members of a fence or its macro joins it too, wherever it
# stands, and is first moved next to a pin of its nets.
set block [ord::get_db_block]
proc fence_of {inst} {
  if {[[$inst getMaster] getType] eq "BLOCK"} {
    foreach group [[ord::get_db_block] getGroups] {
      if {[string match "*_[lindex [split [$inst getName] ./] 0]" [$group getName]]} { return $group }
    }
    return NULL
  }
  $inst getGroup
}

# A chain of such cells joins link by link, so the search is repeated until
# a pass adds none.
set joined {}
set added 1
while {$added} {
  set added 0
  foreach inst [$block getInsts] {
    if {[$inst getGroup] ne "NULL" || [$inst isFixed]} continue
    if {![regexp {^sg13g2_(buf|inv|tie)} [[$inst getMaster] getName]]} continue
    lassign [$inst getLocation] x y
    set fence NULL
    foreach group [$block getGroups] {
      set region [$group getRegion]
      if {$region eq "NULL"} continue
      foreach box [$region getBoundaries] {
        if {$x >= [$box xMin] && $x < [$box xMax] && $y >= [$box yMin] && $y < [$box yMax]} { set fence $group }
      }
    }

    # A buffer elsewhere joins only if every other cell on its nets is of one fence.
    if {$fence eq "NULL"} {
      set fences {}
      set anchor {}
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
        if {[llength [$net getBTerms]]} { set fences {NULL NULL} }
        foreach other [$net getITerms] {
          if {[$other getInst] eq $inst} continue
          dict set fences [fence_of [$other getInst]] 1
          if {[[[$other getInst] getMaster] getType] eq "BLOCK"} {
            set anchor [lrange [$other getAvgXY] 1 2]
          } else {
            set anchor [[$other getInst] getLocation]
          }
        }
      }
      if {[dict size $fences] != 1 || [lindex [dict keys $fences] 0] eq "NULL" || ![llength $anchor]} continue
      set fence [lindex [dict keys $fences] 0]
      $inst setLocation {*}$anchor
    }
    $fence addInst $inst
    dict incr joined [$fence getName]
    incr added
  }
}
dict for {fence count} $joined { puts "Fence $fence: $count buffers, inverters and tie cells joined." }
