# lde_shard after the tree: the ungated registers' delay, SRAM clocks, port budgets on the built
# tree, timing repair

set block [ord::get_db_block]
set units [expr {double([$block getDbUnitsPerMicron])}]

proc lde_clock_arrival {pin corner} {
  sta::worst_slack_cmd max
  set times [::clock_arrival::at_vertex [lindex [[get_pins $pin] vertices] 0] rise]
  return [expr {[dict get $times clk $corner] * 1e12}]
}

proc lde_ungated_nets {net} {
  set nets [list $net]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    if {![string match BUF* [[$inst getMaster] getName]]} continue
    set output [[$inst findITerm Y] getNet]
    if {$output ne "NULL"} {
      lappend nets {*}[lde_ungated_nets $output]
    }
  }
  return $nets
}

proc lde_clock_buffer {name master x y} {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  [$inst findITerm VDD] connect [$block findNet VDD]
  [$inst findITerm VSS] connect [$block findNet VSS]
  set net [odb::dbNet_create $block ${name}_net]
  $net setSigType CLOCK
  [$inst findITerm Y] connect $net
  return $inst
}

# Leaf clock buffers at their registers
# The tree builder placed the two leaf buffers of one gated group (clkbuf_4_6_0 and clkbuf_4_7_0
# of the read-data gate) about 40 um from their 9 and 12 registers, across an SRAM, and the routed
# wire took their clock pins to 130.5 ps of slew at TT (lde_shard_signoff_5, 60 ps allowed). A tree
# buffer that drives only register clock pins (and the tree's dummy loads) moves to the centre of
# its registers, dummy loads with it, when it stands more than 20 um from it; its input wire,
# driven by a buffer a level up, takes the distance.
proc lde_leaf_buffers {block} {
  set leaves {}
  foreach inst [$block getInsts] {
    if {![string match clkbuf_* [$inst getName]] || [string match clkbuf_sram* [$inst getName]]} continue
    set net [[$inst findITerm Y] getNet]
    if {$net eq "NULL"} continue
    set xs {}
    set ys {}
    set dummies {}
    foreach iterm [$net getITerms] {
      set sink [$iterm getInst]
      if {$sink eq $inst} continue
      if {[string match clkload* [$sink getName]]} {
        lappend dummies $sink
        continue
      }
      if {![string match SDFH* [[$sink getMaster] getName]]} {
        set xs {}
        break
      }
      lassign [$iterm getAvgXY] found x y
      lappend xs $x
      lappend ys $y
    }
    if {![llength $xs]} continue
    set centre_x [expr {[tcl::mathop::+ {*}$xs] / double([llength $xs])}]
    set centre_y [expr {[tcl::mathop::+ {*}$ys] / double([llength $ys])}]
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0}]
    lappend leaves [list $inst [llength $xs] $centre_x $centre_y \
      [expr {abs($x - $centre_x) + abs($y - $centre_y)}] $dummies]
  }
  return $leaves
}
set leaf_reach [expr {20.0 * $units}]
set moved 0
foreach leaf [lde_leaf_buffers $block] {
  lassign $leaf inst sinks centre_x centre_y distance dummies
  if {$distance <= $leaf_reach} continue
  # The tree's dummy loads on the leaf net go along with their buffer
  foreach cell [list $inst {*}$dummies] {
    set master [$cell getMaster]
    $cell setLocation [expr {int($centre_x - [$master getWidth] / 2)}] \
      [expr {int($centre_y - [$master getHeight] / 2)}]
  }
  puts [format "cts: leaf buffer %s moved %.1f um to its %d registers" [$inst getName] \
    [expr {$distance / $units}] $sinks]
  incr moved
}
if {$moved} {
  detailed_placement
}
set far 0
set farthest 0.0
foreach leaf [lde_leaf_buffers $block] {
  set distance [expr {[lindex $leaf 4] / $units}]
  set farthest [expr {max($farthest, $distance)}]
  if {$distance > 1.5 * $leaf_reach / $units} {
    incr far
    puts [format "cts: leaf buffer %s still %.1f um from its registers after legalisation" \
      [[lindex $leaf 0] getName] $distance]
  }
}
puts [format "cts: %d leaf buffers moved to their registers; the farthest now %.1f um away, %d over %.0f um" \
  $moved $farthest $far [expr {1.5 * $leaf_reach / $units}]]

