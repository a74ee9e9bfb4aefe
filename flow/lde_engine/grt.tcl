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
