proc emit {file args} { puts $file [join $args \t] }
proc ns {seconds} { format %.4f [sta::time_sta_ui $seconds] }

# A report's text; an error in the report is raised, not swallowed.
proc captured {args} {
  sta::redirect_string_begin
  set failed [catch { uplevel 1 $args } result]
  set text [sta::redirect_string_end]
  if {$failed} { error $result }
  return $text
}

# Earliest and latest arrival of a clock's rising edge, upright, at a pin.
proc rising_arrival {pin clock} {
  set vertex [lindex [$pin vertices] 0]
  set found {}
  foreach side {min max} {
    set paths [$vertex path_iterator rise $side]
    while {[$paths has_next]} {
      set path [$paths next]
      if {![regexp {^\S+ \S+ \S+ (\S+) \^ \(clock prop\)} [$path tag] -> name] || $name ne $clock} continue
      set time [sta::time_sta_ui [$path arrival]]
      dict set found $side [expr {[dict exists $found $side] ? [tcl::mathfunc::$side [dict get $found $side] $time] : $time}]
    }
    $paths finish
  }
  if {[dict size $found] != 2} { return {} }
  return [list [dict get $found min] [dict get $found max]]
}

if {[catch {

# LAYOUT AND PARASITICS
foreach lef $::env(TIMING_LEFS) { read_lef $lef }
foreach library $::env(TIMING_LIBERTY) { read_liberty $library }
read_def $::env(TIMING_DEF)
read_spef $::env(TIMING_SPEF)

# CONSTRAINTS
# The constraints source their files from the project's root, so the
# session runs there. Clock-path slew bounds are recorded as the constraints
# set them, since the timer keeps no list of them that a script can read.
set clock_path_bounds {}
rename set_max_transition constrained_max_transition
proc set_max_transition {args} {
  if {"-clock_path" in $args} { lappend ::clock_path_bounds $args }
  constrained_max_transition {*}$args
}
set ::clock_tree_built 1
read_sdc $::env(TIMING_SDC)
set_propagated_clock [all_clocks]

set out $::env(TIMING_OUT)
file mkdir $out
set file [open $out/session.tsv w]
emit $file input file
foreach {input name} {layout TIMING_DEF parasitics TIMING_SPEF constraints TIMING_SDC liberty TIMING_LIBERTY} {
  emit $file $input [join $::env($name) " "]
}
close $file

# Every driver with a load must carry parasitics, or the figures would rest
# on wire-free nets.
set annotation [captured report_parasitic_annotation -report_unannotated]
if {![regexp -line {^Found \d+ unannotated drivers\.$} $annotation]} { error "parasitics: annotation report not understood" }
set unannotated {}
set listing 0
foreach line [split $annotation \n] {
  if {[regexp {^Found (\d+) unannotated drivers\.$} $line]} { set listing 1; continue }
  if {[regexp {^Found \d+ partially unannotated drivers\.$} $line]} { set listing 2; continue }
  set name [string trim $line]
  if {$name eq "" || $listing == 0} continue
  set block [ord::get_db_block]
  set term [$block findBTerm $name]
  if {$term eq "NULL"} { set term [$block findITerm $name] }
  if {$term eq "NULL"} { error "parasitics: no pin or port $name" }
  set net [$term getNet]
  if {$net ne "NULL" && [$net getITermCount] + [$net getBTermCount] > 1} { lappend unannotated $name }
}
if {[llength $unannotated]} {
  error "parasitics: [llength $unannotated] loaded drivers have none, first [lrange $unannotated 0 4]"
}

# CLOCK-PATH SLEW BOUNDS
set file [open $out/bounds.tsv w]
emit $file bound_ns clocks
foreach arguments $clock_path_bounds {
  set value ""
  set clocks {}
  foreach word $arguments {
    if {[string is double -strict $word]} { set value $word; continue }
    if {[string match -* $word]} continue
    foreach clock [get_clocks -quiet $word] { lappend clocks [get_name $clock] }
  }
  if {$value eq "" || ![llength $clocks]} { error "constraints: set_max_transition $arguments names no value or clock" }
  emit $file $value [join $clocks ,]
}
close $file

# CLOCK SINKS
# Rising-edge arrival at every register and macro clock pin, early and late,
# after the clock's own edge. A register goes to the clock that reaches it,
# generated clocks first.
worst_slack -max
set clocks [lsort -command {apply {{a b} { expr {[$b is_generated] - [$a is_generated]} }}} [all_clocks]]
set taken {}
set file [open $out/sinks.tsv w]
emit $file clock kind pin cell early_ns late_ns
foreach clock $clocks {
  set name [get_name $clock]
  set edge [sta::time_sta_ui [lindex [$clock waveform] 0]]
  foreach pin [all_registers -rise_clock $name -edge_triggered -clock_pins] {
    set full [get_full_name $pin]
    if {[dict exists $taken $full]} continue
    dict set taken $full 1
    set cell [get_property [get_lib_cells -of_objects [get_cells -of_objects $pin]] name]
    set kind [expr {[[[sta::sta_to_db_inst [$pin instance]] getMaster] isBlock] ? "macro" : "register"}]
    set arrival [rising_arrival $pin $name]
    if {![llength $arrival]} { error "clock sinks: no rising arrival of $name at $full" }
    lassign $arrival early late
    emit $file $name $kind $full $cell [format %.4f [expr {$early - $edge}]] [format %.4f [expr {$late - $edge}]]
  }
}
close $file
if {![dict size $taken]} { error "clock sinks: no register is clocked" }

# CLOCK TREE PINS
# Every pin on a clock net, the clock ports included, with the clocks that
# reach it and its worst slew.
proc clock_names {pin} { join [lsort [lmap clock [get_property $pin clocks] { get_name $clock }]] , }
set file [open $out/tree.tsv w]
emit $file pin cell direction clocks slew_ns
set tree_pins 0
foreach clock $clocks {
  foreach source [get_property $clock sources] {
    if {[$source is_top_level_port]} {
      emit $file [get_full_name $source] port input [clock_names $source] [format %.4f [get_property $source slew_max]]
      incr tree_pins
    }
  }
}
foreach net [sta::find_all_clk_nets] {
  foreach pin [get_pins -quiet -of_objects [get_nets [$net getName]]] {
    set cell [get_property [get_lib_cells -of_objects [get_cells -of_objects $pin]] name]
    emit $file [get_full_name $pin] $cell [get_property $pin direction] [clock_names $pin] \
      [format %.4f [get_property $pin slew_max]]
    incr tree_pins
  }
}
close $file
if {!$tree_pins} { error "clock tree: no clock net found" }

# WORST PATHS
# The worst setup and hold paths, one to an endpoint, for the record.
set file [open $out/worst.tsv w]
emit $file check startpoint endpoint slack_ns
foreach {check delay} {setup max hold min} {
  foreach end [find_timing_paths -path_delay $delay -group_path_count 50 -endpoint_path_count 1 -sort_by_slack] {
    if {![$end is_check]} continue
    emit $file $check [get_full_name [get_property $end startpoint]] [get_full_name [get_property $end endpoint]] \
      [ns [$end slack]]
  }
}
close $file

# MEMORY INPUTS
# The worst hold and setup path into each memory's inputs.
set file [open $out/memory_inputs.tsv w]
emit $file memory hold_ns hold_endpoint setup_ns setup_endpoint
foreach macro [lsort [lmap cell [get_cells -filter "ref_name =~ RM_IHPSG13_*"] { get_full_name $cell }]] {
  set pins [get_pins -filter "direction == input" $macro/*]
  set row [list $macro]
  foreach delay {min max} {
    set path [lindex [find_timing_paths -to $pins -path_delay $delay -group_path_count 1] 0]
    if {$path eq ""} { error "memory inputs: no path into $macro" }
    lappend row [ns [$path slack]] [get_full_name [get_property $path endpoint]]
  }
  emit $file {*}$row
}
close $file

# ENDPOINTS
# The worst setup (max) or hold (min) path to each endpoint, with the late
# clock arrival at its launching register so that the path's own delay can
# be taken out.
if {$::env(TIMING_ENDPOINTS) ne "0"} {
  set file [open $out/endpoints.tsv w]
  emit $file endpoint startpoint slack_ns arrival_ns launch_ns setup_ns
  set ends [find_timing_paths -path_delay $::env(TIMING_ENDPOINTS) -group_path_count 10000000 -endpoint_path_count 1]
  foreach end $ends {
    if {![$end is_check]} continue
    set start [get_property $end startpoint]
    set launch 0.0
    if {![$start is_top_level_port]} {
      set clock_pin [get_pins -of_objects [get_cells -of_objects $start] -filter "is_register_clock"]
      if {[llength $clock_pin] != 1} { error "endpoints: [get_full_name $start] has no single clock pin" }
      set launch [sta::time_sta_ui [[sta::vertex_worst_arrival_path_rf [lindex [$clock_pin vertices] 0] rise max] arrival]]
    }
    emit $file [get_full_name [get_property $end endpoint]] [get_full_name $start] [ns [$end slack]] \
      [ns [$end data_arrival_time]] [format %.4f $launch] [ns [$end margin]]
  }
  close $file
  if {![llength $ends]} { error "endpoints: no timed path" }
}

} message]} {
  puts "routed timing: $message"
  puts $::errorInfo
  exit 1
}
puts "routed timing: tables in $out"
