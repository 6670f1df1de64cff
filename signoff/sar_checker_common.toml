# The part of the sign-off configuration that both speed grades share: the
# layout's files, the memories, the modes, scan, structure, resets and the
# faults of the project's own checks. Each grade's configuration includes
# its locked limits and this file, and sets the variables grade (the grade's
# clock in MHz, as the project's checks take it in GRADE) and sdc_suffix
# (the mode constraints of the grade: constraints/func$sdc_suffix.sdc).

[files]
synth = "$synth_dir/sar_checker.v"
def = "$flow_work/results/ihp-sg13g2/sar_checker/$variant/$layout.def"
gds = "$flow_work/results/ihp-sg13g2/sar_checker/$variant/6_final.gds"

# FAULT BENCH
# The mutant runs flatten the design, which leaves the gating cells and the
# memories as its only instances. NO_HIERARCHY keeps the fault bench to the
# faults that reach the gating cells; make fault-bench runs it in full.
[[extra_bench]]
top = "sar_checker_fault_tb"
files = ["tb/fault/sar_checker_fault_tb.sv"]
defines = ["NO_HIERARCHY"]

# POWER
# The chip's budget for this block on the workload, 10% below release 2.0's
# 23.66 mW.
[[goal]]
figure = "power_mw"
max = 21.3

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_64x64_c2_bm_bist"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/func$sdc_suffix.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/capture$sdc_suffix.sdc"]

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops are swapped in after the floorplan and the eight chains are stitched after global placement"

# STRUCTURE
# The interface specification allows OKAY and SLVERR alone, and ignores the
# low two bits of every byte address.
[[allow]]
what = "constant_output"
names = ["s_axi_bresp[0]", "s_axi_rresp[0]"]
reason = "responses are OKAY (00) or SLVERR (10), so bit 0 is always 0"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches where a scan chain passes from clk to axi_clk registers; transparent only while the launching clock is low"

[[allow]]
what = "unread_input"
names = ["s_axi_awaddr[0]", "s_axi_awaddr[1]", "s_axi_araddr[0]", "s_axi_araddr[1]"]
reason = "addresses are byte addresses of 32-bit registers and words, and bits 1:0 are ignored"

# RESETS
# The trip register is set straight from rst_n, so that the pin rises with
# no clock. Its D input is 1 while the core reset is held (the checker is
# stopped), and the core reset leaves two clk cycles after rst_n, so the set's
# release never meets a change of D.
[[crossing]]
scheme = "other"
from = ["rst_n"]
to = ["u_comparator.c_s2_trip*"]
reason = "asynchronous set of the trip register; D stays 1 for two cycles after the release"

[[crossing]]
scheme = "reset"
from = ["rst_n", "s_axi_aresetn"]
modes = ["func"]
reason = "each reset port enters the two-stage reset_sync of its own clock"

# In test mode reset_sync hands the ports straight to the registers, so that
# scan controls every reset.
[[crossing]]
scheme = "other"
from = ["rst_n", "s_axi_aresetn"]
modes = ["shift", "capture"]
reason = "test mode bypasses the reset synchronizers; the tester holds the resets static"

# FAULTS OF THE PROJECT'S OWN CHECKS
# Each fault damages a built file of the layout in flow_work. The timing
# checks write their tables to a folder of their own and are pointed at an
# empty sign-off folder, so that they read the router's parasitics and a
# damaged SPEF is the one timed.
[[fault]]
name = "register_copies_merged"
build = "python3 tests/faults/merge_register_copies.py $flow_work/results/ihp-sg13g2/sar_checker/base/3_place.def u_sequencer.eig_select_copy"
command = "make fanout FLOW_WORK=$flow_work"
says = "register fanout check: FAIL"
needs = ["$flow_work/results/ihp-sg13g2/sar_checker/base/3_place.def"]

[[fault]]
name = "placed_stage_slack"
build = "python3 tests/faults/slacken_stage.py $flow_work/reports/ihp-sg13g2/sar_checker/base/3_place_stages.rpt a_s1 3.5"
command = "make stage-fill FLOW_WORK=$flow_work"
says = "stage fill at 6.666 ns: FAIL a_s1"
needs = ["$flow_work/reports/ihp-sg13g2/sar_checker/base/3_place_stages.rpt"]

[[fault]]
name = "routed_data_cells_weakened"
build = "python3 tests/faults/weaken_cells.py $flow_work/results/ihp-sg13g2/sar_checker/base/6_final.def --lef $FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef --drivers data"
command = "make routed-stage-fill FLOW_WORK=$flow_work OWN_CHECKS=build/faults/own SIGNOFF_OUT=build/faults/no_signoff"
says = "routed stage fill (55% of 7.272 ns is 4.00 ns): FAIL"
needs = ["$flow_work/results/ihp-sg13g2/sar_checker/base/6_final.def", "$flow_work/results/ihp-sg13g2/sar_checker/base/6_final.spef"]

