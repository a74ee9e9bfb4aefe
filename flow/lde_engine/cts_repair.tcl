# lde_engine after the tree: shard clock branches, port budgets on the built tree, timing repair

source $::env(LDE_ROOT)/flow/lde_engine/clock_balance.tcl

# Port budgets
# The SDC counts port delays from the mean clock arrival once the tree exists
set ::clock_tree_built 1
read_sdc $::env(LDE_SDC_FILE)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

set block [ord::get_db_block]
set units [expr {double([$block getDbUnitsPerMicron])}]

# The shard's mean register insertion at each corner, written with its views
foreach corner {slow fast} {
  set file $::env(LDE_SHARD_VIEWS)/lde_shard_${corner}_clock.tcl
  if {![file exists $file]} {
    utl::error FLW 952 "cts: $file is missing; write the shard's views from a database with its tree"
  }
  source $file
}
set shard_insertion $::lde_block_insertion(lde_shard,slow)

proc lde_clock_arrival {pin corner} {
  sta::worst_slack_cmd max
  set times [::clock_arrival::at_vertex [lindex [[get_pins $pin] vertices] 0] rise]
  return [expr {[dict get $times clk $corner] * 1e12}]
}



# Phase muxes
# The muxes of phases 1 to 3 take the functional clock where phase 0's mux takes it, at the end of
# the port's tree
set mux0 [$block findInst [format {u_clock_ctrl.g_phase\[%d\].u_mux.u_mux} 0]]
set clock_input [[$mux0 findITerm A1] getNet]
foreach name $::lde_phase_muxes {
  set mux [$block findInst $name]
  [$mux findITerm A1] connect $clock_input
  $mux setLocation {*}[$mux0 getLocation]
}
puts "cts: phase muxes fed from [$clock_input getName]"

# Mode select at the clock muxes
# scan_mode drove its 16 pins unbuffered from the top edge, and each clock mux's select inverter
# (INVx1) stayed by the port while the phase muxes sit 170 um below it: their select pins reached
# 0.92 ns of slew at SS (lde_engine_signoff_3, 320 ps allowed). The flow's design repair leaves
# the net, which its constraints hold constant. Each select inverter moves to its mux, a buffer by
# the phase muxes drives their selects and inverters, and a buffer at the port drives the rest.
proc lde_mode_buffer {name master x y loads} {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  if {$inst eq "NULL"} {
    utl::error FLW 965 "cts: cannot create buffer $name (name taken)"
  }
  $inst setLocation [expr {int($x)}] [expr {int($y)}]
  $inst setPlacementStatus PLACED
  [$inst findITerm VDD] connect [$block findNet VDD]
  [$inst findITerm VSS] connect [$block findNet VSS]
  set input_net [[lindex $loads 0] getNet]
  set net [odb::dbNet_create $block ${name}_net]
  [$inst findITerm Y] connect $net
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $net
  }
  [$inst findITerm A] connect $input_net
  return $inst
}
set mode_net [[$block findBTerm scan_mode] getNet]
set phase_selects {}
foreach mux_name [list [$mux0 getName] {*}$::lde_phase_muxes u_clock_ctrl.u_hclk_mux.u_mux] {
  set mux [$block findInst $mux_name]
  set inverter [$block findInst [regsub {u_mux$} $mux_name u_select_inv]]
  if {$mux eq "NULL" || $inverter eq "NULL"} {
    utl::error FLW 966 "cts: no clock mux or select inverter at $mux_name"
  }
  lassign [$mux getLocation] x y
  $inverter setLocation $x $y
  if {$mux_name ne "u_clock_ctrl.u_hclk_mux.u_mux"} {
    foreach iterm [list [$mux findITerm B2] [$inverter findITerm A]] {
      if {[$iterm getNet] ne $mode_net} {
        utl::error FLW 967 "cts: the select of $mux_name is not on scan_mode"
      }
      lappend phase_selects $iterm
    }
  }
}
lassign [$mux0 getLocation] x y
set phase_buffer [lde_mode_buffer scan_mode_phase_buffer BUFx4_ASAP7_75t_R $x $y $phase_selects]
set port_loads {}
foreach iterm [$mode_net getITerms] {
  lappend port_loads $iterm
}
set port_box [[$block findBTerm scan_mode] getBBox]
set core [$block getCoreArea]
set x [expr {min(max(([$port_box xMin] + [$port_box xMax]) / 2, [$core xMin]), [$core xMax] - 2000)}]
set y [expr {min(max(([$port_box yMin] + [$port_box yMax]) / 2, [$core yMin]), [$core yMax] - 2000)}]
lde_mode_buffer scan_mode_port_buffer BUFx4_ASAP7_75t_R $x $y $port_loads
# A repeater halfway along the 170 um to the phase muxes: driven from the port's buffer alone, the
# phase muxes' buffer saw 0.448 ns of slew at SS (lde_engine_signoff_5_partial)
lassign [$phase_buffer getLocation] phase_x phase_y
lde_mode_buffer scan_mode_mid_buffer BUFx4_ASAP7_75t_R [expr {($x + $phase_x) / 2}] \
  [expr {($y + $phase_y) / 2}] [list [$phase_buffer findITerm A]]
