# Constraints of one mode, as read on the routed block with its tree, for
# those who time the block without this project's scripts.
foreach library $::env(VIEW_LIBERTY) { read_liberty $library }
read_db $::env(VIEW_DB)

# The port budgets take as reference the register nearest the mean clock
# arrival, found while the constraints are read. The parasitics are read
# first so that the arrivals are those of the routed tree.
read_spef $::env(VIEW_SPEF)
set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC)
set_propagated_clock [all_clocks]
write_sdc $::env(VIEW_OUT)
