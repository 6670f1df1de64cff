include = "signoff/sar_checker.common.toml"
design = "$design_file"

# A layout built in another work folder, or from a copy of the RTL, is
# judged with -D design_file=... -D synth_dir=... -D flow_work=..., an ECO's
# layout with -D variant=eco_NAME, and the placed layout's netlist alone
# with -D layout=3_place.
[vars]
design_file = "design.json"
synth_dir = "build/synth/lanes4"
flow_work = "build/flow"
variant = "base"
layout = "6_final"

[files]
synth = "$synth_dir/sar_checker.v"
def = "$flow_work/results/ihp-sg13g2/sar_checker/$variant/$layout.def"
gds = "$flow_work/results/ihp-sg13g2/sar_checker/$variant/6_final.gds"