# Registers on inner tree nets
# The tree builder can hang a register on a net whose other loads are clock buffers: in
# lde_shard_route_6, u_dot_array.complete sat on clkbuf_2_0__f_clk_regs, a mid-level net of the
# ungated tree whose other loads were leaf buffers up to 60 um apart, and its clock pin reached
# 65.4 ps of slew at TT (60 allowed). Every register belongs on a leaf buffer: the registers of such
# a net get a leaf buffer of their own at their centre, which also brings their arrival nearer to
# that of the leaves beside them.
set inner_leaves 0
foreach net [$block getNets] {
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} continue
  set driver [$driver getInst]
  if {![string match clkbuf_* [$driver getName]] && ![string match ICG* [[$driver getMaster] getName]]} continue
  set buffers 0
  set registers {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set master [[$iterm getInst] getMaster]
    if {[$master isBlock]} continue
    if {[string match BUF* [$master getName]] || [string match ICG* [$master getName]]} {
      if {![string match clkload* [[$iterm getInst] getName]]} {
        incr buffers
      }
    } elseif {[[$iterm getMTerm] getName] eq "CLK"} {
      lappend registers $iterm
    }
  }
  if {!$buffers || ![llength $registers]} continue
  set xs {}
  set ys {}
  foreach iterm $registers {
    lassign [$iterm getAvgXY] found x y
    lappend xs $x
    lappend ys $y
  }
  set x [expr {int([tcl::mathop::+ {*}$xs] / double([llength $xs]))}]
  set y [expr {int([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]
  set leaf [lde_clock_buffer clkbuf_inner_leaf_$inner_leaves BUFx4_ASAP7_75t_L $x $y]
  [$leaf findITerm A] connect $net
  foreach iterm $registers {
    $iterm disconnect
    $iterm connect [[$leaf findITerm Y] getNet]
  }
  puts [format "cts: %d registers on %s (with %d clock buffers) moved to leaf buffer %s" \
    [llength $registers] [$net getName] $buffers [$leaf getName]]
  incr inner_leaves
}
if {$inner_leaves} {
  detailed_placement
}
puts "cts: $inner_leaves inner tree nets given a leaf buffer for their registers"

# Ungated register tree
# The tree builder puts the ungated registers behind a chain of delay buffers, to meet the gated
# subtrees. In lde_shard_route_4 they came 9 ps after the mean clock arrival on average at this
# stage, and 32 ps after it on the routed wire (lde_shard_signoff_4), up to 57 ps. Those with a
# synchronous reset take rst_n and so are port registers, which sign-off holds to 47 ps of the
# mean. Buffers of that chain are taken out, nearest the tree first, until the ungated registers
# come at least 8 ps before the mean here, which leaves the routed wire's 22 ps inside the limit.
source /opt/signoff/sdc.tcl
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set clock_net [[$block findBTerm clk] getNet]
set ungated_pins {}
foreach net [lde_ungated_nets $clock_net] {
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[string match SDFH* [[$inst getMaster] getName]] && [[$iterm getMTerm] getName] eq "CLK"} {
      lappend ungated_pins [$inst getName]/CLK
    }
  }
}

proc lde_ungated_lateness {pins} {
  set mean [mean_clock_arrival clk slow]
  set offsets {}
  foreach pin $pins {
    lappend offsets [expr {[lde_clock_arrival $pin slow] - $mean}]
  }
  return [list [expr {[tcl::mathop::+ {*}$offsets] / [llength $offsets]}] \
    [tcl::mathfunc::min {*}$offsets] [tcl::mathfunc::max {*}$offsets]]
}

