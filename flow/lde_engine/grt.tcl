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

set ::lde_grt_balance [expr {[info exists ::env(LDE_GRT_BALANCE)] && $::env(LDE_GRT_BALANCE)}]

# Timing repair within bounds
# The step's timing repair once ran 45 minutes on clock-skew misses that buffering cannot mend
# (lde_engine_route_1). Its passes are bounded; what is left shows in the step's report.
if {[info commands ::lde_repair_timing_stock] eq ""} {
  rename ::repair_timing_helper ::lde_repair_timing_stock
  proc ::repair_timing_helper {args} {
    if {$::lde_grt_balance} {
      ::lde_balance_shard_pins_on_routes
      ::lde_balance_ports_on_routes
    }
    ::lde_repair_timing_stock -setup -max_passes 10 {*}$args
    ::lde_repair_slew_again
    ::lde_repair_timing_stock -hold {*}$args
  }
}

# Design repair between setup and hold repair
# The setup repair removes buffers on critical nets, and nothing checks slew after it. In
# lde_engine_route_7 it removed 75, and the far shards' fill pins came out at up to 414 ps against
# their views' 100. Run again after the setup repair (lde_engine_route_7b), the design repair found
# 83 nets over the limit and mended them, and no shard pin missed on the routed wire. The hold
# repair comes last.
proc ::lde_repair_slew_again {} {
  if {[info commands ::lde_repair_design_stock] ne ""} {
    ::lde_repair_design_stock
  } else {
    ::repair_design_helper
  }
  global_route -start_incremental
  detailed_placement
  set res_aware {}
  append_env_var res_aware ENABLE_RESISTANCE_AWARE -resistance_aware 0
  global_route -end_incremental {*}$res_aware
  estimate_parasitics -global_routing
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


# Edits on the global route
# The shard input buffers, the shard pins' and the port groups' pads below run with
# ENGINE_GRT_BALANCE=1 only. In lde_engine_route_6 they ran (the shard pins went from 612..637 to
# 587..606 ps against a target of 597), but the buffers left the shard input nets as slow as
# before, and the step's timing repair after the edits stopped with EST-0104 (inconsistent
# parasitics state).
# Every edit below is made in the database, in one incremental window with one legalization: an
# edit through the resizer with a timing query after it re-legalized the whole engine and updated
# its global route each time, about three minutes an edit (lde_engine_route_6, first attempt).
proc lde_route_buffer {name master x y} {
  # A placed buffer at x, y (database units) with its supplies and an output net
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  $inst setLocation [expr {int($x)}] [expr {int($y)}]
  $inst setPlacementStatus PLACED
  [$inst findITerm VDD] connect [$block findNet VDD]
  [$inst findITerm VSS] connect [$block findNet VSS]
  set net [odb::dbNet_create $block ${name}_net]
  [$inst findITerm Y] connect $net
  return $inst
}

proc lde_route_edits_end {} {
  detailed_placement
  global_route -end_incremental
  estimate_parasitics -global_routing
}

proc lde_unique_name {prefix} {
  set block [ord::get_db_block]
  set index 0
  while {[$block findInst ${prefix}_$index] ne "NULL"} {
    incr index
  }
  return ${prefix}_$index
}

# Shard input edges
# The shard views take setup at a 100 ps input edge and limit every data pin to it. The step's
# design repair left long nets into the far shards' fill pins: in lde_engine_route_5,
# place14620 (BUFx3) drove u_shard5 and u_shard6's fill_data[177] over 118 um, 166.5 ps at the
# pins at SS. After the stock repair, each net whose shard pins see more than 70 ps on the global
# route gets a buffer at the centre of those pins, which leaves the routed wire 30 ps.
proc lde_shard_input_nets {limit} {
  # Nets whose shard data pins see more than limit ps at SS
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
  foreach name $names {
    set net [sta::sta_to_db_net [get_nets $name]]
    set loads {}
    set xs {}
    set ys {}
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal] || ![string match u_shard* [[$iterm getInst] getName]]} continue
      lassign [$iterm getAvgXY] found x y
      lappend loads $iterm
      lappend xs $x
      lappend ys $y
    }
    set buffer [lde_route_buffer [lde_unique_name shard_edge] BUFx6f_ASAP7_75t_L \
      [expr {[tcl::mathop::+ {*}$xs] / double([llength $xs])}] \
      [expr {[tcl::mathop::+ {*}$ys] / double([llength $ys])}]]
    [$buffer findITerm A] connect $net
    foreach iterm $loads {
      $iterm disconnect
      $iterm connect [[$buffer findITerm Y] getNet]
    }
  }
}

