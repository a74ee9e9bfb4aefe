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

# The test clock's delay ahead of the hclk mux
# In the functional mode scan_clk0 is no clock, so the step's design repair buffers its port net
# as a long signal wire, and stops with RSZ-3006 where a load is held (clkbuf_hclk_test_delay_0).
# These buffers matter only in the test modes, where a buffer more moves the fabric registers by
# a few ps against the 15 ps of their balance, so the hold on them is lifted here.
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match clkbuf_hclk_test_delay* [$inst getName]]} {
    $inst setDoNotTouch 0
  }
}