lassign [lde_ungated_lateness $ungated_pins] lateness earliest latest
puts [format "cts: %d ungated registers %.1f ps after the mean arrival (%.1f to %.1f, slow)" \
  [llength $ungated_pins] $lateness $earliest $latest]
while {$lateness > -8.0} {
  set chain {}
  set net $clock_net
  while {1} {
    set next ""
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isInputSignal] && [string match BUF* [[$inst getMaster] getName]] &&
          [llength [[[$inst findITerm Y] getNet] getITerms]] == 2} {
        set next $inst
      }
    }
    if {$next eq ""} break
    lappend chain $next
    set net [[$next findITerm Y] getNet]
  }
  if {![llength $chain]} break
  set buffer [lindex $chain end]
  set name [$buffer getName]
  set input [[$buffer findITerm A] getNet]
  set output [[$buffer findITerm Y] getNet]
  foreach iterm [$output getITerms] {
    if {[$iterm isInputSignal]} {
      $iterm disconnect
      $iterm connect $input
    }
  }
  odb::dbInst_destroy $buffer
  odb::dbNet_destroy $output
  est::estimate_parasitic_net [get_nets [$input getName]]
  lassign [lde_ungated_lateness $ungated_pins] lateness earliest latest
  puts [format "cts: %s taken out, ungated registers %.1f ps after the mean (%.1f to %.1f)" \
    $name $lateness $earliest $latest]
}

# Port budgets
# The SDC counts port delays from the mean clock arrival once the tree exists, so it is read after
# the ungated registers have their delay
set ::clock_tree_built 1
read_sdc $::env(LDE_SDC_FILE)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# SRAM clocks
# fakeram_256x128 needs 50 ps of hold at every corner. Its inputs come straight from registers,
# so the hold is met by skew: the SRAM clock pins are clocked about 60 ps ahead of the pair's
# earliest interface register at the fast corner. Each SRAM pair gets a buffer of
# its own between its two clock pins, at the top of the channel, fed over a trunk from a tap
# buffer that sits beside a buffer of the ungated tree. The pins lie 90 um or more from the
# tree, so the tap is chosen by timing each candidate net, and the tap buffer keeps the trunk's
# load off the tree.
set sram_lead 60.0

set srams {}
foreach entry $::lde_sram_clocks {
  lappend srams [lindex $entry 0]
}
set srams [lsort -dictionary $srams]
set tree_nets {}
foreach net [lde_ungated_nets [$block findNet [lindex $::lde_sram_clocks 0 1]]] {
  if {[$net getFirstOutput] ne "NULL"} {
    lappend tree_nets $net
  }
}

