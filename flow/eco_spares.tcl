# METAL-ONLY ECO
# The change file connects spare cells into the routed layout. Only the nets
# whose pins changed are routed again, and no cell is added, moved or
# resized, so the base layers stay as they are. The result is written as the
# fill stage of its own variant, which the stock flow's final report and GDS
# steps then take up.
set flow_dir [file dirname [file normalize [info script]]]
read_db $::env(ECO_SOURCE)
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set cells_before [llength [$block getInsts]]
source [file join $flow_dir fastroute.tcl]

global_route -start_incremental

# CHANGE COMMANDS
# eco_spare KIND near INSTANCE {PIN NET ...} takes the free spare of that
# kind nearest the instance, off its tie cells, onto the nets given.
# eco_connect INSTANCE PIN NET moves any pin onto a net, which is made if it
# does not exist. Every net that gains or loses a pin is routed again.
set ::eco_touched {}
set ::eco_spares_used {}

proc eco_connect {instance pin net_name} {
  set block [ord::get_db_block]
  set inst [$block findInst $instance]
  if {$inst eq "NULL"} { utl::error FLW 1010 "ECO: no instance $instance." }
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} { utl::error FLW 1011 "ECO: $instance has no pin $pin." }
  # Only a name of the change's own (eco_*) makes a new net, so that a
  # mistyped existing net stops the run.
  set net [$block findNet $net_name]
  if {$net eq "NULL" && [string match eco_* $net_name]} { set net [odb::dbNet_create $block $net_name] }
  if {$net eq "NULL"} { utl::error FLW 1016 "ECO: no net $net_name." }
  set old [$iterm getNet]

  # dont_touch on the spare and its tie nets, or on a port net, is lifted
  # for the edit and set again after it.
  set held {}
  foreach object [list $inst $net $old] {
    if {$object ne "NULL" && [$object isDoNotTouch]} {
      lappend held $object
      $object setDoNotTouch 0
    }
  }
  $iterm disconnect
  $iterm connect $net
  foreach object $held { $object setDoNotTouch 1 }

  foreach changed [list $old $net] {
    if {$changed ne "NULL"} { dict set ::eco_touched [$changed getName] $changed }
  }
  puts [format "ECO: %s/%s from %s to %s" $instance $pin [expr {$old eq "NULL" ? "nothing" : [$old getName]}] $net_name]
}

proc eco_spare {kind near instance pin_nets} {
  set block [ord::get_db_block]
  set anchor [$block findInst $instance]
  if {$anchor eq "NULL"} { utl::error FLW 1012 "ECO: no instance $instance." }
  set box [$anchor getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]

  # A spare is free while every input still hangs on a tie cell.
  set best NULL
  foreach inst [$block getInsts] {
    if {![regexp "^spare_\[0-9\]+_${kind}\[0-9\]+\$" [$inst getName]]} continue
    set free 1
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] in {POWER GROUND}} continue
      set net [$iterm getNet]
      if {[[$iterm getMTerm] getIoType] eq "OUTPUT"} {
        if {$net ne "NULL"} { set free 0 }
        continue
      }
      set driver [expr {$net eq "NULL" ? "NULL" : [$net getFirstOutput]}]
      if {$driver eq "NULL" || ![string match sg13g2_tie* [[[$driver getInst] getMaster] getName]]} { set free 0 }
    }
    if {!$free} continue
    set spare_box [$inst getBBox]
    set distance [expr {abs(([$spare_box xMin] + [$spare_box xMax]) / 2 - $x) + abs(([$spare_box yMin] + [$spare_box yMax]) / 2 - $y)}]
    if {$best eq "NULL" || $distance < $best_distance} {
      set best $inst
      set best_distance $distance
    }
  }
  if {$best eq "NULL"} { utl::error FLW 1013 "ECO: no free spare $kind is left." }
  set distance_um [expr {double($best_distance) / [$block getDefUnits]}]
  puts [format "ECO: %s (%s) for %s, %.1f um away" [$best getName] [[$best getMaster] getName] $instance $distance_um]
  lappend ::eco_spares_used [list [$best getName] [[$best getMaster] getName] $instance [format %.1f $distance_um]]
  foreach {pin net} $pin_nets { eco_connect [$best getName] $pin $net }
  return [$best getName]
}

source $::env(ECO_CHANGES)

# ROUTING
# The touched nets lose their wires and get new guides and wires. The tie
# nets that gave up a pin are among them.
foreach net [dict values $::eco_touched] {
  set wire [$net getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
puts "ECO: [dict size $::eco_touched] nets to route again: [join [dict keys $::eco_touched] {, }]"
global_route -end_incremental
detailed_route -output_drc $::env(REPORTS_DIR)/6_0_eco_drc.rpt -verbose 1

if {[llength [$block getInsts]] != $cells_before} {
  utl::error FLW 1014 "ECO: the layout had $cells_before cells and has [llength [$block getInsts]], so it is no longer metal-only."
}
foreach net [dict values $::eco_touched] {
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1 && [$net getWire] eq "NULL"} {
    utl::error FLW 1015 "ECO: net [$net getName] has no wire."
  }
}
# SPARES USED
# Distance is along the routing axes, between cell centres, as the spare
# check measures it.
set record [open $::env(REPORTS_DIR)/6_0_eco_spares.tsv w]
puts $record "spare\tcell\tnear\tdistance_um"
foreach row $::eco_spares_used { puts $record [join $row "\t"] }
close $record

write_db $::env(RESULTS_DIR)/6_1_fill.odb
