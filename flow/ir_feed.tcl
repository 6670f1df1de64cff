proc setting {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} { utl::error FLW 980 "Setting $name is missing." }
  return $::env($name)
}

set out_dir [setting IR_OUT]
file mkdir $out_dir

# DESIGN
foreach library [setting IR_LIBERTY] { read_liberty $library }
if {[info exists ::env(IR_ODB)] && $::env(IR_ODB) ne ""} {
  read_db $::env(IR_ODB)
} else {
  foreach lef [setting IR_LEFS] { read_lef $lef }
  read_def [setting IR_DEF]
}
read_sdc [setting IR_SDC]
set_propagated_clock [all_clocks]

# The flow's own layer resistances, as its final report stage uses them.
# Without them the technology LEF's sheet and via resistances apply.
if {[info exists ::env(IR_LAYER_RC)] && $::env(IR_LAYER_RC) ne ""} { source $::env(IR_LAYER_RC) }
read_spef [setting IR_SPEF]

# ACTIVITY
# Each line of the workload's activity file gives a pin (instance.pin) or
# port, its transitions a second and its duty. Pins left out keep the default
# activity, so the number annotated is reported.
set annotated 0
set activity_pins 0
if {[info exists ::env(IR_ACTIVITY)] && $::env(IR_ACTIVITY) ne ""} {
  set activity_file [open $::env(IR_ACTIVITY)]
  while {[gets $activity_file line] >= 0} {
    if {[regexp {^set "::so::activity\((.+)\)" \{(\S+) (\S+)\}$} $line -> name density duty]} {
      dict set activity [string map {\\ {}} $name] [list $density $duty]
    }
  }
  close $activity_file
  if {![info exists activity]} { utl::error FLW 981 "No activity read from $::env(IR_ACTIVITY)." }

  # Densities are given a second; the library's time unit is 1 ns.
  foreach pin [get_pins -hierarchical *] {
    incr activity_pins
    set name [string map {\\ {} / .} [get_full_name $pin]]
    if {![dict exists $activity $name]} continue
    lassign [dict get $activity $name] density duty
    set_power_activity -pins $pin -density [expr {$density * 1e-9}] -duty $duty
    incr annotated
  }
  foreach port [all_inputs] {
    incr activity_pins
    set name [string map {\\ {} / .} [get_full_name $port]]
    if {![dict exists $activity $name]} continue
    lassign [dict get $activity $name] density duty
    set_power_activity -input_ports $port -density [expr {$density * 1e-9}] -duty $duty
    incr annotated
  }
  if {$annotated < 0.95 * $activity_pins} {
    utl::error FLW 987 "Activity for $annotated of $activity_pins pins only; the file is of another netlist."
  }
}

report_power -digits 5 > $out_dir/power.rpt
set power_mw ""
set power_report [open $out_dir/power.rpt]
while {[gets $power_report line] >= 0} {
  if {[regexp {^Total\s+\S+\s+\S+\s+\S+\s+(\S+)} $line -> total]} { set power_mw [expr {$total * 1e3}] }
}
close $power_report
if {$power_mw eq ""} { utl::error FLW 982 "No total in $out_dir/power.rpt." }

# FEED
# Horizontal TopMetal2 lines cross the whole block, one net at a time: VDD
# lines at the offset plus a multiple of the pitch, VSS lines half a pitch
# above them. Each line takes a via array onto every TopMetal1 strap of its
# own net that it crosses, and each such landing is a voltage source.
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDefUnits]
set feed_layer [$tech findLayer TopMetal2]
set strap_layer [$tech findLayer TopMetal1]
set feed_pitch [setting IR_FEED_PITCH]
set feed_offset [setting IR_FEED_OFFSET]
set feed_width [setting IR_FEED_WIDTH]
set supply [setting IR_SUPPLY]

set min_width [expr {double([$feed_layer getWidth]) / $dbu}]
set min_spacing [expr {double([$feed_layer getSpacing]) / $dbu}]
# The kit's TM2.bR: 5 um beside a line wider than 5 um where the two run
# side by side for more than 50 um. Feed lines run the whole block width.
if {$feed_width > 5.0} { set min_spacing [expr {max($min_spacing, 5.0)}] }
set gap [expr {$feed_pitch / 2.0 - $feed_width}]
if {$feed_width < $min_width} {
  utl::error FLW 983 "Feed width $feed_width um is under the TopMetal2 minimum of $min_width um."
}
if {$gap < $min_spacing} {
  utl::error FLW 984 "Feed lines $gap um apart, under the $min_spacing um that TopMetal2 needs at $feed_width um."
}

set die [$block getDieArea]
set die_y0 [expr {double([$die yMin]) / $dbu}]
set die_y1 [expr {double([$die yMax]) / $dbu}]
set report [open $out_dir/ir_feed.rpt w]
puts $report "feed TopMetal2 width $feed_width um pitch $feed_pitch um offset $feed_offset um gap $gap um"
puts $report "power_mw [format %.3f $power_mw]"
if {$activity_pins > 0} { puts $report "activity_annotated $annotated of $activity_pins" }

foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  set voltage [expr {$net_name eq "VDD" ? $supply : 0.0}]
  set first [expr {$die_y0 + $feed_offset + ($net_name eq "VDD" ? 0.0 : $feed_pitch / 2.0)}]

  set lines {}
  for {set centre $first} {$centre + $feed_width / 2 <= $die_y1} {set centre [expr {$centre + $feed_pitch}]} {
    lappend lines $centre
  }

  set sources {}
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [$box getTechLayer] ne $strap_layer} continue
      set x0 [expr {double([$box xMin]) / $dbu}]
      set x1 [expr {double([$box xMax]) / $dbu}]
      set y0 [expr {double([$box yMin]) / $dbu}]
      set y1 [expr {double([$box yMax]) / $dbu}]
      foreach centre $lines {
        if {$centre - $feed_width / 2 < $y0 || $centre + $feed_width / 2 > $y1} continue
        lappend sources [list [expr {($x0 + $x1) / 2}] $centre [expr {min($x1 - $x0, $feed_width)}]]
      }
    }
  }
  set sources [lsort -unique $sources]
  if {[llength $sources] == 0} { utl::error FLW 985 "No $net_name strap on TopMetal1 is crossed by the feed." }

  set source_file $out_dir/$net_name.vsrc
  set stream [open $source_file w]
  foreach source $sources {
    lassign $source x y size
    puts $stream [format "%.3f,%.3f,%.3f,%.3f" $x $y $size $voltage]
  }
  close $stream

  # ANALYSIS
  set_pdnsim_net_voltage -net $net_name -voltage $voltage
  analyze_power_grid -net $net_name -vsrc $source_file -voltage_file $out_dir/$net_name.voltage.csv

  # WORST PIN
  set worst -1.0
  set stream [open $out_dir/$net_name.voltage.csv]
  gets $stream
  while {[gets $stream line] >= 0} {
    lassign [split $line ,] instance terminal layer x y pin_voltage
    set drop [expr {$net_name eq "VDD" ? $supply - $pin_voltage : $pin_voltage}]
    if {$drop > $worst} {
      set worst $drop
      set where [list $x $y $instance/$terminal]
    }
  }
  close $stream
  if {$worst < 0} { utl::error FLW 986 "No pin voltage in $out_dir/$net_name.voltage.csv." }
  lassign $where x y pin
  puts $report [format "%s sources %d lines %d drop_mv %.2f drop_pct %.3f at %.1f %.1f %s" $net_name \
    [llength $sources] [llength $lines] [expr {$worst * 1e3}] [expr {100.0 * $worst / $supply}] $x $y $pin]
}
close $report