puts "cts: scan_mode buffered at the port ([llength $port_loads] loads), halfway and at the phase\
  muxes ([llength $phase_selects] loads); select inverters at their muxes"

# Shard branches
# Each shard gate takes its phase mux's output, ahead of the spine's tree, over BUFx12 repeaters
# every 100 um, and sits at the end of that trunk beside the shard's clock pin, in place of the
# placement's buffers. The gate is clocked late there, so that its enable, launched by the spine's
# registers, meets setup.
set repeater_pitch [expr {100.0 * $units}]
foreach entry $::lde_shard_gates {
  lassign $entry shard gate_name
  set gate [$block findInst $gate_name]
  set phase [expr {$shard % 4}]
  set mux [$block findInst [format {u_clock_ctrl.g_phase\[%d\].u_mux.u_mux} $phase]]
  if {$mux eq "NULL"} {
    utl::error FLW 953 "cts: no clock mux for phase $phase"
  }
  lassign [$mux getLocation] mux_x mux_y

  # Old buffers between the gate and the pin go
  set pin [[$block findInst u_shard$shard] findITerm clk]
  set net [$pin getNet]
  while {[set driver [[$net getFirstOutput] getInst]] ne $gate} {
    if {![string match BUF* [[$driver getMaster] getName]]} {
      utl::error FLW 954 "cts: [$driver getName] between $gate_name and u_shard$shard/clk is no buffer"
    }
    set upstream [[$driver findITerm A] getNet]
    $pin disconnect
    odb::dbInst_destroy $driver
    if {[llength [$net getITerms]] == 0} {
      odb::dbNet_destroy $net
    }
    $pin connect $upstream
    set net $upstream
  }

  # The gate beside the pin, repeaters from the mux to the gate
  lassign [$pin getAvgXY] found pin_x pin_y
  $gate setLocation [expr {int($pin_x)}] [expr {int($pin_y)}]
  set clock_pin [$gate findITerm CLK]
  $clock_pin connect [[$mux findITerm Y] getNet]
  set length [expr {abs($pin_x - $mux_x) + abs($pin_y - $mux_y)}]
  set count [expr {max(1, int(ceil($length / $repeater_pitch)))}]
  for {set step 0} {$step < $count} {incr step} {
    set fraction [expr {double($step) / $count}]
    set x [expr {$mux_x + $fraction * ($pin_x - $mux_x)}]
    set y [expr {$mux_y + $fraction * ($pin_y - $mux_y)}]
    set buffer [lde_place_buffer clkbuf_shard${shard}_$step BUFx12_ASAP7_75t_L $x $y]
    [$buffer findITerm A] connect [$clock_pin getNet]
    $clock_pin connect [[$buffer findITerm Y] getNet]
  }
  puts [format "cts: shard %d gate %s on phase %d, %d repeaters over %.0f um" $shard $gate_name \
    $phase $count [expr {$length / $units}]]
}

