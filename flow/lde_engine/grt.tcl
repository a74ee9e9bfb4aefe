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
    ::lde_balance_shard_pins_on_routes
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
proc lde_shard_input_nets {limit} {
  # Nets whose shard pins see more than limit ps at SS
  set nets {}
  foreach pin [get_pins -of_objects [get_cells u_shard*] -filter "direction == input"] {
    if {[string match */clk [get_full_name $pin]] || [get_property $pin slew_max] <= $limit} continue
    set net [get_nets -of_objects $pin]
    if {$net eq ""} continue
    dict set nets [get_full_name $net] 1
  }
  return [dict keys $nets]
}

proc lde_buffer_shard_inputs {names} {
  # A buffer at the centre of each net's shard pins
  set block [ord::get_db_block]
  set units [expr {double([$block getDbUnitsPerMicron])}]
  foreach name $names {
    set loads {}
    set xs {}
    set ys {}
    foreach pin [get_pins -of_objects [get_nets $name] -filter "direction == input"] {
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
  }
}

# The stock repair leaves its buffers unlegalized, and the first timing query after it legalizes
# them with the default reach, which failed on long-wire buffers over a shard (DPL-0036). So they
# are legalized with the placement's reach first, and the shard pins read on a fresh estimate.
if {[info commands ::lde_repair_design_stock] eq ""} {
  rename ::repair_design_helper ::lde_repair_design_stock
  proc ::repair_design_helper {args} {
    ::lde_repair_design_stock {*}$args
    global_route -start_incremental
    detailed_placement
    global_route -end_incremental
    estimate_parasitics -global_routing
    set nets [::lde_shard_input_nets 70.0]
    puts "grt: [llength $nets] shard input nets over 70 ps, buffered at their pins"
    if {[llength $nets]} {
      global_route -start_incremental
      ::lde_buffer_shard_inputs $nets
      detailed_placement
      global_route -end_incremental
      estimate_parasitics -global_routing
      puts "grt: shard input nets still over 70 ps: [llength [::lde_shard_input_nets 70.0]]"
    }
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

# Shard pins to the spine, on the global route
# The tree's step clocks each shard pin one shard insertion ahead of the spine's mean, on the
# placement estimate. On the routed wire of lde_engine_route_5 the spine's mean came 43 ps earlier
# than that estimate (890 to 847 ps at SS) while the pins stayed near 600 ps, so the shards'
# registers ran about 36 ps after the spine's: flat timing read the port budgets 44 ps worse than
# sign-off, whose mean leaves the shards out, and hold into the shards 13 ps short. The global
# route's parasitics gave a spine mean of 855 ps for that layout, near the routed one. Here each
# shard pin goes to within 8 ps of that mean less the shard's insertion: a late pin loses pad
# buffers from the tree's step ahead of its root gate, an early one gets more.
proc lde_shard_pin_pads {shard} {
  # The pad buffers ahead of a shard's root gate, nearest the gate first
  set block [ord::get_db_block]
  set pads {}
  foreach inst [$block getInsts] {
    if {[string match clkbuf_shard${shard}_pad_* [$inst getName]]} {
      lappend pads [$inst getName]
    }
  }
  return [lsort -dictionary -decreasing $pads]
}

proc lde_balance_shard_pins_on_routes {} {
  source $::env(LDE_ROOT)/flow/lde_engine/clock_balance.tcl
  source $::env(LDE_SHARD_VIEWS)/lde_shard_slow_clock.tcl
  set block [ord::get_db_block]
  set pad_delay 23.0
  for {set pass 0} {$pass < 2} {incr pass} {
    sta::worst_slack_cmd max
    set mean [mean_clock_arrival clk slow]
    set target [expr {$mean - $::lde_block_insertion(lde_shard,slow)}]
    set changes 0
    global_route -start_incremental
    for {set shard 0} {$shard < 8} {incr shard} {
      set arrival [lde_arrival_of u_shard$shard/clk clk]
      set steps [expr {int(round(($arrival - $target) / $pad_delay))}]
      if {abs($arrival - $target) <= 8 || $steps == 0} continue
      set pads [lde_shard_pin_pads $shard]
      if {$steps > 0} {
        foreach name [lrange $pads 0 [expr {$steps - 1}]] {
          set pad [$block findInst $name]
          set input [[$pad findITerm A] getNet]
          set output [[$pad findITerm Y] getNet]
          foreach iterm [$output getITerms] {
            if {[$iterm isInputSignal]} {
              $iterm disconnect
              $iterm connect $input
            }
          }
          odb::dbInst_destroy $pad
          odb::dbNet_destroy $output
          incr changes
        }
      }
      if {$steps < 0} {
        set gate_clock [lde_shard_gate_clock $shard]
        for {set added 0} {$added < -$steps} {incr added} {
          set index 0
          while {[$block findInst clkbuf_shard${shard}_route_pad_$index] ne "NULL"} {
            incr index
          }
          lde_insert_before $gate_clock BUFx4_ASAP7_75t_L clkbuf_shard${shard}_route_pad_$index
          incr changes
        }
      }
      puts [format "grt: shard %d pin at %.0f ps (slow), target %.0f: %+d pad buffers" $shard $arrival \
        $target [expr {-$steps}]]
    }
    if {$changes} {
      detailed_placement
    }
    global_route -end_incremental
    estimate_parasitics -global_routing
    if {!$changes} break
  }
  sta::worst_slack_cmd max
  set arrivals [lmap shard {0 1 2 3 4 5 6 7} {format %.0f [lde_arrival_of u_shard$shard/clk clk]}]
  puts [format "grt: shard pins at %s ps (slow); spine mean %.0f ps, target %.0f" [join $arrivals " "] \
    [mean_clock_arrival clk slow] [expr {[mean_clock_arrival clk slow] - $::lde_block_insertion(lde_shard,slow)}]]
}

proc lde_shard_gate_clock {shard} {
  # The clock input of the root gate that drives the shard's clock pin
  set block [ord::get_db_block]
  set net [[[$block findInst u_shard$shard] findITerm clk] getNet]
  while {1} {
    set driver [[$net getFirstOutput] getInst]
    if {[string match ICG* [[$driver getMaster] getName]]} {
      return [$driver findITerm CLK]
    }
    set net [[$driver findITerm A] getNet]
  }
}
