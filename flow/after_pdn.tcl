set flow_dir [file dirname [file normalize [info script]]]
# Both levels keep every rail stack (RAIL_STACKS = all), and sar_checker
# keeps cells out from under the strap pairs beside its middle gap.
# RAIL_STACKS = thinned drops stacks where the global route overflowed.
if {![info exists ::env(RAIL_STACKS)] || $::env(RAIL_STACKS) eq "thinned"} {
  source [file join $flow_dir rail_stacks.tcl]
} elseif {$::env(MACRO_ROWS) eq "stacks"} {
  source [file join $flow_dir strap_keepouts.tcl]
}
source [file join $flow_dir supply_check.tcl]