# Root gates upsized
# An ICGx1 at a shard pin takes 110 ps at SS and an ICGx4 50, so the gate can be clocked that much
# later for the same pin arrival, and its enable gains the difference.
foreach inst [$block getInsts] {
  if {![string match *u_clock_ctrl.g_*.u_gate.u_icg [$inst getName]]} continue
  if {![regexp {^ICGx1_ASAP7_75t_(.*)$} [[$inst getMaster] getName] -> flavor]} continue
  $inst swapMaster [[ord::get_db] findMaster ICGx4_ASAP7_75t_$flavor]
  puts "cts: root gate [$inst getName] is now [[$inst getMaster] getName]"
}
detailed_placement
estimate_parasitics -placement

# Spine delay
# The spine's registers (lockup latches included) are to be clocked one shard insertion after the
# latest shard pin. Each phase mux gets a chain of buffers ahead of its other loads, one at a time,
# until its registers' mean reaches that.
set shard_arrivals {}
for {set shard 0} {$shard < 8} {incr shard} {
  lappend shard_arrivals [lde_clock_arrival u_shard$shard/clk slow]
}
set latest [tcl::mathfunc::max {*}$shard_arrivals]
set target [expr {$latest + $shard_insertion}]
puts [format "cts: shard pins at %s ps (slow); shard insertion %.0f ps; spine target %.0f ps" \
  [join [lmap a $shard_arrivals {format %.0f $a}] " "] $shard_insertion $target]

set gate_names [lmap entry $::lde_shard_gates {lindex $entry 1}]
proc lde_mean {pins} {
  # Mean slow-corner arrival over at most 150 of the pins, evenly spread
  set step [expr {max(1, [llength $pins] / 150)}]
  set sum 0.0
  set count 0
  # One timing update, then the arrivals as they stand
  sta::worst_slack_cmd max
  for {set index 0} {$index < [llength $pins]} {incr index $step} {
    set times [::clock_arrival::at_vertex [lindex [[get_pins [lindex $pins $index]] vertices] 0] rise]
    set sum [expr {$sum + [dict get $times clk slow] * 1e12}]
    incr count
  }
  return [expr {$sum / max(1, $count)}]
}
proc lde_delay_buffer {mux net head name} {
  # A buffer beside the mux, between net and the loads in head; returns the buffer's input
  lassign [$mux getLocation] x y
  set buffer [lde_place_buffer $name BUFx12_ASAP7_75t_L $x $y]
  [$buffer findITerm A] connect $net
  foreach iterm $head {
    $iterm connect [[$buffer findITerm Y] getNet]
  }
  est::estimate_parasitic_net [get_nets [$net getName]]
  est::estimate_parasitic_net [get_nets ${name}_net]
  return [list [$buffer findITerm A]]
}
proc lde_delay_phase {phase target gate_names} {
  # Buffers ahead of the phase mux's own loads, one at a time, until its registers' mean (the
  # shards left out) reaches the target
  set block [ord::get_db_block]
  set mux [$block findInst [format {u_clock_ctrl.g_phase\[%d\].u_mux.u_mux} $phase]]
  set net [[$mux findITerm Y] getNet]
  set loads {}
  foreach iterm [$net getITerms] {
    set load_name [[$iterm getInst] getName]
    if {[$iterm isOutputSignal] || $load_name in $gate_names || [string match clkbuf_shard* $load_name]} {
      continue
    }
    lappend loads $iterm
  }
  if {![llength $loads]} return
  set registers {}
  foreach iterm $loads {
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match BUF* $master] || [string match ICG* $master]} {
      set output [[$inst findITerm [expr {[string match ICG* $master] ? "GCLK" : "Y"}]] getNet]
      lappend registers {*}[lde_phase_registers $output]
    } else {
      lappend registers "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
  set registers [lsearch -all -inline -not -glob $registers */GCLK]
  if {![llength $registers]} return
  set before [lde_mean $registers]
  set added 0
  set head $loads
  while {[lde_mean $registers] < $target - 12 && $added < 40} {
    set head [lde_delay_buffer $mux $net $head clkbuf_spine_delay_${phase}_$::lde_spine_delays]
    incr ::lde_spine_delays
    incr added
  }
  puts [format "cts: phase %d, %d registers from %.0f to %.0f ps (slow) over %d delay buffers" \
    $phase [llength $registers] $before [lde_mean $registers] $added]
}
set ::lde_spine_delays 0
for {set phase 0} {$phase < 4} {incr phase} {
  lde_delay_phase $phase $target $gate_names
}

