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
    ::lde_balance_ports_on_routes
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


# Shard input edges
# The shard views take setup at a 100 ps input edge and limit every data pin to it. The step's
# design repair left long nets into the far shards' fill pins: in lde_engine_route_5,
# place14620 (BUFx3) drove u_shard5 and u_shard6's fill_data[177] over 118 um, 166.5 ps at the
# pins at SS. After the stock repair, each net whose shard pins see more than 70 ps on the global
# route gets a buffer at the centre of those pins, which leaves the routed wire 30 ps.
proc lde_shard_input_edges {limit} {
  set block [ord::get_db_block]
  set units [expr {double([$block getDbUnitsPerMicron])}]
  set nets {}
  foreach pin [get_pins -of_objects [get_cells u_shard*] -filter "direction == input"] {
    if {[get_property $pin slew_max] <= $limit} continue
    set net [get_nets -of_objects $pin]
    if {$net eq ""} continue
    dict set nets [get_full_name $net] 1
  }
  set inserted 0
  foreach name [dict keys $nets] {
    set net [get_nets $name]
    set loads {}
    set xs {}
    set ys {}
    foreach pin [get_pins -of_objects $net -filter "direction == input"] {
      if {![string match u_shard* [get_full_name $pin]]} continue
      lassign [[sta::sta_to_db_pin $pin] getAvgXY] found x y
      lappend loads $pin
      lappend xs $x
      lappend ys $y
    }
    set x [expr {[tcl::mathop::+ {*}$xs] / double([llength $xs]) / $units}]
    set y [expr {[tcl::mathop::+ {*}$ys] / double([llength $ys]) / $units}]
    insert_buffer -buffer_cell BUFx6f_ASAP7_75t_L -load_pins $loads -location [list $x $y] \
      -buffer_name shard_edge -net_name shard_edge_net
    incr inserted
  }
  puts "grt: $inserted shard input nets over $limit ps buffered at their pins"
  return $inserted
}

if {[info commands ::lde_repair_design_stock] eq ""} {
  rename ::repair_design_helper ::lde_repair_design_stock
  proc ::repair_design_helper {args} {
    ::lde_repair_design_stock {*}$args
    global_route -start_incremental
    if {[::lde_shard_input_edges 70.0]} {
      detailed_placement
    }
    global_route -end_incremental
    estimate_parasitics -global_routing
  }
}

# Port registers to the mean, on the global route
# The clock tree's step pads each port group against the placement estimate of the clock wires.
# On the routed wire of lde_engine_route_5 the fill distributor's skid registers then came 50 ps
# before the mean (47.2 allowed), where the tree's step had put them 14 ps before it: their long
# clock wire to the west edge is faster routed than estimated. The groups are padded again here on
# the global route's parasitics, before timing repair.
proc lde_balance_ports_on_routes {} {
  source $::env(LDE_ROOT)/flow/lde_engine/clock_balance.tcl
  global_route -start_incremental
  set padded [lde_balance_port_groups 15 25]
  if {$padded} {
    detailed_placement
  }
  global_route -end_incremental
  estimate_parasitics -global_routing
  puts "grt: $padded clock buffers added to the port groups"
}
