# PLACEMENT CHECKS
# Each check stops the stage with an error, so the flow exits non-zero.
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set core [$block getCoreArea]
set report_dir $::env(REPORTS_DIR)

# Legal placement; check_placement stops on a fault.
check_placement -verbose

# Macros: fixed in the core, clear of each other, pin edge towards the band.
# A macro's signal pins lie on one edge; seen from the macro's centre they
# must lie towards the core's centre.
set core_x [expr {([$core xMin] + [$core xMax]) / 2.0}]
set core_y [expr {([$core yMin] + [$core yMax]) / 2.0}]
set macro_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "BLOCK"} continue
  set box [$inst getBBox]
  set name [$inst getName]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    utl::error FLW 940 "Macro $name is not fixed."
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    utl::error FLW 941 "Macro $name lies outside the core."
  }
  foreach {other other_box} $macro_boxes {
    if {[$box xMin] < [lindex $other_box 2] && [lindex $other_box 0] < [$box xMax] &&
        [$box yMin] < [lindex $other_box 3] && [lindex $other_box 1] < [$box yMax]} {
      utl::error FLW 946 "Macros $name and $other overlap."
    }
  }
  lappend macro_boxes $name [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  set pin_x 0.0
  set pin_y 0.0
  set pins 0
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
    lassign [$iterm getAvgXY] found x y
    if {!$found} continue
    set pin_x [expr {$pin_x + $x}]
    set pin_y [expr {$pin_y + $y}]
    incr pins
  }
  set toward_x [expr {$pin_x / $pins - ([$box xMin] + [$box xMax]) / 2.0}]
  set toward_y [expr {$pin_y / $pins - ([$box yMin] + [$box yMax]) / 2.0}]
  set centre_x [expr {$core_x - ([$box xMin] + [$box xMax]) / 2.0}]
  set centre_y [expr {$core_y - ([$box yMin] + [$box yMax]) / 2.0}]
  if {abs($toward_x) > abs($toward_y) ? $toward_x * $centre_x <= 0 : $toward_y * $centre_y <= 0} {
    utl::error FLW 942 "Macro $name is [$inst getOrient] and its pins face away from the band."
  }
}

# Supplies: cells added since the grid join it by the same rules.
global_connect
set open_pins 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set kind [[$iterm getMTerm] getSigType]
    if {$kind ni {POWER GROUND}} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $kind} { incr open_pins }
  }
}
if {$open_pins} { utl::error FLW 943 "$open_pins supply pins are unconnected." }

# Constraints: every endpoint timed, every register clocked once, no loops.
# An endpoint that only a delay bound reaches (the first stage of a reset
# synchronizer) counts as timed. The asynchronous resets have no input delay
# by intent, so missing port delays are left to the modes' port budgets.
with_output_to_variable found {
  check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -loops -generated_clocks
}
# Spare cells (spare_*) are tied and drive nothing, so their pins are left
# out, and a heading that lists only spare pins is no gap.
set heading ""
set gaps {}
set spare_headings {}
foreach line [split $found "\n"] {
  if {[string trim $line] eq ""} continue
  if {![string match "  *" $line]} {
    set heading $line
    if {![string match "*unconstrained endpoints*" $line]} { lappend gaps $line }
    continue
  }
  set name [string trim $line]
  if {[regexp {^spare_[0-9]+_} $name]} {
    if {![dict exists $spare_headings $heading]} { dict set spare_headings $heading 1 }
    continue
  }
  dict set spare_headings $heading 0
  set objects [get_pins -quiet $name]
  if {![llength $objects]} { set objects [get_ports -quiet $name] }
  if {![llength $objects] || ![llength [find_timing_paths -to $objects -path_delay max]]} {
    lappend gaps "unconstrained endpoint $name"
  }
}
dict for {heading spare_only} $spare_headings {
  if {$spare_only} { set gaps [lsearch -all -inline -exact -not $gaps $heading] }
}
if {[llength $gaps]} {
  puts [join $gaps "\n"]
  utl::error FLW 944 "The constraints leave [llength $gaps] gaps."
}
foreach port {rst_n s_axi_aresetn} {
  if {![llength [find_timing_paths -from [get_ports $port] -path_delay max]]} {
    utl::error FLW 945 "The delay bound on $port matches no path."
  }
}

