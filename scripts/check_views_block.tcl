# Port timing of the routed block itself, in the form of the Liberty view's
# arcs: every input arrives at 0 with no clock latency, so a setup or hold
# figure is measured from the clk pin, clock insertion included.
foreach library $::env(VIEW_LIBERTY) { read_liberty $library }
read_verilog $::env(VIEW_NETLIST)
link_design sar_checker
set core_period $::env(VIEW_PERIOD)
set axi_clock_divided 1
set scan_en_value 0
set test_mode_value 0
set timing_view 1
source $::env(VIEW_CONSTRAINTS)
read_spef $::env(VIEW_SPEF)
set_propagated_clock [all_clocks]

# PORT DELAYS
# The AXI4-Lite inputs are launched by axi_clk, whose edge at 0 is the clk
# edge at 0, so that no path starts a clk period late.
set inputs {}
foreach port [all_inputs -no_clocks] {
  if {[get_name $port] in {rst_n s_axi_aresetn}} continue
  lappend inputs $port
  set clock [expr {[string match s_axi_* [get_name $port]] ? "axi_clk" : "clk"}]
  set_input_delay 0 -clock $clock -source_latency_included -network_latency_included $port
}
set_output_delay 0 -clock clk [all_outputs]

set figures [open $::env(FIGURES) w]
puts $figures "port,figure,transition,value_ns,data_ns,clock_ns,endpoint"

# INPUTS
foreach port $inputs {
  foreach transition {rise fall} {
    foreach delay_type {max min} {
      set worst ""
      foreach path_end [find_timing_paths -${transition}_from $port -path_delay $delay_type \
                          -group_path_count 100000 -endpoint_path_count 1] {
        if {![$path_end is_check]} continue
        set data [$path_end data_arrival_time]
        set clock [$path_end target_clk_delay]
        if {$data >= $core_period * 1e-9} { error "[get_name $port]: path not launched at 0" }
        set value [expr {$delay_type eq "max" ? $data - $clock + [$path_end margin] : $clock - $data + [$path_end margin]}]
        if {$worst eq "" || $value > $worst} {
          set worst $value
          set worst_data $data
          set worst_clock $clock
          set endpoint [get_full_name [$path_end pin]]
        }
      }
      if {$worst eq ""} continue
      puts $figures [format "%s,%s,%s,%.5f,%.5f,%.5f,%s" [get_name $port] \
        [expr {$delay_type eq "max" ? "setup" : "hold"}] $transition \
        [expr {$worst * 1e9}] [expr {$worst_data * 1e9}] [expr {$worst_clock * 1e9}] $endpoint]
    }
  }
}

# OUTPUTS
foreach port [all_outputs] {
  foreach transition {rise fall} {
    foreach delay_type {max min} {
      set path_end [lindex [find_timing_paths -${transition}_to $port -path_delay $delay_type] 0]
      if {$path_end eq "" || [$path_end is_unconstrained]} continue
      set data [expr {[$path_end data_arrival_time] * 1e9}]
      puts $figures [format "%s,clock_to_output_%s,%s,%.5f,%.5f,0,%s" [get_name $port] $delay_type $transition \
        $data $data [get_full_name [$path_end pin]]]
    }
  }
}

close $figures

# CLOCK INSERTION
# The view's clock tree paths are nominal, so the insertion is read again
# without derates.
unset_timing_derate
report_clock_latency -clock clk -digits 5 > $::env(LATENCY)
