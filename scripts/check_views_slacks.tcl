# Worst slack at every endpoint of the routed block under one set of
# constraints, read as the sign-off reads them: parasitics first, clock tree
# built, clocks propagated.
foreach library $::env(VIEW_LIBERTY) { read_liberty $library }
read_verilog $::env(VIEW_NETLIST)
link_design sar_checker
read_spef $::env(VIEW_SPEF)
set ::clock_tree_built 1
puts "constraints read from $::env(VIEW_SDC)"
read_sdc $::env(VIEW_SDC)
puts "constraints read end"
set_propagated_clock [all_clocks]

# The project's constraints count their budgets from the mean clock
# arrival, which mean_clock_arrival gives once they are read.
if {[info commands mean_clock_arrival] ne ""} {
  foreach clock [all_clocks] {
    puts [format "mean arrival %s %.4f" [get_name $clock] [mean_clock_arrival [get_name $clock]]]
  }
}
report_checks -path_delay min_max -group_path_count 1000000 -endpoint_path_count 1 -format end -digits 4 \
  > $::env(SLACKS)
