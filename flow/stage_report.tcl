# STAGE FIGURES
# Setup and hold at each corner, and the clock tree's figures, for the
# stage named in stage_name.
set report [open $::env(REPORTS_DIR)/${::stage_name}_timing.rpt w]
foreach corner [lmap scene [sta::scenes] { $scene name }] {
  puts $report [format "%-5s setup WNS %7.3f ns TNS %9.3f ns  hold WNS %7.3f ns TNS %9.3f ns" $corner \
    [worst_slack -max -scene $corner] [total_negative_slack -max -scene $corner] \
    [worst_slack -min -scene $corner] [total_negative_slack -min -scene $corner]]
}
close $report
puts [exec cat $::env(REPORTS_DIR)/${::stage_name}_timing.rpt]

# MEMORY WRITE INPUTS
# Worst hold slack at each memory's write data and mask pins, at each corner.
set report [open $::env(REPORTS_DIR)/${::stage_name}_memory_hold.rpt w]
set corners [lmap scene [sta::scenes] { $scene name }]
puts $report [format "%-10s%s" memory [join [lmap corner $corners { format " %9s" ${corner}_ns }] ""]]
set memories {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock]} { lappend memories [$inst getName] }
}
foreach memory [lsort $memories] {
  set pins [get_pins -quiet [list $memory/A_DIN* $memory/A_BM*]]
  if {![llength $pins]} { error "stage report: no write data pins on $memory" }
  set line [format %-10s [lindex [split $memory .] 0]]
  foreach corner $corners {
    set slacks [lmap end [find_timing_paths -to $pins -path_delay min -scene $corner -group_path_count 100 -endpoint_path_count 1] {
      get_property $end slack
    }]
    append line [format " %9.3f" [tcl::mathfunc::min {*}$slacks]]
  }
  puts $report $line
}
close $report

set ::clock_report $::env(REPORTS_DIR)/${::stage_name}_clock.rpt
source [file join [file dirname [file normalize [info script]]] clock_report.tcl]
