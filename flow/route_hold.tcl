# HOLD ON THE EXTRACTED LAYOUT
# The global-route estimate gives the memories' write inputs slower edges
# than extraction does, and a memory's hold time grows as its input edge
# sharpens, so up to 0.09 ns of the margin at those pins went once the
# layout was routed. Hold is repaired again here on the extraction, read at
# each corner as sign-off reads it, and the changed nets are routed again.
# The design rules are repaired first on the same extraction, because no
# later step checks the slew of a net that this repair lengthens.
source [file join [file dirname [file normalize [info script]]] fence_legalize.tcl]
set block [ord::get_db_block]
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/5_2_route.spef
read_corner_parasitics $::env(RESULTS_DIR)/5_2_route.spef

# The stage's figures are those before this repair.
set ::stage_name 5_2_route
source [file join [file dirname [file normalize [info script]]] stage_report.tcl]

# REPAIR
proc cell_state {inst} { list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient] }
set before {}
foreach inst [$block getInsts] { dict set before [$inst getName] [cell_state $inst] }

set tool_args [expr {[info exists ::env(ROUTED_HOLD_TOOL_ARGS)] ? $::env(ROUTED_HOLD_TOOL_ARGS) : ""}]
global_route -start_incremental
repair_design
repair_timing -hold -hold_margin $::env(ROUTED_HOLD_MARGIN) {*}$tool_args -verbose
detailed_placement

# ROUTES OF CHANGED CELLS
set nets {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [dict get $before $name] eq [cell_state $inst]} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial]} continue
    dict set nets [$net getName] $net
  }
}
foreach net [dict values $nets] {
  if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
}
global_route -end_incremental
puts "Routed hold: [dict size $nets] nets of new, moved or resized cells routed again"
detailed_route -output_drc $::env(REPORTS_DIR)/5_route_hold_drc.rpt -verbose 0
