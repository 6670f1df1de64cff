# Worst read-data slack of each memory: setup at one corner or hold at another,
# from the routed layout, its parasitics and the functional constraints.
foreach lef $::env(TIMING_LEFS) { read_lef $lef }
foreach library $::env(TIMING_LIBERTY) { read_liberty $library }
read_def $::env(TIMING_DEF)
read_spef $::env(TIMING_SPEF)
set ::clock_tree_built 1
read_sdc constraints/func.sdc
set_propagated_clock [all_clocks]

# READ PATHS
set out [open $::env(TIMING_OUT) w]
puts $out "memory\tcheck\tslack_ns\tendpoint\tbuffers"
foreach macro [lsort [lmap cell [get_cells -filter "ref_name =~ RM_IHPSG13_*"] { get_full_name $cell }]] {
  set pins [get_pins $macro/A_DOUT*]
  if {![llength $pins]} { error "no read-data pins on $macro" }

  # Cells between a read-data pin and its capture register
  set buffers 0
  foreach pin $pins {
    foreach load [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == input"] {
      if {![string match *dout_q* [get_full_name $load]]} { incr buffers }
    }
  }
  foreach {check delay} {setup max hold min} {
    if {$check ne $::env(TIMING_CHECK)} continue
    set path [lindex [find_timing_paths -from $pins -path_delay $delay -group_path_count 1] 0]
    if {$path eq ""} { error "no $check path from $macro" }
    puts $out [format "%s\t%s\t%.3f\t%s\t%d" $macro $check [get_property $path slack] \
      [get_full_name [get_property $path endpoint]] $buffers]
  }
}
close $out
