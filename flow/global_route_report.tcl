# POWER RECOVERY
# With GLOBAL_ROUTE_RECOVER_POWER set, cells on paths with slack to spare are
# sized down on the stage's estimate, which takes the fitted wire values, as
# long as GLOBAL_ROUTE_RECOVER_MARGIN of setup slack stays. The first route
# is over by then, and the resized cells are routed again incrementally.
if {[info exists ::env(GLOBAL_ROUTE_RECOVER_POWER)] && $::env(GLOBAL_ROUTE_RECOVER_POWER) ne ""} {
  estimate_parasitics -global_routing
  global_route -start_incremental
  repair_timing -recover_power $::env(GLOBAL_ROUTE_RECOVER_POWER) -setup_margin $::env(GLOBAL_ROUTE_RECOVER_MARGIN) -verbose
  detailed_placement
  global_route -end_incremental
}

# SLEW AFTER HOLD REPAIR
# Hold repair is the stage's last change, and the routes of its buffers are
# not checked for slew again. One such buffer (sg13g2_buf_1) was routed
# around the north-east stack to a memory input and reached 1.9 ns of slew,
# so the design rules are repaired once more on the global routes.
estimate_parasitics -global_routing
repair_design_helper
global_route -start_incremental
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing
write_guides $::env(RESULTS_DIR)/route.guide

set ::stage_name 5_1_grt
source [file join [file dirname [file normalize [info script]]] stage_report.tcl]