# Lockup latches of phases 1 and 2
# Their phases had no tree (the muxes were off the clock net), so the last delay buffer drives
# latches spread over the die: 470 ps of wire at the fast corner. Long clock wires get repeaters
# every 70 um (at 200 um the latches still saw 231 ps of clock slew, lde_engine_signoff_1, and at
# 100 um 60.86 ps at TT, lde_engine_signoff_3, against 60 allowed).
set ::lde_clock_wire_length 70
estimate_parasitics -placement
repair_clock_nets -max_wire_length $::lde_clock_wire_length
estimate_parasitics -placement

# Gated subtrees to the spine's target
# The tree builder balances a gated subtree against the ungated registers only coarsely (the
# spine's registers spread from 575 to 1,051 ps in lde_engine_signoff_1). Pads go on each gate's
# clock input, parents before children, so that the gate is clocked as late as its registers allow
# and its enable keeps the time that the pads add. Padding the leaf groups below the gates instead
# left the gates early and their enables' start registers late (lde_engine_cts_3).
set skip [concat $gate_names [lmap inst [$block getInsts] {
  if {![string match clkbuf_shard* [$inst getName]]} continue
  $inst getName
}]]
set mux0 [$block findInst [format {u_clock_ctrl.g_phase\[%d\].u_mux.u_mux} 0]]
set gate_order {}
set register_means {}
set nets [list [[$mux0 findITerm Y] getNet]]
while {[llength $nets]} {
  set net [lindex $nets 0]
  set nets [lrange $nets 1 end]
  set registers {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    if {[$inst getName] in $skip} continue
    set master [$inst getMaster]
    if {[string match ICG* [$master getName]]} {
      set output [[$inst findITerm GCLK] getNet]
      if {$output eq "NULL"} continue
      lappend gate_order [$inst getName]
      lappend nets $output
    } elseif {[string match BUF* [$master getName]]} {
      set output [[$inst findITerm Y] getNet]
      if {$output ne "NULL"} {
        lappend nets $output
      }
    } elseif {![$master isBlock]} {
      lappend registers "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
  if {[llength $registers]} {
    lappend register_means [lde_mean $registers]
  }
}

# The target is at least the latest tenth of the leaf groups, since no pad makes a group earlier
set spine_target $target
set register_means [lsort -real $register_means]
set late_tenth [lindex $register_means [expr {int(0.9 * ([llength $register_means] - 1))}]]
if {$late_tenth > $spine_target} {
  puts [format "cts: spine target raised from %.0f to %.0f ps (slow), the latest tenth of the leaf groups" \
    $spine_target $late_tenth]
  set spine_target $late_tenth

  # The lockup latches of phases 1 to 3 follow the raised target, since they take the data of
  # the spine's late groups: aimed at the first target, those of phases 1 and 2 missed setup by
  # 98 ps (lde_engine_cts_4)
  for {set phase 1} {$phase < 4} {incr phase} {
    lde_delay_phase $phase $spine_target $gate_names
  }
  estimate_parasitics -placement
  repair_clock_nets -max_wire_length $::lde_clock_wire_length
  estimate_parasitics -placement
}
set gate_pads 0
foreach gate_name $gate_order {
  set gate [$block findInst $gate_name]
  set registers [lsearch -all -inline -not -glob [lde_phase_registers [[$gate findITerm GCLK] getNet]] */GCLK]
  if {![llength $registers]} continue
  set before [lde_mean $registers]
  set added 0
  while {[lde_mean $registers] < $spine_target - 15 && $added < 30} {
    lde_insert_before [$gate findITerm CLK] BUFx4_ASAP7_75t_L clkbuf_gate_delay_$gate_pads
    incr gate_pads
    incr added
  }
  if {$added} {
    puts [format "cts: gate %s, %d registers from %.0f to %.0f ps (slow) over %d buffers" $gate_name \
      [llength $registers] $before [lde_mean $registers] $added]
  }
}
puts "cts: $gate_pads delay buffers ahead of [llength $gate_order] gates"

# Shard pins to the latest
# Buffers right before each early shard's gate bring its pin within 8 ps of the latest, or of the
# spine's target less the shard's insertion where that is later. They go
# ahead of the gate, so that the gate is clocked as late as its shard and its enable has the time.
array set gate_of {}
foreach entry $::lde_shard_gates {
  set gate_of([lindex $entry 0]) [lindex $entry 1]
}
set shard_pin_target [expr {max($latest, $spine_target - $shard_insertion)}]
puts [format "cts: shard pins to %.0f ps (slow)" $shard_pin_target]
for {set shard 0} {$shard < 8} {incr shard} {
  set gate_clock [[$block findInst $gate_of($shard)] findITerm CLK]
  set added 0
  while {[lde_clock_arrival u_shard$shard/clk slow] < $shard_pin_target - 8 && $added < 40} {
    lde_insert_before $gate_clock BUFx4_ASAP7_75t_L clkbuf_shard${shard}_pad_$added
    incr added
  }
  puts [format "cts: shard %d pin at %.0f ps (slow) %.0f ps (fast) after %d pad buffers" $shard \
    [lde_clock_arrival u_shard$shard/clk slow] [lde_clock_arrival u_shard$shard/clk fast] $added]
}
detailed_placement
estimate_parasitics -placement
puts [format "cts: spine registers' mean %.0f ps (slow), %.0f ps (fast); shard insertion %.0f and %.0f" \
  [mean_clock_arrival clk slow] [mean_clock_arrival clk fast] $shard_insertion \
  $::lde_block_insertion(lde_shard,fast)]

# Root-gate enables
# A root gate is clocked ahead of the spine's registers: a shard's gate by about the shard's
# insertion and its own delay, a unit's gate by its subtree. Its enable, launched by those
# registers, then has far less than a period, and missed setup by up to 720 ps before repair. So
# each register that starts a root gate's enable is clocked earlier, from the ungated tree, 100 ps
# after the earliest root gate it feeds, but never more than 400 ps ahead of the spine's mean, so
# that the register's own inputs keep most of the period; none is clocked later than before.
set mux0 [$block findInst [format {u_clock_ctrl.g_phase\[%d\].u_mux.u_mux} 0]]
set taps {}
foreach net [lde_tree_nets [[$mux0 findITerm Y] getNet]] {
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} continue
  set driver_inst [$driver getInst]
  if {![string match BUF* [[$driver_inst getMaster] getName]]} continue
  if {[catch {lde_clock_arrival [$driver_inst getName]/Y slow} arrival]} continue
  lappend taps [list $net $arrival]
}
set earliest {}
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} continue
  set name [$inst getName]
  if {![string match *u_clock_ctrl.g_* $name]} continue
  set enable [get_pins $name/ENA]
  if {[get_property $enable slack_max] >= 0} continue
  # Gates of the fabric domain (hclk) are left alone
  if {[catch {lde_clock_arrival $name/CLK slow} gate_arrival]} continue
  foreach start [get_fanin -to $enable -startpoints_only -flat] {
    if {[string first / [get_full_name $start]] < 0} continue
    set register [[sta::sta_to_db_inst [get_cells -of_objects $start]] getName]
    if {![dict exists $earliest $register] || $gate_arrival < [dict get $earliest $register]} {
      dict set earliest $register $gate_arrival
    }
  }
}
set spine_mean [mean_clock_arrival clk slow]
dict for {register gate_arrival} $earliest {
  set target [expr {max($gate_arrival + 100.0, $spine_mean - 400.0)}]
  set clock_pin [[$block findInst $register] findITerm CLK]
  # A register of the fabric domain that reaches a core gate crosses by a synchronizer: left alone
  if {[catch {lde_clock_arrival $register/CLK slow} before]} {
    puts "cts: enable register $register is not on clk, left alone"
    continue
  }
  # Never earlier than the register's own input allows, with 50 ps kept: unbounded, the move of
  # u_seq.unit_clk_en to 668 ps failed its input from u_cdc by 320 ps
  set input_slack [get_property [get_pins $register/D] slack_max]
  set earliest_allowed [expr {$before - ($input_slack - 50.0)}]
  # The nearest taps by their driver's arrival are tried on the register itself, since a far tap
  # adds its wire
  set home [$clock_pin getNet]
  set candidates [lsort -real -index 2 [lmap tap $taps {
    list {*}$tap [expr {abs([lindex $tap 1] - $target)}]
  }]]
  set best [list $home $before]
  foreach tap [lrange $candidates 0 11] {
    $clock_pin connect [lindex $tap 0]
    est::estimate_parasitic_net [get_nets [[lindex $tap 0] getName]]
    est::estimate_parasitic_net [get_nets [$home getName]]
    set trial [lde_clock_arrival $register/CLK slow]
    if {$trial >= $earliest_allowed && $trial < $before - 20.0 &&
        abs($trial - $target) < abs([lindex $best 1] - $target)} {
      set best [list [lindex $tap 0] $trial]
    }
    $clock_pin connect $home
    est::estimate_parasitic_net [get_nets [[lindex $tap 0] getName]]
    est::estimate_parasitic_net [get_nets [$home getName]]
  }
  if {[lindex $best 1] >= $before} {
    puts [format "cts: enable register %s left at %.0f ps (slow): input slack %.0f ps" $register \
      $before $input_slack]
    continue
  }
  $clock_pin connect [lindex $best 0]
  est::estimate_parasitic_net [get_nets [[lindex $best 0] getName]]
  puts [format "cts: enable register %s clocked at %.0f ps (slow), was %.0f; its earliest gate at %.0f" \
    $register [lde_clock_arrival $register/CLK slow] $before $gate_arrival]
}
detailed_placement
estimate_parasitics -placement