[[fault]]
name = "clock_buffers_weakened"
build = "python3 tests/faults/weaken_cells.py $flow_work/results/ihp-sg13g2/sar_checker/base/6_final.def --lef $FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef --drivers clock"
command = "make -j2 clock-tree-check FLOW_WORK=$flow_work OWN_CHECKS=build/faults/own SIGNOFF_OUT=build/faults/no_signoff"
says = "clock insertion and skew: FAIL"
needs = ["$flow_work/results/ihp-sg13g2/sar_checker/base/6_final.def", "$flow_work/results/ihp-sg13g2/sar_checker/base/6_final.spef"]

[[fault]]
name = "macro_clock_pin_loaded"
build = "python3 tests/faults/load_clock_pin.py $flow_work/results/ihp-sg13g2/sar_checker/base/6_final.spef u_prod0.u_macro --series_ohm 2000 --load_pf 0.2"
command = "make -j2 clock-slew-check FLOW_WORK=$flow_work OWN_CHECKS=build/faults/own SIGNOFF_OUT=build/faults/no_signoff"
says = "clock slew: FAIL 3 pins"
needs = ["$flow_work/results/ihp-sg13g2/sar_checker/base/6_final.def", "$flow_work/results/ihp-sg13g2/sar_checker/base/6_final.spef"]
release = true

[[fault]]
name = "die_stretched"
build = "python3 tests/faults/stretch_die.py $flow_work/results/ihp-sg13g2/sar_checker/base/6_final.def 100"
command = "make outline-check FLOW_WORK=$flow_work"
says = "outline check: FAIL"
needs = ["$flow_work/results/ihp-sg13g2/sar_checker/base/2_1_floorplan.def", "$flow_work/results/ihp-sg13g2/sar_checker/base/6_final.def"]

[[fault]]
name = "macro_moved"
build = "python3 tests/faults/move_macro.py $flow_work/results/ihp-sg13g2/sar_checker/base/3_place.def u_prod0.u_macro 20 0"
command = "make flow-check FLOW_WORK=$flow_work"
says = "FAIL u_prod0 is not in the south-west corner of the core"
needs = ["$flow_work/results/ihp-sg13g2/sar_checker/base/2_1_floorplan.def", "$flow_work/results/ihp-sg13g2/sar_checker/base/3_place.def"]

[[fault]]
name = "topmetal2_lines_close"
build = "python3 tests/faults/add_topmetal2_pair.py $flow_work/results/ihp-sg13g2/sar_checker/base/6_final.gds --width 6 --space 3 --run 60"
command = "make topmetal2-check FLOW_WORK=$flow_work OWN_CHECKS=build/faults/own"
says = "TM2.bR (5.0 um beside a line wider than 5.0 um over a run of more than 50.0 um): FAIL, 2 violations"
needs = ["$flow_work/results/ihp-sg13g2/sar_checker/base/6_final.gds"]

[[fault]]
name = "trip_driver_open"
build = "python3 tests/faults/open_output_driver.py $flow_work/results/ihp-sg13g2/sar_checker/base/6_final.v trip"
command = "make xprop-check FLOW_WORK=$flow_work OWN_CHECKS=build/faults/own"
says = "netlist_0: FAIL"
needs = ["$flow_work/results/ihp-sg13g2/sar_checker/base/6_final.v"]

[[fault]]
name = "chain_flop_held_in_reset"
build = "python3 tests/faults/hold_chain_flop.py $flow_work/results/ihp-sg13g2/sar_checker/base/6_final.v u_chan_b.b_s5_result"
command = "make scan-check FLOW_WORK=$flow_work OWN_CHECKS=build/faults/own"
says = "BENCH FAIL: 1 of 9 checks"
needs = ["$flow_work/results/ihp-sg13g2/sar_checker/base/6_final.v"]

[[fault]]
name = "spare_group_removed"
build = "python3 tests/faults/remove_spare_group.py $flow_work/results/ihp-sg13g2/sar_checker/base/6_final.def 0"
command = "make spare-check FLOW_WORK=$flow_work"
says = "spare cell check: FAIL"
needs = ["$flow_work/results/ihp-sg13g2/sar_checker/base/6_final.def"]

# The damaged LEF is named as old (-o), so that make does not write it again
# from the final database over the damage.
[[fault]]
name = "abstract_pin_moved"
build = "python3 tests/faults/move_pin.py $flow_work/views/sar_checker.lef trip 0 10"
command = "make abstract-check FLOW_WORK=$flow_work -o $flow_work/views/sar_checker.lef"
says = "abstract check: FAIL, 1 differences"
needs = ["$flow_work/views/sar_checker.lef"]
