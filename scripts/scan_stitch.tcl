# Scan chains: every SDFH flop of the block goes into one of 8 chains of equal length (within one
# flop), from scan_in[k] to scan_out[k]. Where the RTL already runs a chain through other blocks,
# LDE_SCAN_SEGMENT_END names the instance whose pin scan_in[k] the block's own segment feeds.
# Placed flops go in groups, one for each clock gate and one for the ungated clock, so that a
# scan hop seldom joins two gated subtrees, whose clocks the tree balances only coarsely. Groups
# follow each other by their centres, and the flops of a group are ordered along columns 10 um
# wide, south to north and back. Unplaced flops go in name order.

set block [ord::get_db_block]
set chain_count 8
set column_width [expr {10.0 * [$block getDbUnitsPerMicron]}]

# Scan flops
set entries {}
set placed 1
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  if {![$inst isPlaced]} {
    set placed 0
  }
  lassign [$inst getLocation] x y
  lappend entries [list $inst [$inst getName] $x $y]
}
set flop_count [llength $entries]
if {$flop_count < $chain_count} {
  utl::error FLW 911 "scan_stitch: $flop_count scan flops for $chain_count chains"
}

proc lde_clock_group {inst} {
  set net [[$inst findITerm CLK] getNet]
  if {$net eq "NULL"} {
    return ""
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [[$iterm getInst] getName]
    }
  }
  return [$net getName]
}

proc lde_column_key {x y width} {
  set column [expr {int($x / $width)}]
  return [list $column [expr {$column % 2 ? -$y : $y}]]
}

if {$placed} {
  set groups {}
  foreach entry $entries {
    dict lappend groups [lde_clock_group [lindex $entry 0]] $entry
  }
  set group_keys {}
  dict for {group members} $groups {
    set sum_x 0.0
    set sum_y 0.0
    foreach entry $members {
      set sum_x [expr {$sum_x + [lindex $entry 2]}]
      set sum_y [expr {$sum_y + [lindex $entry 3]}]
    }
    set count [llength $members]
    lappend group_keys [list {*}[lde_column_key [expr {$sum_x / $count}] [expr {$sum_y / $count}] \
      $column_width] $group]
  }
  set order {}
  foreach group_key [lsort -real -index 0 [lsort -real -index 1 $group_keys]] {
    set keyed {}
    foreach entry [dict get $groups [lindex $group_key 2]] {
      lassign $entry inst name x y
      lappend keyed [list {*}[lde_column_key $x $y $column_width] $name $inst]
    }
    foreach item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
      lappend order [lindex $item 3]
    }
  }
} else {
  set order {}
  foreach entry [lsort -dictionary -index 1 $entries] {
    lappend order [lindex $entry 0]
  }
}

# Port-side nets, past any port buffer
proc lde_scan_input_net {block name} {
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    utl::error FLW 912 "scan_stitch: no port $name"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  set loads [$net getITerms]
  if {[llength $loads] == 1} {
    set inst [[lindex $loads 0] getInst]
    if {[string match BUF* [[$inst getMaster] getName]]} {
      foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
          return [$iterm getNet]
        }
      }
    }
  }
  return $net
}

set base [expr {$flop_count / $chain_count}]
set extra [expr {$flop_count % $chain_count}]
set chain_ends {}
set first 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set last [expr {$first + $base + ($chain < $extra ? 1 : 0) - 1}]
  lappend chain_ends $last
  set first [expr {$last + 1}]
}

# A segment that ends on the next block's scan input ends on a register of that block's clock. In
# lde_engine_route_4 chain 2's spine segment ended on a fabric-domain register
# (u_cdc.snap_perf_head_cycles[28]), and the hclk to clk paths into u_shard0/scan_in[2] then had
# no hold bound in the functional mode (lde_engine_signoff_3, constrained). The clock ports behind
# a register are traced back through buffers, inverters, clock gates and the clock muxes' clock
# inputs; LDE_SCAN_SEGMENT_AVOID names the ports whose registers may not end a segment.
proc lde_clock_ports {inst} {
  set ports {}
  set pending [list [[$inst findITerm CLK] getNet]]
  set seen {}
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    if {$net eq "NULL" || [dict exists $seen [$net getName]]} continue
    dict set seen [$net getName] 1
    foreach bterm [$net getBTerms] {
      lappend ports [$bterm getName]
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} continue
    set cell [$driver getInst]
    set master [[$cell getMaster] getName]
    if {[regexp {^(BUF|INV|HB)} $master]} {
      lappend pending [[$cell findITerm A] getNet]
    } elseif {[string match ICG* $master]} {
      lappend pending [[$cell findITerm CLK] getNet]
    } elseif {[string match AO22* $master]} {
      lappend pending [[$cell findITerm A1] getNet] [[$cell findITerm B1] getNet]
    }
  }
  return [lsort -unique $ports]
}
set avoid_ports {}
if {[info exists ::env(LDE_SCAN_SEGMENT_END)] && [info exists ::env(LDE_SCAN_SEGMENT_AVOID)]} {
  set avoid_ports $::env(LDE_SCAN_SEGMENT_AVOID)
}
proc lde_bad_chain_end {inst avoid_ports} {
  if {[string match *first_stage* [$inst getName]]} {
    return 1
  }
  foreach port [lde_clock_ports $inst] {
    if {[lsearch -exact $avoid_ports $port] >= 0} {
      return 1
    }
  }
  return 0
}