# Fabric clock in the test modes
# In shift and capture, scan_clk0 clocks the core's registers through phase 0's mux and the
# spine's tree, and the fabric domain's registers through the hclk mux and their own, much
# shallower tree. Scan chains and the CDC cross between the two, and shift hold missed by 787 ps
# (lde_engine_signoff_1). hclk and clk are asynchronous in the functional mode, so the balance is
# made on the hclk mux's test input alone. Its reference is the mean over every register on
# scan_clk0, which the test modes' port budgets count from: balanced to the core's registers
# alone, the fabric registers sat 178 ps after that reference on the routed layout, and the
# inputs into them missed hold by 121 ps (lde_engine_signoff_2).
lde_balance_fabric 15

# Port registers to the mean
# The fill distributor's port registers sat up to 68 ps before the mean of every register on the
# routed layout (lde_engine_signoff_2), and 49.3 ps before it with the groups' mean padded to 10 ps
# (lde_engine_signoff_3), against 47 ps allowed. Each group's earliest register now goes to 15 ps
# of the mean, its latest staying 25 ps inside it.
lde_balance_port_groups 15 25
detailed_placement
estimate_parasitics -placement

# Design repair
# The root gates moved beside the shard pins, 300 um from the registers that drive their enables
# and from scan_en, and the stock step repaired no slew after that (1.27 ns at a gate's test enable
# in lde_engine_signoff_1).
repair_design_helper
detailed_placement
estimate_parasitics -placement

# The flow's own clock buffers stay as built
# Timing repair swapped the pads of two shard branches to SLVT to mend their gates' enables, which
# moved those shard pins 70 ps earlier than the others.
set held {}
foreach inst [$block getInsts] {
  foreach pattern {clkbuf_shard* clkbuf_gate_delay* clkbuf_spine_delay* clkbuf_hclk_test_delay*} {
    if {[string match $pattern [$inst getName]]} {
      lappend held [$inst getName]
      break
    }
  }
}
set_dont_touch [get_cells $held]
puts "cts: [llength $held] clock buffers of the flow held from timing repair"

# Timing repair at both corners. The port budgets' reference registers moved with the spine's tree.
report_worst_slack -max
report_worst_slack -min
report_checks -path_delay max -group_path_count 10 -format end
report_checks -path_delay max -format full_clock_expanded -digits 1
repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
