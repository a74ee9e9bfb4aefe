# lde_shard after detailed placement: setup repair on the placed netlist
# Hold waits for the clock tree, where the SRAM taps and the tree set the skew
estimate_parasitics -placement
repair_timing_helper -setup
detailed_placement
check_placement -verbose
report_worst_slack -max
report_tns