# The stock repair leaves its buffers unlegalized, and the first timing query after it legalizes
# them with the default reach, which failed on long-wire buffers over a shard (DPL-0036). So they
# are legalized with the placement's reach first, and the shard pins read on a fresh estimate.
if {$::lde_grt_balance && [info commands ::lde_repair_design_stock] eq ""} {
  rename ::repair_design_helper ::lde_repair_design_stock
  proc ::repair_design_helper {args} {
    ::lde_repair_design_stock {*}$args
    global_route -start_incremental
    ::lde_route_edits_end
    set nets [::lde_shard_input_nets 70.0]
    puts "grt: [llength $nets] shard input nets over 70 ps, buffered at their pins"
    if {[llength $nets]} {
      global_route -start_incremental
      ::lde_buffer_shard_inputs $nets
      ::lde_route_edits_end
      puts "grt: shard input nets still over 70 ps: [llength [::lde_shard_input_nets 70.0]]"
    }
  }
}

# Shard pins to the spine, on the global route
# The tree's step clocks each shard pin one shard insertion ahead of the spine's mean, on the
# placement estimate. On the routed wire of lde_engine_route_5 the spine's mean came 43 ps earlier
# than that estimate (890 to 847 ps at SS) while the pins stayed near 600 ps, so the shards'
# registers ran about 36 ps after the spine's: flat timing read the port budgets 44 ps worse than
# sign-off, whose mean leaves the shards out, and hold into the shards 13 ps short. The global
# route's parasitics gave a spine mean of 855 ps for that layout, near the routed one. Here each
# shard pin goes to within 8 ps of that mean less the shard's insertion: a late pin loses pad
# buffers of the tree's step ahead of its root gate (23 ps each at SS), an early one gets more.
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

proc lde_pad_before {iterm prefix count} {
  # count clock buffers in a chain right before iterm
  for {set added 0} {$added < $count} {incr added} {
    lassign [$iterm getAvgXY] found x y
    set buffer [lde_route_buffer [lde_unique_name $prefix] BUFx4_ASAP7_75t_L $x $y]
    [[$buffer findITerm Y] getNet] setSigType CLOCK
    [$buffer findITerm A] connect [$iterm getNet]
    set load [$iterm getInst]
    set held [$load isDoNotTouch]
    $load setDoNotTouch 0
    $iterm disconnect
    $iterm connect [[$buffer findITerm Y] getNet]
    $load setDoNotTouch $held
    # The flow's own clock buffers stay as built through timing repair
    $buffer setDoNotTouch 1
  }
}

proc lde_remove_buffer {inst} {
  set input [[$inst findITerm A] getNet]
  set output [[$inst findITerm Y] getNet]
  foreach iterm [$output getITerms] {
    if {[$iterm isInputSignal]} {
      set load [$iterm getInst]
      set held [$load isDoNotTouch]
      $load setDoNotTouch 0
      $iterm disconnect
      $iterm connect $input
      $load setDoNotTouch $held
    }
  }
  $inst setDoNotTouch 0
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $output
}

