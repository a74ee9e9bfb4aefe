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

# Clock balance on the global route's wire
# The tree's step balances on placement estimates, which put the spine's mean clock arrival 32 ps
# later than sign-off's extraction of the same routed database did (848 against 816 ps at SS,
# lde_engine_route_2), while the fabric's test path, mostly cells, moved by 3 ps. Both balances
# are made again here, on the global route's parasitics, ahead of the step's repair. A port group
# gets a pad only when it is more than 20 ps early, since one pad with its routed wire moved a
# group by up to 48 ps in a trial on the global route of lde_engine_route_2.
source $::env(LDE_ROOT)/flow/lde_engine/clock_balance.tcl
if {[info commands ::lde_repair_design_stock] eq ""} {
  rename ::repair_design_helper ::lde_repair_design_stock
  proc ::repair_design_helper {args} {
    global_route -start_incremental
    lde_balance_fabric 10
    lde_balance_port_groups 20
    detailed_placement
    global_route -end_incremental
    estimate_parasitics -global_routing
    ::lde_repair_design_stock {*}$args
  }
}
