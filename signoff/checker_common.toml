# The part of the sign-off configuration that every level and grade shares:
# the layout's files, the fault bench, the power goal, the modes, scan,
# structure and resets. signoff/sar_checker_common.toml adds the memories and
# the faults of sar_checker, signoff/sar_checker_m6.toml those of the
# six-memory derivative.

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
reason = "asynchronous set of the trip register; at the 6-cycle minimum of rst_n, with the input bounded by one period, the synchronized core reset makes D 1 at least one cycle before the pin releases the set"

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