# Chain ends at scan_out
# The flop that drives scan_out becomes a port register, and sign-off holds every port register
# to within 5% of the period of the mean clock arrival. An end left where the placement order
# stops was 65 ps early in lde_shard_signoff_4 (a page read-data register). So each chain ends on
# the flop nearest its scan_out pin whose D comes straight from an input port: it is a port
# register already, and the scan port adds none to the set.
if {$placed} {
  set position_of {}
  set index 0
  foreach inst $order {
    dict set position_of [$inst getName] $index
    incr index
  }
  set port_registers {}
  foreach bterm [$block getBTerms] {
    if {[$bterm getIoType] ne "INPUT" || [$bterm getNet] eq "NULL"} continue
    foreach iterm [[lde_scan_input_net $block [$bterm getName]] getITerms] {
      set inst [$iterm getInst]
      if {[[$iterm getMTerm] getName] eq "D" && [dict exists $position_of [$inst getName]] &&
          [lsearch -exact $chain_ends [dict get $position_of [$inst getName]]] < 0} {
        lappend port_registers $inst
      }
    }
  }
  for {set chain 0} {$chain < $chain_count && ![info exists ::env(LDE_SCAN_SEGMENT_END)]} {incr chain} {
    set pin [$block findBTerm "scan_out\[$chain\]"]
    if {$pin eq "NULL" || ![llength $port_registers]} {
      utl::error FLW 914 "scan_stitch: no port register left to end chain $chain on scan_out"
    }
    set box [$pin getBBox]
    set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
    set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
    set best ""
    foreach inst $port_registers {
      lassign [$inst getLocation] x y
      set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
      if {$best eq "" || $distance < $best_distance} {
        set best $inst
        set best_distance $distance
      }
    }
    set port_registers [lsearch -all -inline -not -exact $port_registers $best]
    set last [lindex $chain_ends $chain]
    set position [dict get $position_of [$best getName]]
    set end [lindex $order $last]
    lset order $last $best
    lset order $position $end
    dict set position_of [$best getName] $last
    dict set position_of [$end getName] $position
    puts "scan_stitch: chain $chain ends on port register [$best getName] in place of [$end getName]"
  }

  # Chain starts at scan_in
  # The flop that scan_in feeds is a port register too. Left where the placement order begins,
  # the first flop of chain 7 (u_page_buf.read_data[5][67]) was 64.9 ps before the mean clock
  # arrival in lde_shard_signoff_6_partial (47.2 ps allowed). So each chain starts on the flop
  # nearest its scan_in pin whose D comes straight from an input port, as its end does; in a
  # block whose segments end on another block (the engine), on one of that block's clock, which
  # scan_in is timed against.
  for {set chain 0} {$chain < $chain_count} {incr chain} {
    set start [expr {$chain == 0 ? 0 : [lindex $chain_ends [expr {$chain - 1}]] + 1}]
    set pin [$block findBTerm "scan_in\[$chain\]"]
    if {$pin eq "NULL" || ![llength $port_registers]} {
      utl::error FLW 916 "scan_stitch: no port register left to start chain $chain at scan_in"
    }
    set box [$pin getBBox]
    set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
    set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
    set best ""
    foreach inst $port_registers {
      if {[lde_bad_chain_end $inst $avoid_ports]} continue
      lassign [$inst getLocation] x y
      set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
      if {$best eq "" || $distance < $best_distance} {
        set best $inst
        set best_distance $distance
      }
    }
    if {$best eq ""} {
      utl::error FLW 917 "scan_stitch: no port register of the right clock to start chain $chain"
    }
    set port_registers [lsearch -all -inline -not -exact $port_registers $best]
    set position [dict get $position_of [$best getName]]
    set first_flop [lindex $order $start]
    lset order $start $best
    lset order $position $first_flop
    dict set position_of [$best getName] $start
    dict set position_of [$first_flop getName] $position
    puts "scan_stitch: chain $chain starts on port register [$best getName] in place of [$first_flop getName]"
  }
}

