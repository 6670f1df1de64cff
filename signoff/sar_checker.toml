# The specification's 137.5 MHz grade. The layout is built for the 150 MHz
# grade (signoff/sar_checker_150.toml) and judged here at 137.5 MHz as well.
include = ["signoff/sar_checker.limits.toml", "signoff/sar_checker_common.toml"]
design = "$design_file"

# A layout built in another work folder, or from a copy of the RTL, is
# judged with -D design_file=... -D synth_dir=... -D flow_work=..., an ECO's
# layout with -D variant=eco_NAME, and the placed layout's netlist alone
# with -D layout=3_place.
[vars]
grade = "137.5"
sdc_suffix = ""
design_file = "design.json"
synth_dir = "build/synth/lanes4"
flow_work = "build/flow"
variant = "base"
layout = "6_final"
