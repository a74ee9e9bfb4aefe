# lde_engine clock balance, sourced by the clock tree's and the global route's steps

# The mean arrival as the SDCs take it; later stages read the flow's written SDC, which lacks it
if {[info commands mean_clock_arrival] eq ""} {
  source /opt/signoff/sdc.tcl
}

proc lde_place_buffer {name master x y} {
  # A placed clock buffer at x, y (database units), with its supplies and an output net
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  if {$inst eq "NULL"} {
    utl::error FLW 958 "cts: cannot create clock buffer $name (name taken)"
  }
  $inst setLocation [expr {int($x)}] [expr {int($y)}]
  $inst setPlacementStatus PLACED
  [$inst findITerm VDD] connect [$block findNet VDD]
  [$inst findITerm VSS] connect [$block findNet VSS]
  set net [odb::dbNet_create $block ${name}_net]
  $net setSigType CLOCK
  [$inst findITerm Y] connect $net
  return $inst
}

proc lde_insert_before {iterm master name} {
  # One buffer between iterm and its driver, placed at the iterm
  set block [ord::get_db_block]
  lassign [$iterm getAvgXY] found x y
  set net [$iterm getNet]
  set buffer [lde_place_buffer $name $master $x $y]
  [$buffer findITerm A] connect $net
  $iterm connect [[$buffer findITerm Y] getNet]
  est::estimate_parasitic_net [get_nets [$net getName]]
  est::estimate_parasitic_net [get_nets ${name}_net]
  return $buffer
}

proc lde_phase_registers {net} {
  # Register clock pins below net, through buffers and clock gates, in this session's netlist
  set pins {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match BUF* $master] || [string match ICG* $master]} {
      set output [[$inst findITerm [expr {[string match ICG* $master] ? "GCLK" : "Y"}]] getNet]
      if {$output ne "NULL"} {
        lappend pins {*}[lde_phase_registers $output]
      }
    } elseif {![[$inst getMaster] isBlock]} {
      lappend pins "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
  return $pins
}

proc lde_mean_of {pins clock} {
  # Mean slow-corner arrival from clock over at most 150 of the pins, evenly spread
  set step [expr {max(1, [llength $pins] / 150)}]
  set sum 0.0
  set count 0
  for {set index 0} {$index < [llength $pins]} {incr index $step} {
    set times [::clock_arrival::at_vertex [lindex [[get_pins [lindex $pins $index]] vertices] 0] rise]
    if {![dict exists $times $clock slow]} continue
    set sum [expr {$sum + [dict get $times $clock slow] * 1e12}]
    incr count
  }
  if {!$count} {
    utl::error FLW 957 "cts: no pin of [lindex $pins 0] ... is clocked by $clock"
  }
  return [expr {$sum / $count}]
}

proc lde_test_probe {on} {
  # scan_clk0 as a clock, with the muxes on the test clocks, for measurements only. Off returns to
  # the functional mode of the SDC (scan_mode at 0), not merely unset: with scan_mode free, a trial
  # run timed the AHB outputs and the gate enables through the test paths (WNS -791 ps).
  if {$on} {
    create_clock -name lde_test_probe -period 10000 [get_ports scan_clk0]
    set_propagated_clock [get_clocks lde_test_probe]
    set_case_analysis 1 [get_ports scan_mode]
    sta::worst_slack_cmd max
  } else {
    set_case_analysis 0 [get_ports scan_mode]
    delete_clock [get_clocks lde_test_probe]
  }
}

proc lde_tree_nets {net} {
  # Nets of the ungated tree below net, through buffers only
  set nets [list $net]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    if {![string match BUF* [[$inst getMaster] getName]]} continue
    set output [[$inst findITerm Y] getNet]
    if {$output ne "NULL"} {
      lappend nets {*}[lde_tree_nets $output]
    }
  }
  return $nets
}