set pair 0
foreach {west east} $srams {
  # Earliest interface register of the pair
  set inputs [concat \
    [get_pins -of_objects [get_cells $west] -filter "direction==input && name!=clk"] \
    [get_pins -of_objects [get_cells $east] -filter "direction==input && name!=clk"]]
  set register_arrivals {}
  foreach start [get_fanin -to $inputs -startpoints_only -flat] {
    set name [get_full_name $start]
    if {[string first / $name] >= 0} {
      lappend register_arrivals [lde_clock_arrival $name fast]
    }
  }
  set target [expr {[tcl::mathfunc::min {*}$register_arrivals] - $sram_lead}]

  # Pair buffer between the two clock pins, tap buffer to be placed beside the tree
  set west_pin [[$block findInst $west] findITerm clk]
  set east_pin [[$block findInst $east] findITerm clk]
  lassign [$west_pin getAvgXY] found west_x pin_y
  lassign [$east_pin getAvgXY] found east_x pin_y
  set pair_buffer [lde_clock_buffer clkbuf_sram_$pair BUFx12_ASAP7_75t_L \
    [expr {($west_x + $east_x) / 2}] [expr {$pin_y - int(1.0 * $units)}]]
  $west_pin connect [[$pair_buffer findITerm Y] getNet]
  $east_pin connect [[$pair_buffer findITerm Y] getNet]
  set tap_buffer [lde_clock_buffer clkbuf_sram_tap_$pair BUFx8_ASAP7_75t_L 0 0]
  [$pair_buffer findITerm A] connect [[$tap_buffer findITerm Y] getNet]
  est::estimate_parasitic_net [get_nets clkbuf_sram_${pair}_net]

  # Candidate taps: tree nets whose driver switches 30 to 130 ps before the target
  set best {}
  foreach candidate $tree_nets {
    set driver [[$candidate getFirstOutput] getInst]
    set source [lde_clock_arrival [$driver getName]/Y fast]
    if {$source > $target - 30 || $source < $target - 130} continue
    $tap_buffer setLocation {*}[$driver getLocation]
    [$tap_buffer findITerm A] connect $candidate
    est::estimate_parasitic_net [get_nets [$candidate getName]]
    est::estimate_parasitic_net [get_nets clkbuf_sram_tap_${pair}_net]
    set arrival [lde_clock_arrival $west/clk fast]
    if {![llength $best] || abs($arrival - $target) < abs([lindex $best 1] - $target)} {
      set best [list $candidate $arrival]
    }
    [$tap_buffer findITerm A] disconnect
    est::estimate_parasitic_net [get_nets [$candidate getName]]
  }
  if {![llength $best]} {
    utl::error FLW 941 "cts: no tree net within reach of $west and $east"
  }
  lassign $best tap arrival
  $tap_buffer setLocation {*}[[[$tap getFirstOutput] getInst] getLocation]
  [$tap_buffer findITerm A] connect $tap
  est::estimate_parasitic_net [get_nets [$tap getName]]
  est::estimate_parasitic_net [get_nets clkbuf_sram_tap_${pair}_net]
  puts [format "cts: SRAM pair %d tapped from %s, pins at %.0f ps, registers from %.0f ps (fast)" \
    $pair [$tap getName] $arrival [expr {$target + $sram_lead}]]
  incr pair
}
detailed_placement
estimate_parasitics -placement
foreach sram $srams {
  puts [format "cts: %s clock at %.0f ps (fast) %.0f ps (slow)" $sram \
    [lde_clock_arrival $sram/clk fast] [lde_clock_arrival $sram/clk slow]]
}

# Strong clock buffers on the supply rails
# Static IR drop on VDD peaked at the clock root, where the tree's BUFx8 and BUFx12 share via
# stacks (0.435% on the routed shard of run lde_shard_route_1, against 0.4%).
source $::env(LDE_ROOT)/flow/lde_shard/clock_rails.tcl
estimate_parasitics -placement

# Timing repair at both corners
repair_timing_helper
detailed_placement
estimate_parasitics -placement

# Clock gates enabled from a port
# The fill beat buffer's gates take fill_valid straight from the port. A gate is clocked one
# gated subtree ahead of its registers, so after repair its setup still missed the port's inside
# budget by about 50 ps at the slow corner. Each such gate gets buffers on its clock pin until
# its enable meets setup with 10 ps to spare. Its registers move later by the same amount, which
# the fill data inputs pay in hold, so timing is repaired once more.
set delayed_gates 0
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} continue
  set name [$inst getName]
  if {[get_property [get_pins $name/ENA] slack_max] >= 0} continue
  set buffers 0
  while {[get_property [get_pins $name/ENA] slack_max] < 10 && $buffers < 8} {
    lassign [$inst getLocation] x y
    insert_buffer -buffer_cell BUFx2_ASAP7_75t_L -load_pins [get_pins $name/CLK] \
      -location [list [expr {$x / $units}] [expr {$y / $units}]] \
      -buffer_name clkbuf_gate_delay -net_name clknet_gate_delay
    estimate_parasitics -placement
    incr buffers
  }
  puts [format "cts: clock gate %s delayed by %d buffers, enable slack %.1f ps" $name $buffers \
    [get_property [get_pins $name/ENA] slack_max]]
  incr delayed_gates
}
if {$delayed_gates} {
  detailed_placement
  estimate_parasitics -placement
  repair_timing_helper
  detailed_placement
}
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
