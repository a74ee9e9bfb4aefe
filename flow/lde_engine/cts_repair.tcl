# lde_engine after the tree: port budgets on the built tree, timing repair

# Port budgets
# The SDC counts port delays from the mean clock arrival once the tree exists
set ::clock_tree_built 1
read_sdc $::env(LDE_SDC_FILE)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

repair_timing_helper
detailed_placement
check_placement -verbose
report_worst_slack -max
report_worst_slack -min