proc lde_arrival_of {pin clock} {
  # Slow-corner arrival from clock at a pin, in ps; empty where the clock does not reach it
  set times [::clock_arrival::at_vertex [lindex [[get_pins $pin] vertices] 0] rise]
  if {![dict exists $times $clock slow]} {
    return ""
  }
  return [expr {[dict get $times $clock slow] * 1e12}]
}

proc lde_balance_fabric {tolerance} {
  # The hclk mux's test input is tapped from phase 0's ungated tree, at the latest net that leaves
  # the fabric registers' mean arrival from scan_clk0 no later than the mean over every register on
  # scan_clk0, and buffers before the mux then close the rest to within tolerance. A separate chain
  # of 25 delay buffers from the port put 650 ps of cell delay beside the core's tree, and on-chip
  # variation across the two paths made up most of the 178 ps by which the fabric registers trailed
  # the reference on the routed layout (lde_engine_signoff_2). On a common path, the tap's share
  # is taken back as reconvergence pessimism.
  set block [ord::get_db_block]
  set hclk_mux [$block findInst {u_clock_ctrl.u_hclk_mux.u_mux}]
  set mux0 [$block findInst {u_clock_ctrl.g_phase\[0\].u_mux.u_mux}]
  if {$hclk_mux eq "NULL" || $mux0 eq "NULL"} {
    utl::error FLW 956 "clock balance: no hclk mux or phase 0 mux"
  }
  set test_input [$hclk_mux findITerm B1]
  set fabric_registers [lsearch -all -inline -not -glob [lde_phase_registers [[$hclk_mux findITerm Y] getNet]] */GCLK]

  # Earlier delay buffers go
  set removed 0
  while {1} {
    set buffer [[[$test_input getNet] getFirstOutput] getInst]
    if {![string match clkbuf_hclk_test_delay_* [$buffer getName]]} break
    set output [$test_input getNet]
    $test_input connect [[$buffer findITerm A] getNet]
    $buffer setDoNotTouch 0
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $output
    incr removed
  }

  # Tap
  lde_test_probe 1
  set reference [mean_clock_arrival lde_test_probe slow]
  set before [lde_mean_of $fabric_registers lde_test_probe]
  set depth [expr {$before - [lde_arrival_of [$hclk_mux getName]/B1 lde_test_probe]}]
  set target [expr {$reference - $depth}]
  set candidates {}
  foreach net [lde_tree_nets [[$mux0 findITerm Y] getNet]] {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} continue
    set arrival [lde_arrival_of "[[$driver getInst] getName]/[[$driver getMTerm] getName]" lde_test_probe]
    if {$arrival eq "" || $arrival > $target || $arrival < $target - 250.0} continue
    lassign [[$driver getInst] getLocation] x y
    lassign [$hclk_mux getLocation] mux_x mux_y
    lappend candidates [list $net $arrival [expr {abs($x - $mux_x) + abs($y - $mux_y)}]]
  }

  # The nearest candidates up to 250 ps before the target are tried on the mux itself, since a far
  # tap adds its wire
  set home [$test_input getNet]
  set best [list $home $before]
  foreach candidate [lrange [lsort -integer -index 2 $candidates] 0 11] {
    set net [lindex $candidate 0]
    $test_input connect $net
    est::estimate_parasitic_net [get_nets [$net getName]]
    est::estimate_parasitic_net [get_nets [$home getName]]
    sta::worst_slack_cmd max
    set trial [lde_mean_of $fabric_registers lde_test_probe]
    if {$trial <= $reference + $tolerance &&
        ([lindex $best 1] > $reference + $tolerance || $trial > [lindex $best 1])} {
      set best [list $net $trial]
    }
    $test_input connect $home
    est::estimate_parasitic_net [get_nets [$net getName]]
    est::estimate_parasitic_net [get_nets [$home getName]]
  }
  $test_input connect [lindex $best 0]
  est::estimate_parasitic_net [get_nets [[lindex $best 0] getName]]
  est::estimate_parasitic_net [get_nets [$home getName]]
  set best_arrival [lde_arrival_of "[[[[lindex $best 0] getFirstOutput] getInst] getName]/[[[[lindex $best 0] getFirstOutput] getMTerm] getName]" lde_test_probe]
  set best [lindex $best 0]
  sta::worst_slack_cmd max
  set reference [mean_clock_arrival lde_test_probe slow]
  set tapped [lde_mean_of $fabric_registers lde_test_probe]

  # Delay buffers for the rest
  set added 0
  while {[lde_mean_of $fabric_registers lde_test_probe] < $reference - $tolerance && $added < 40} {
    lde_insert_before $test_input BUFx4_ASAP7_75t_L clkbuf_hclk_test_delay_$added
    sta::worst_slack_cmd max
    set reference [mean_clock_arrival lde_test_probe slow]
    incr added
  }
  puts [format "clock balance: test mode, every register at %.0f ps (slow); fabric registers %.0f ps before, %.0f on tap %s (%.0f ps), %.0f after %d delay buffers (%d removed)" \
    $reference $before $tapped [$best getName] $best_arrival [lde_mean_of $fabric_registers lde_test_probe] $added $removed]
  lde_test_probe 0
}

