proc setting {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} { utl::error FLW 990 "Setting $name is missing." }
  return $::env($name)
}
proc optional {name} { expr {[info exists ::env($name)] ? $::env($name) : ""} }

set out_dir [setting POWER_OUT]
file mkdir $out_dir

# LIBRARIES AND LAYOUT
foreach library [setting POWER_LIBERTY] { read_liberty $library }
if {[optional POWER_ODB] ne ""} {
  read_db $::env(POWER_ODB)
} else {
  foreach lef [setting POWER_LEFS] { read_lef $lef }
  read_def [setting POWER_DEF]
}
if {[optional POWER_SDC] ne ""} { read_sdc $::env(POWER_SDC) }

# Before the tree a clock port's net reaches every register, and the slew
# estimated on it would swamp the registers' internal power. Its loads are
# given the slew that the tree is to reach instead (POWER_CLOCK_SLEW, ns).
set block [ord::get_db_block]
set untreed {}
foreach name [expr {[optional POWER_CLOCK_PORTS] eq "" ? "clk" : $::env(POWER_CLOCK_PORTS)}] {
  set port [$block findBTerm $name]
  if {$port eq "NULL"} { utl::error FLW 994 "No clock port $name." }
  set net [$port getNet]
  if {$net eq "NULL" || [$net getITermCount] <= 100} continue
  lappend untreed $name
  set loads [get_pins -of_objects [get_nets [$net getName]] -filter "direction == input"]
  set_assigned_transition [expr {[optional POWER_CLOCK_SLEW] eq "" ? 0.1 : $::env(POWER_CLOCK_SLEW)}] $loads
}
if {[llength [all_clocks]] && ![llength $untreed]} { set_propagated_clock [all_clocks] }

# PARASITICS
# Extracted parasitics name nested instances with escaped dividers, so they
# are read with the file's own divider.
set spef [optional POWER_SPEF]
if {$spef ne ""} {
  set spef_file [open $spef]
  set divider /
  while {[gets $spef_file line] >= 0} {
    if {[regexp {^\*DIVIDER\s+(\S)} $line -> divider]} break
  }
  close $spef_file
  sta::set_path_divider $divider
  read_spef $spef
  sta::set_path_divider /
  set parasitics "extracted, $spef"
} else {
  # Estimated wires leave out coupling, vias and the router's detours. Before
  # the tree the clock network is the clock gates alone, and the port's net
  # belongs to no instance, so the tree's power is missing altogether.
  if {[optional POWER_LAYER_RC] ne ""} { source $::env(POWER_LAYER_RC) }
  set estimate [expr {[optional POWER_PARASITICS] eq "" ? "placement" : $::env(POWER_PARASITICS)}]
  if {$estimate ni {placement global_routing}} { utl::error FLW 991 "POWER_PARASITICS is placement or global_routing, not $estimate." }
  if {$estimate eq "global_routing"} { read_guides [setting POWER_GUIDES] }
  estimate_parasitics -$estimate
  set parasitics "estimated from $estimate"
}

# ACTIVITY
# The file fills ::so::activity and applies it to every pin and input port
# whose name it holds, as in the sign-off's power check. A file of another
# netlist annotates only the pins whose names are also in this layout, and
# the others take the activity that the timer propagates to them. The kit's
# memory Liberty times read data from the clock edge, and the timer then
# sets aside the file's activity on the read data and on the capture
# registers' D pins (about 0.25% less power than the sign-off).
# POWER_DEFAULT_ACTIVITY=1 lets the file be left out: the inputs then take
# the timer's default activity, which propagates through the logic as in the
# drop analysis without a workload. A file given with it is sourced as it
# stands, to hold a few pins at an activity of its own.
namespace eval ::so {}
set default_activity [expr {[optional POWER_DEFAULT_ACTIVITY] eq "1"}]
if {$default_activity} {
  if {[optional POWER_ACTIVITY] ne ""} { source $::env(POWER_ACTIVITY) }
} else {
  source [setting POWER_ACTIVITY]
  if {![array exists ::so::activity] || [array size ::so::activity] == 0} {
    utl::error FLW 992 "No activity in $::env(POWER_ACTIVITY)."
  }
}

