proc emit {file args} { puts $file [join $args \t] }
proc ns {seconds} { format %.6f [sta::time_sta_ui $seconds] }

if {[catch {

set_thread_count 2

# LIBRARIES AND LAYOUT
define_corners {*}$::env(CORNERS)
foreach corner $::env(CORNERS) {
  foreach library $::env([string toupper $corner]_LIB_FILES) { read_liberty -corner $corner $library }
}
read_db $::env(CORRELATION_DB)

# CONSTRAINTS
# The constraints source their files from the project's root, so the
# session runs there.
set ::clock_tree_built 1
read_sdc $::env(CORRELATION_SDC)
set_propagated_clock [all_clocks]

# PARASITICS
# The estimate takes its wire values in the order that the global-route
# stage loads them. The sign-off's SPEF already carries the slow corner's
# capacitance factor in its unit, so it is read for that corner alone.
if {$::env(CORRELATION_SPEF) eq ""} {
  source $::env(LAYER_PARASITICS_FILE)
  set parasitics "global routes, [file tail $::env(LAYER_PARASITICS_FILE)]"
  if {$::env(GLOBAL_ROUTE_FITTED_RC) == 1} {
    source $::env(CORRELATION_FITTED_FILE)
    append parasitics ", [file tail $::env(CORRELATION_FITTED_FILE)]"
  }
  estimate_parasitics -global_routing
} else {
  read_spef -corner $::env(CORRELATION_CORNER) $::env(CORRELATION_SPEF)
  set parasitics $::env(CORRELATION_SPEF)
}

# Every driver with a load must carry parasitics, so that a SPEF of another
# layout fails here rather than timing nets without wires.
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [split [sta::redirect_string_end] \n]
set listing ""
set bare {}
foreach line $annotation {
  if {[regexp {^Found (\d+) (unannotated|partially unannotated) drivers\.$} $line -> count listing]} {
    if {$listing eq "partially unannotated" && $count > 0} { error "parasitics: $count drivers are partly annotated" }
    continue
  }
  set name [string trim $line]
  if {$name eq ""} continue
  if {$listing ne "unannotated"} { error "parasitics: annotation report not understood at '$line'" }
  set driver [get_pins -quiet $name]
  if {![llength $driver]} { set driver [get_ports -quiet $name] }
  if {![llength $driver]} { error "parasitics: no pin or port $name" }
  set net [get_nets -quiet -of_objects $driver]
  if {[llength $net] && [llength [get_pins -quiet -of_objects $net]] + [llength [get_ports -quiet -of_objects $net]] > 1} {
    lappend bare $name
  }
}
if {$listing eq ""} { error "parasitics: annotation report not understood" }
if {[llength $bare]} { error "parasitics: [llength $bare] loaded drivers have none, first [lrange $bare 0 4]" }

# ENDPOINTS
# The wire files above loop over a variable named corner, so the timed
# corner is set only here. Recovery checks fall in the asynchronous group,
# not in the clock's.
set corner $::env(CORRELATION_CORNER)
set group $::env(CORRELATION_CLOCK)
set out [open $::env(CORRELATION_OUT).part w]
emit $out # layout $::env(CORRELATION_DB)
emit $out # constraints $::env(CORRELATION_SDC)
emit $out # parasitics $parasitics
emit $out # corner $corner
emit $out # group $group
emit $out # worst_ns [format %.4f [worst_slack -max -scene $corner]]
emit $out # tns_ns [format %.4f [total_negative_slack -max -scene $corner]]
emit $out endpoint kind slack_ns
set ends [find_timing_paths -path_delay max -scene $corner -path_group $group -group_path_count 10000000 \
  -endpoint_path_count 1]
foreach end $ends {
  set clock [get_property $end endpoint_clock]
  if {$clock eq "" || [get_name $clock] ne $group} { error "path group $group holds a path to another clock" }
  set kind [expr {[$end is_latch_check] ? "latch" : [$end is_check] ? "check" : [$end is_output_delay] ? "output" : "other"}]
  emit $out [get_full_name [get_property $end endpoint]] $kind [ns [$end slack]]
}
close $out
if {![llength $ends]} { error "no path in group $group at $corner" }
file rename -force $::env(CORRELATION_OUT).part $::env(CORRELATION_OUT)

} message]} {
  puts "grt correlation: $message"
  puts $::errorInfo
  exit 1
}
puts "grt correlation: [llength $ends] endpoints in $::env(CORRELATION_OUT)"
