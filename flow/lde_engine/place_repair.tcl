# lde_engine after detailed placement: setup repair on the placed netlist
# Hold waits for the clock tree
estimate_parasitics -placement
repair_timing_helper -setup
detailed_placement
check_placement -verbose
report_worst_slack -max
report_tns