# INSTANCES
set table [open $out_dir/instances.tsv w]
set missing [open $out_dir/no_activity.txt w]
puts $table [join {instance cell internal_w switching_w leakage_w total_w} \t]
set pins 0
set origins {}
set totals {0.0 0.0 0.0 0.0}
foreach instance [sta::network_leaf_instances] {
  set power [sta::instance_power $instance [sta::cmd_scene]]
  puts $table [join [list [string map {\\ {}} [get_full_name $instance]] [get_property $instance ref_name] {*}$power] \t]
  set totals [lmap sum $totals part $power { expr {$sum + $part} }]
  if {[$instance liberty_cell] eq "NULL"} continue
  foreach pin [get_pins -quiet -of_objects $instance] {
    if {[$pin is_pwr_gnd] || [$pin net] eq "NULL"} continue
    incr pins
    set origin [lindex [get_property $pin activity] 2]
    dict incr origins $origin
    if {$origin ne "user"} { puts $missing "[get_full_name $pin] $origin" }
  }
}
close $table
close $missing

# PROPAGATED ACTIVITY
# Written in the workload file's form, in transitions a second, so that the
# breakdown reads the default activity as it reads a workload.
if {$default_activity} {
  set stream [open $out_dir/activity.tcl w]
  foreach object [concat [get_ports *] [get_pins -hierarchical *]] {
    if {[get_property $object direction] ni {input output bidirect}} continue
    lassign [get_property $object activity] density duty
    set name [string map {\\ {} / . [ \\[ ] \\] $ \\$} [get_full_name $object]]
    puts $stream "set \"::so::activity($name)\" {$density $duty}"
  }
  close $stream
}

# SUMMARY
# The groups come from the timer's own power report, in watts. Its clock
# group holds the clock network only where the constraints define the clocks.
report_power -digits 8 > $out_dir/power.rpt
set figures {}
set report [open $out_dir/power.rpt]
while {[gets $report line] >= 0} {
  if {[regexp {^(Sequential|Combinational|Clock|Macro|Pad|Total)\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)} $line -> group internal switching leakage total]} {
    dict set figures $group [list $internal $switching $leakage $total]
  }
}
close $report
foreach group {Sequential Combinational Clock Macro Total} {
  if {![dict exists $figures $group]} { utl::error FLW 993 "No $group row in $out_dir/power.rpt." }
}
lassign [dict get $figures Total] internal switching leakage total
set summary [open $out_dir/report.json w]
puts $summary "{\n \"figures\": {"
puts $summary [join [list \
  "  \"power_mw\": [expr {$total * 1e3}]" \
  "  \"internal_power_mw\": [expr {$internal * 1e3}]" \
  "  \"switching_power_mw\": [expr {$switching * 1e3}]" \
  "  \"leakage_power_mw\": [expr {$leakage * 1e3}]" \
  "  \"clock_power_mw\": [expr {[lindex [dict get $figures Clock] 3] * 1e3}]" \
  "  \"sequential_power_mw\": [expr {[lindex [dict get $figures Sequential] 3] * 1e3}]" \
  "  \"combinational_power_mw\": [expr {[lindex [dict get $figures Combinational] 3] * 1e3}]" \
  "  \"macro_power_mw\": [expr {[lindex [dict get $figures Macro] 3] * 1e3}]"] ",\n"]
puts $summary " }\n}"
close $summary
write_verilog $out_dir/netlist.v

puts [format "power instances: %.4f mW (internal %.4f, switching %.4f, leakage %.4f), parasitics %s" \
  [expr {[lindex $totals 3] * 1e3}] [expr {[lindex $totals 0] * 1e3}] [expr {[lindex $totals 1] * 1e3}] \
  [expr {[lindex $totals 2] * 1e3}] $parasitics]
set annotated [expr {[dict exists $origins user] ? [dict get $origins user] : 0}]
set others [lmap {origin count} [dict remove $origins user] { string cat "$count $origin" }]
puts "power instances: [expr {$pins - $annotated}] of $pins pins without activity from the file\
  ([expr {[llength $others] ? [join $others {, }] : "none"}]), clock nets without a tree:\
  [expr {[llength $untreed] ? $untreed : "none"}]"