proc lde_port_registers {} {
  # Registers of clk that take an input port of the streams or drive an output port
  set names {}
  foreach port [get_ports {s_axis_* m_axis_tready}] {
    foreach pin [get_fanout -from $port -endpoints_only -flat] {
      if {[string first / [get_full_name $pin]] < 0} continue
      dict set names [[sta::sta_to_db_inst [get_cells -of_objects $pin]] getName] 1
    }
  }
  foreach port [get_ports {m_axis_tvalid m_axis_tdata[*] m_axis_tlast s_axis_tready}] {
    foreach pin [get_fanin -to $port -startpoints_only -flat] {
      if {[string first / [get_full_name $pin]] < 0} continue
      dict set names [[sta::sta_to_db_inst [get_cells -of_objects $pin]] getName] 1
    }
  }
  return [dict keys $names]
}

proc lde_range_of {pins clock} {
  # Earliest and latest slow-corner arrival from clock over the pins
  set arrivals {}
  foreach pin $pins {
    set times [::clock_arrival::at_vertex [lindex [[get_pins $pin] vertices] 0] rise]
    if {[dict exists $times $clock slow]} {
      lappend arrivals [expr {[dict get $times $clock slow] * 1e12}]
    }
  }
  if {![llength $arrivals]} {
    utl::error FLW 964 "cts: no pin of [lindex $pins 0] ... is clocked by $clock"
  }
  return [list [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals]]
}

proc lde_balance_port_groups {early late} {
  # Port budgets count from the mean arrival over every register of clk, and each port register
  # must sit within 5% of the period of it. Each clock gate whose registers include port registers
  # gets buffers on its clock input until its earliest port register is no more than early ps
  # before the mean, or its latest would pass late ps after it. Padded by their mean to 10 ps,
  # the groups' earliest registers were still 49.3 ps early on the routed wire
  # (lde_engine_signoff_3, 47.2 allowed), and the fill inputs into them missed setup by 43 ps.
  set block [ord::get_db_block]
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
  set padded 0
  dict for {gate pins} $groups {
    set clock_pin [[$block findInst $gate] findITerm CLK]
    lassign [lde_range_of $pins clk] first_before last_before
    set added 0
    while {1} {
      lassign [lde_range_of $pins clk] first last
      if {$first >= $reference - $early || $last >= $reference + $late - 10 || $added >= 10} break
      set index 0
      while {[$block findInst clkbuf_port_delay_$index] ne "NULL"} {
        incr index
      }
      lde_insert_before $clock_pin BUFx4_ASAP7_75t_L clkbuf_port_delay_$index
      sta::worst_slack_cmd max
      incr added
      incr padded
    }
    lassign [lde_range_of $pins clk] first last
    puts [format "clock balance: gate %s, %d port registers from %.0f..%.0f to %.0f..%.0f ps (slow) over %d buffers; all registers at %.0f" \
      $gate [llength $pins] $first_before $last_before $first $last $added $reference]
  }
  return $padded
}
