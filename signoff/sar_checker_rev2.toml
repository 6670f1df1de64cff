include = "signoff/sar_checker.common.toml"
name = "sar_checker-rev2"
design = "$design_file"

# Release 1.2: the frozen release 1.1 layout with change C1 made in metal
# alone on spare cells (eco/rev2.tcl). The design is the patched copy that
# make writes into build/eco_rev2 from the frozen design and the patches in
# eco/. The netlist is compared with the ECO synthesis: the release 1.1
# synthesis with the logic in front of the registers that C1 changes taken
# from a synthesis of the copy.
[vars]
design_file = "build/eco_rev2/design.json"
synth_dir = "build/synth/rev2"
flow_work = "build/flow"
variant = "eco_rev2"

[files]
synth = "$synth_dir/sar_checker.v"
def = "$flow_work/results/ihp-sg13g2/sar_checker/$variant/6_final.def"
gds = "$flow_work/results/ihp-sg13g2/sar_checker/$variant/6_final.gds"

# FROZEN BASE
# No spare flip-flop is used, so the clock tree is held too.
[frozen]
start = "$flow_work/results/ihp-sg13g2/sar_checker/base/6_final.def"
keep = ["base_layers", "pins", "pin_order", "outline", "clock_tree"]
reason = "release 1.2 changes metal and via layers only, on the taped-out release 1.1 layout"

[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

# FAULTS OF THE CHANGE FILE
# The gate simulation of the unwired change takes about 20 minutes in the
# fault's copy, so it runs at a release.
[[fault]]
name = "eco_refusal_unwired"
patch = "tests/faults/eco_refusal_unwired.patch"
build = "make release-eco"
fails = "gatesim"
release = true
needs = ["$flow_work/results/ihp-sg13g2/sar_checker/base/6_final.odb", "$flow_work/results/ihp-sg13g2/sar_checker/base/6_final.sdc"]

[[fault]]
name = "eco_cell_added"
patch = "tests/faults/eco_cell_added.patch"
command = "make release-eco"
says = "so it is no longer metal-only"
needs = ["$flow_work/results/ihp-sg13g2/sar_checker/base/6_final.odb", "$flow_work/results/ihp-sg13g2/sar_checker/base/6_final.sdc"]
