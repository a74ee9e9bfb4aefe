# lde_engine global route, before routing: the legalizer's reach
# The step's repair legalizes with the default reach of 100 rows, and 13 long-wire buffers that
# repair put over a shard found no row within it (DPL-0036). The step's legalizations get the
# placement's reach (DETAIL_PLACEMENT_ARGS in config.mk, which the step no longer sees).
if {[info commands ::lde_detailed_placement_stock] eq ""} {
  rename ::detailed_placement ::lde_detailed_placement_stock
  proc ::detailed_placement {args} {
    ::lde_detailed_placement_stock -max_displacement {1000 700} {*}$args
  }
}

# Timing repair within bounds
# The step's timing repair once ran 45 minutes on clock-skew misses that buffering cannot mend
# (lde_engine_route_1). Its passes are bounded; what is left shows in the step's report.
if {[info commands ::lde_repair_timing_stock] eq ""} {
  rename ::repair_timing_helper ::lde_repair_timing_stock
  proc ::repair_timing_helper {args} {
    ::lde_repair_timing_stock -max_passes 10 {*}$args
  }
}