# Chain ends on synchronizers
# The last flop of a chain drives a port or the next block's scan input, where the block's own
# scan enable cannot hold it off. A synchronizer's first stage there gets a second load from
# another clock domain, which crossings fails, so it trades places with the nearest earlier
# flop of its chain that is not one.
set first 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set last [expr {$first + $base + ($chain < $extra ? 1 : 0) - 1}]
  set position $last
  while {$position >= $first && [lde_bad_chain_end [lindex $order $position] $avoid_ports]} {
    incr position -1
  }
  if {$position < $first} {
    utl::error FLW 915 "scan_stitch: chain $chain holds no register that may end it"
  }
  if {$position != $last} {
    set end [lindex $order $last]
    lset order $last [lindex $order $position]
    lset order $position $end
    puts "scan_stitch: chain $chain ends on [[lindex $order $last] getName] in place of [$end getName]"
  }
  set first [expr {$last + 1}]
}

proc lde_remove_dead_driver {block net} {
  if {$net eq "NULL" || [llength [$net getBTerms]] > 0} return
  set sinks 0
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    } else {
      incr sinks
    }
  }
  if {$sinks == 0 && $driver ne "" && [regexp {^(TIE|BUF)} [[$driver getMaster] getName]]} {
    set inputs {}
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        lappend inputs [$iterm getNet]
      }
    }
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
    foreach input $inputs {
      lde_remove_dead_driver $block $input
    }
  }
}

# Chain end: the port itself, or the input of its output buffer
proc lde_scan_connect_output {block name net add_buffer} {
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    utl::error FLW 913 "scan_stitch: no port $name"
  }
  set port_net [$bterm getNet]
  if {$port_net ne "NULL"} {
    foreach iterm [$port_net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isOutputSignal] && [string match BUF* [[$inst getMaster] getName]] &&
          [string match "output*" [$inst getName]]} {
        set input [$inst findITerm A]
        set old [$input getNet]
        $input disconnect
        $input connect $net
        lde_remove_dead_driver $block $old
        return
      }
    }
  }
  # Before placement (the floorplan's stitch, by name) the port takes the chain end directly; the
  # placement's port buffering follows
  if {!$add_buffer} {
    $bterm disconnect
    $bterm connect $net
    lde_remove_dead_driver $block $port_net
    return
  }
  # No output buffer on the port after placement: one is added at the pin, of the kind that the
  # port buffering gave the other outputs. A port joined straight to its chain end got none later
  # either, and sign-off's port_buffers failed at scan_out[2] of lde_shard_route_5
  # (lde_shard_signoff_5).
  set master ""
  foreach inst [$block getInsts] {
    if {[string match "output*" [$inst getName]] && [string match BUF* [[$inst getMaster] getName]]} {
      set master [$inst getMaster]
      break
    }
  }
  if {$master eq ""} {
    set master [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]
  }
  $bterm disconnect
  lde_remove_dead_driver $block $port_net
  # Names are taken afresh: a net of an earlier stitch may keep its name after its buffer is gone
  set safe [regsub -all {[\[\]]} $name _]
  set suffix ""
  set index 0
  while {[$block findInst "output_stitch_$safe$suffix"] ne "NULL" ||
         [$block findNet "net_stitch_$safe$suffix"] ne "NULL"} {
    incr index
    set suffix "_$index"
  }
  set safe $safe$suffix
  set buffer [odb::dbInst_create $block $master "output_stitch_$safe"]
  set box [$bterm getBBox]
  set core [$block getCoreArea]
  set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin]), [$core xMax] - [$master getWidth])}]
  set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin]), [$core yMax] - [$master getHeight])}]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  set port_side [odb::dbNet_create $block "net_stitch_$safe"]
  $bterm connect $port_side
  [$buffer findITerm Y] connect $port_side
  [$buffer findITerm A] connect $net
  foreach supply {VDD VSS} {
    set supply_net [$block findNet $supply]
    if {$supply_net ne "NULL"} {
      [$buffer findITerm $supply] connect $supply_net
    }
  }
  puts "scan_stitch: $name had no output buffer; [$buffer getName] ([$master getName]) added at the pin"
}

# Stitch
set base [expr {$flop_count / $chain_count}]
set extra [expr {$flop_count % $chain_count}]
set index 0
set lengths {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set length [expr {$base + ($chain < $extra ? 1 : 0)}]
  lappend lengths $length
  set previous [lde_scan_input_net $block "scan_in\[$chain\]"]
  for {set k 0} {$k < $length} {incr k} {
    set inst [lindex $order $index]
    incr index
    set si [$inst findITerm SI]
    if {[$si getNet] ne "NULL"} {
      $si disconnect
    }
    $si connect $previous
    set previous [[$inst findITerm QN] getNet]
  }
  if {[info exists ::env(LDE_SCAN_SEGMENT_END)]} {
    set next [[$block findInst $::env(LDE_SCAN_SEGMENT_END)] findITerm "scan_in\[$chain\]"]
    $next disconnect
    $next connect $previous
  } else {
    lde_scan_connect_output $block "scan_out\[$chain\]" $previous $placed
  }
}

puts "scan_stitch: $flop_count flops in $chain_count chains of [lsort -unique -integer $lengths], [expr {$placed ? "by placement in [dict size $groups] clock groups" : {by name}}]"
