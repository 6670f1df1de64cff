set flow_dir [file dirname [file normalize [info script]]]
# sar_checker thins the rail stacks where the global route overflowed; the
# derivative keeps every stack (RAIL_STACKS = all).
if {![info exists ::env(RAIL_STACKS)] || $::env(RAIL_STACKS) eq "thinned"} {
  source [file join $flow_dir rail_stacks.tcl]
} elseif {$::env(MACRO_ROWS) eq "stacks"} {
  source [file join $flow_dir strap_keepouts.tcl]
}
source [file join $flow_dir supply_check.tcl]