# REGISTER COPIES
# The figures of each register that the copy stage touched, after repair
# and legalization, beside those from before the stage.
source [file join [file dirname [file normalize [info script]]] copy_figures.tcl]
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]
set copies_in [open $report_dir/3_place_copies.tsv]
set copies_out [open $report_dir/3_place_copies_final.tsv w]
puts $copies_out [join [concat [split [gets $copies_in] \t] loads_after distance_after_um slack_after_ns] \t]
while {[gets $copies_in line] >= 0} {
  set inst [$block findInst [lindex [split $line \t] 3]]
  if {$inst eq "NULL"} { utl::error FLW 948 "The register copy [lindex [split $line \t] 3] is gone after placement." }
  puts $copies_out [join [concat [split $line \t] [copy_figures $inst]] \t]
}
close $copies_in
close $copies_out
unset_case_analysis [get_ports scan_en]
unset_case_analysis [get_ports test_mode]

# TIMING BY STAGE
# Stage registers carry their channel or unit and stage (a_s3_sum,
# b_s5_proj, c_s1_diff, h_s1_first); every other endpoint counts under its unit. Scan and reset
# pins count apart, so that a stage's worst path is a functional one.
proc stage_of {pin} {
  set name [get_full_name [$pin instance]]
  if {[get_name $pin] in {SCE SCD}} { return scan }
  if {[get_name $pin] in {RESET_B SET_B}} { return resets }
  if {[regexp {(?:^|[./])([abch]_s[0-9]+)_} $name -> stage]} { return $stage }
  if {[regexp {^([^./]+)[./]} $name -> unit]} { return $unit }
  if {[$pin is_top_level_port]} { return ports }
  return top
}
set groups {}
set worst_setup 1e30
set total_setup 0.0
foreach end [find_timing_paths -path_delay max -group_path_count 1000000 -endpoint_path_count 1 -sort_by_slack] {
  set pin [get_property $end endpoint]
  if {[$pin is_top_level_port]} { set stage ports } else { set stage [stage_of $pin] }
  set slack [get_property $end slack]
  set worst_setup [expr {min($worst_setup, $slack)}]
  if {$slack < 0} { set total_setup [expr {$total_setup + $slack}] }
  if {![dict exists $groups $stage]} {
    dict set groups $stage [list 0 0.0 $slack [get_full_name [get_property $end startpoint]] [get_full_name $pin]]
  }
  lassign [dict get $groups $stage] count tns worst start finish
  dict set groups $stage [list [incr count] [expr {$slack < 0 ? $tns + $slack : $tns}] $worst $start $finish]
}
set stage_report [open $report_dir/3_place_stages.rpt w]
puts $stage_report [format "%-22s %9s %10s %10s  %s" group endpoints worst_ns tns_ns "worst path"]
foreach stage [lsort [dict keys $groups]] {
  lassign [dict get $groups $stage] count tns worst start finish
  puts $stage_report [format "%-22s %9d %10.3f %10.2f  %s -> %s" $stage $count $worst $tns $start $finish]
}
close $stage_report

# MEMORY PATHS
# Read path (from the macro to its capture registers), macro inputs, and how
# far each capture register stands from its read data pin.
set memory_report [open $report_dir/3_place_memories.rpt w]
puts $memory_report [format "%-10s %-6s %9s %9s %9s" macro orient read_ns input_ns far_um]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "BLOCK"} continue
  set name [$inst getName]
  set cell [get_cells $name]
  set read [get_property [lindex [find_timing_paths -from $cell -path_delay max] 0] slack]
  set input [get_property [lindex [find_timing_paths -to $cell -path_delay max] 0] slack]
  set far 0.0
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
    lassign [$iterm getAvgXY] found pin_x pin_y
    foreach load [[$iterm getNet] getITerms] {
      if {![$load isInputSignal]} continue
      set box [[$load getInst] getBBox]
      set far [expr {max($far, (abs(([$box xMin] + [$box xMax]) / 2 - $pin_x) + abs(([$box yMin] + [$box yMax]) / 2 - $pin_y)) / double($dbu))}]
    }
  }
  puts $memory_report [format "%-10s %-6s %9.3f %9.3f %9.1f" [lindex [split $name ./] 0] [$inst getOrient] $read $input $far]
}
close $memory_report

report_checks -path_delay max -group_path_count 20 -fields {slew capacitance fanout} -digits 3 > $report_dir/3_place_paths.rpt
puts [format "Placement: setup worst slack %.3f ns, TNS %.2f ns over %d endpoints" $worst_setup $total_setup \
  [tcl::mathop::+ {*}[lmap {stage figures} $groups { lindex $figures 0 }]]]
puts "Placement: stage groups in $report_dir/3_place_stages.rpt, memories in $report_dir/3_place_memories.rpt"
