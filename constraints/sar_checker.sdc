# QUERIES
# A pattern that finds no port stops the reading, so that no constraint is
# dropped unseen.
proc found_ports {patterns} {
  set ports {}
  foreach pattern $patterns {
    set matched [get_ports -quiet $pattern]
    if {![llength $matched]} { error "constraints: no port matches $pattern" }
    lappend ports {*}$matched
  }
  return $ports
}

# CLOCKS
create_clock -name clk -period $core_period [found_ports clk]

# The AXI4-Lite clock is the core clock gated by axi_clk_en in every other
# cycle, so each pulse is the high phase of clk (edges 1, 2 and 5). In shift
# mode scan_en holds the gate open and clk itself reaches the AXI registers.
if {$axi_clock_divided} {
  set axi_gate {}
  foreach cell [get_cells -hierarchical -filter "ref_name == sg13g2_slgcp_1" *] {
    if {[string match u_axi_clock* [get_full_name $cell]]} { lappend axi_gate $cell }
  }
  if {[llength $axi_gate] != 1} {
    error "expected one clock gate in u_axi_clock, found [llength $axi_gate]"
  }
  create_generated_clock -name axi_clk -source [found_ports clk] -master_clock clk \
    -edges {1 2 5} [get_pins -of_objects $axi_gate -filter "direction == output"]
}

set_clock_uncertainty -setup 0.22 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# MODE
if {$scan_en_value ne ""} {
  # Test control is static within a mode.
  set_case_analysis $scan_en_value [found_ports scan_en]
}
if {$test_mode_value ne ""} {
  # Test control is static within a mode.
  set_case_analysis $test_mode_value [found_ports test_mode]
}

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# PORT ELECTRICALS
# The block's timing views are written without the driving cell, which a
# model would otherwise count into every arc.
if {![info exists timing_view] || !$timing_view} {
  set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
}
set_load 0.020 [all_outputs]

# ASYNCHRONOUS RESETS
# rst_n and s_axi_aresetn come from outside without a clock and enter
# reset_sync, whose two stages take the release into their own clock. The
# input is bounded by one core period and has no hold check. With that
# bound, rst_n at its minimum of six cycles lets the synchronized core reset
# act at least one cycle before the pin releases the trip register's set.
set_max_delay $core_period -ignore_clock_latency -from [found_ports {rst_n s_axi_aresetn}]
set_false_path -hold -from [found_ports {rst_n s_axi_aresetn}]
