# Port timing of the Liberty view, as a top with one instance of the block
# sees it: propagated clock, inputs at 0, outputs loaded as in the block's
# constraints.
read_liberty $::env(VIEW_MODEL)
read_verilog $::env(VIEW_WRAPPER)
link_design view_top
set period $::env(VIEW_PERIOD)
create_clock -name clk -period $period [get_ports clk]
set_propagated_clock [all_clocks]
set inputs {}
foreach port [all_inputs -no_clocks] {
  if {[get_name $port] ni {rst_n s_axi_aresetn}} { lappend inputs $port }
}
set_input_delay 0 -clock clk $inputs
set_output_delay 0 -clock clk [all_outputs]
set_load 0.020 [all_outputs]

set figures [open $::env(FIGURES) w]
puts $figures "port,figure,transition,value_ns"
foreach port $inputs {
  foreach transition {rise fall} {
    foreach delay_type {max min} {
      set path_end [lindex [find_timing_paths -${transition}_from $port -path_delay $delay_type] 0]
      if {$path_end eq "" || [$path_end is_unconstrained] || ![$path_end is_check]} continue
      set value [expr {$delay_type eq "max" ? $period * 1e-9 - [$path_end slack] : -[$path_end slack]}]
      puts $figures [format "%s,%s,%s,%.5f" [get_name $port] [expr {$delay_type eq "max" ? "setup" : "hold"}] \
        $transition [expr {$value * 1e9}]]
    }
  }
}
foreach port [all_outputs] {
  foreach transition {rise fall} {
    foreach delay_type {max min} {
      set path_end [lindex [find_timing_paths -${transition}_to $port -path_delay $delay_type] 0]
      if {$path_end eq "" || [$path_end is_unconstrained]} continue
      puts $figures [format "%s,clock_to_output_%s,%s,%.5f" [get_name $port] $delay_type $transition \
        [expr {[$path_end data_arrival_time] * 1e9}]]
    }
  }
}
close $figures
