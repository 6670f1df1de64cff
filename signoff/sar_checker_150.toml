# The 150 MHz speed grade: clk at 6.666 ns and axi_clk at 13.332 ns
# (signoff/sar_checker_150.limits.toml), on the same layout as the
# specification's 137.5 MHz grade. Its design file differs from design.json
# only in the clock's period (design_150.json, written by
# scripts/grade_design.py).
include = ["signoff/sar_checker_150.limits.toml", "signoff/sar_checker_common.toml"]
design = "$design_file"

# A layout built in another work folder, or from a copy of the RTL, is
# judged with -D design_file=... -D synth_dir=... -D flow_work=..., an ECO's
# layout with -D variant=eco_NAME, and the placed layout's netlist alone
# with -D layout=3_place.
[vars]
grade = "150"
sdc_suffix = "_150"
design_file = "design_150.json"
synth_dir = "build/synth/lanes4"
flow_work = "build/flow"
variant = "base"
layout = "6_final"