proc lde_balance_shard_pins_on_routes {} {
  source $::env(LDE_ROOT)/flow/lde_engine/clock_balance.tcl
  source $::env(LDE_SHARD_VIEWS)/lde_shard_slow_clock.tcl
  set block [ord::get_db_block]
  set pad_delay 23.0
  sta::worst_slack_cmd max
  set target [expr {[mean_clock_arrival clk slow] - $::lde_block_insertion(lde_shard,slow)}]
  set edits {}
  for {set shard 0} {$shard < 8} {incr shard} {
    set arrival [lde_arrival_of u_shard$shard/clk clk]
    set steps [expr {int(round(($arrival - $target) / $pad_delay))}]
    if {abs($arrival - $target) <= 8} {
      set steps 0
    }
    lappend edits $shard $arrival $steps
  }
  global_route -start_incremental
  foreach {shard arrival steps} $edits {
    set done 0
    if {$steps > 0} {
      set pads {}
      foreach inst [$block getInsts] {
        if {[string match clkbuf_shard${shard}_pad_* [$inst getName]]} {
          lappend pads $inst
        }
      }
      foreach pad [lrange $pads 0 [expr {$steps - 1}]] {
        lde_remove_buffer $pad
        incr done -1
      }
    } elseif {$steps < 0} {
      lde_pad_before [lde_shard_gate_clock $shard] clkbuf_shard${shard}_route_pad [expr {-$steps}]
      set done [expr {-$steps}]
    }
    puts [format "grt: shard %d pin at %.0f ps (slow), target %.0f: %+d pad buffers" $shard $arrival \
      $target $done]
  }
  lde_route_edits_end
  sta::worst_slack_cmd max
  set arrivals [lmap shard {0 1 2 3 4 5 6 7} {format %.0f [lde_arrival_of u_shard$shard/clk clk]}]
  set mean [mean_clock_arrival clk slow]
  puts [format "grt: shard pins at %s ps (slow); spine mean %.0f ps, target %.0f" [join $arrivals " "] \
    $mean [expr {$mean - $::lde_block_insertion(lde_shard,slow)}]]
}

# Port registers to the mean, on the global route
# The clock tree's step pads each port group against the placement estimate of the clock wires.
# On the routed wire of lde_engine_route_5 the fill distributor's skid registers then came 50 ps
# before the mean (47.2 allowed), where the tree's step had put them 14 ps before it: their long
# clock wire to the west edge is faster routed than estimated. Each group whose earliest port
# register is more than 15 ps before the mean on the global route's parasitics gets buffers ahead
# of its gate (25 ps each at SS), as long as its latest stays 25 ps inside the mean.
proc lde_balance_ports_on_routes {} {
  source $::env(LDE_ROOT)/flow/lde_engine/clock_balance.tcl
  set block [ord::get_db_block]
  set pad_delay 25.0
  sta::worst_slack_cmd max
  set reference [mean_clock_arrival clk slow]
  set groups {}
  foreach register [lde_port_registers] {
    set inst [$block findInst $register]
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    set net [[$inst findITerm CLK] getNet]
    while {1} {
      set driver [[$net getFirstOutput] getInst]
      set master [[$driver getMaster] getName]
      if {![string match BUF* $master]} break
      set net [[$driver findITerm A] getNet]
    }
    if {![string match ICG* $master]} continue
    dict lappend groups [$driver getName] $register/CLK
  }
  set edits {}
  dict for {gate pins} $groups {
    lassign [lde_range_of $pins clk] first last
    set room [expr {$reference + 25 - 10 - $last}]
    set need [expr {$reference - 15 - $first}]
    set count 0
    if {$need > 0} {
      set count [expr {min(int(ceil($need / $pad_delay)), int(floor($room / $pad_delay)))}]
    }
    puts [format "grt: gate %s, %d port registers at %.0f..%.0f ps (slow), mean %.0f: %d buffers" \
      $gate [llength $pins] $first $last $reference [expr {max($count, 0)}]]
    if {$count > 0} {
      lappend edits $gate $count
    }
  }
  if {![llength $edits]} return
  global_route -start_incremental
  foreach {gate count} $edits {
    lde_pad_before [[$block findInst $gate] findITerm CLK] clkbuf_port_route_pad $count
  }
  lde_route_edits_end
  sta::worst_slack_cmd max
  dict for {gate pins} $groups {
    lassign [lde_range_of $pins clk] first last
    puts [format "grt: gate %s now %.0f..%.0f ps (slow), mean %.0f" $gate $first $last \
      [mean_clock_arrival clk slow]]
  }
}
