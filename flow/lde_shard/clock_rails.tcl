# lde_shard: strong buffers of the ungated clock tree spread over the VDD rails' via stacks
# Sourced after the clock tree (cts_repair.tcl) and by the routed-database ECO (eco.tcl), with
# $block and $units set. Sets $moves, the names of the buffers that moved. The rest of the placement
# is held while the moved buffers are legalized.

# The hook runs inside a procedure, so what the procedures below read is set in the global scope
set ::block $block
set rail_placed {}
foreach inst [$block getInsts] {
  dict set rail_placed [$inst getName] [list [$inst getLocation] [$inst getOrient] \
    [[$inst getMaster] getName] [$inst getPlacementStatus]]
}

# A cell draws its current along its VDD rail (M1 and M2 in parallel) to the nearest via stack
# up to an M5 strap, one stack every strap pitch on each rail (read from the grid). The BUFx8 and stronger buffers of the
# ungated tree switch in every cycle and draw the most current in the shard. Static drop peaks
# where several of them share one stack, as at the clock root, and where a rail ends at an SRAM
# halo before it reaches its next stack. Where three or more share a stack, all but the strongest
# move, and so does a buffer more than half a strap pitch from its stack. Beyond a rail's last
# stack, where the current has one path only, the distance counts twice: a BUFx12 2.6 um past the
# last stack before an SRAM halo read 0.46% on both rails (lde_shard_signoff_2). Each goes to the
# nearest stack that has none, within four rails up or down and one strap pitch across. Two on
# one stack read about 1 mV, well inside the shard's share, so they stay. Gated subtrees switch
# far less and stay where they are.

# Via stacks of each VDD rail, with rails numbered by the row boundary they lie on
set ::row_height [[[lindex [$block getRows] 0] getSite] getHeight]
proc rail_index {y} {
  return [expr {int(round(double($y) / $::row_height))}]
}
set vdd [$block findNet VDD]
set ::stacks {}
foreach swire [$vdd getSWires] {
  foreach box [$swire getWires] {
    if {![$box isVia]} continue
    set via [$box getTechVia]
    if {$via eq "NULL"} {
      set via [$box getBlockVia]
    }
    if {[[$via getBottomLayer] getName] ne "M2"} continue
    dict lappend ::stacks [rail_index [expr {([$box yMin] + [$box yMax]) / 2}]] \
      [expr {([$box xMin] + [$box xMax]) / 2}]
  }
}
# The strap pitch: the median gap between neighbouring stacks on one rail
set gaps {}
dict for {rail xs} $::stacks {
  set xs [lsort -integer -unique $xs]
  for {set i 1} {$i < [llength $xs]} {incr i} {
    lappend gaps [expr {[lindex $xs $i] - [lindex $xs [expr {$i - 1}]]}]
  }
}
if {![llength $gaps]} {
  utl::error FLW 947 "clock_rails: no two VDD via stacks on one rail"
}
set strap_pitch [lindex [lsort -integer $gaps] [expr {[llength $gaps] / 2}]]
puts [format "clock_rails: VDD via stacks %.2f um apart" [expr {$strap_pitch / $units}]]

# Extent of each VDD rail segment, from its M2 followpin, since rows stop at the SRAM halos
set ::segments {}
foreach swire [$vdd getSWires] {
  foreach box [$swire getWires] {
    if {[$box isVia] || [[$box getTechLayer] getName] ne "M2"} continue
    dict lappend ::segments [rail_index [expr {([$box yMin] + [$box yMax]) / 2}]] \
      [list [$box xMin] [$box xMax]]
  }
}

proc rail_of {inst} {
  set box [[$inst findITerm VDD] getBBox]
  return [rail_index [expr {([$box yMin] + [$box yMax]) / 2}]]
}
proc nearest_stack {rail x} {
  if {![dict exists $::stacks $rail]} {
    return {}
  }
  set best {}
  foreach stack [dict get $::stacks $rail] {
    if {![llength $best] || abs($stack - $x) < abs($best - $x)} {
      set best $stack
    }
  }
  return $best
}
proc dead_end {rail x stack} {
  # True when no stack lies between x and the end of its rail segment on the side away from
  # stack, so that the cell's current reaches the strap from one side only
  if {![dict exists $::segments $rail]} {
    return 0
  }
  foreach segment [dict get $::segments $rail] {
    lassign $segment low high
    if {$x < $low || $x > $high} continue
    foreach other [dict get $::stacks $rail] {
      if {$other < $low || $other > $high} continue
      if {($x > $stack && $other > $x) || ($x < $stack && $other < $x)} {
        return 0
      }
    }
    return 1
  }
  return 0
}
proc center_x {inst} {
  set box [$inst getBBox]
  return [expr {([$box xMin] + [$box xMax]) / 2}]
}
proc row_at {x_min x_max y} {
  foreach row [$::block getRows] {
    set box [$row getBBox]
    if {[$box yMin] == $y && [$box xMin] <= $x_min && [$box xMax] >= $x_max} {
      return $row
    }
  }
  return {}
}

# Buffers of the ungated tree, from the clock port down to the first gate, register or SRAM
set strong {}
set nets [list [$block findNet clk]]
while {[llength $nets]} {
  set net [lindex $nets 0]
  set nets [lrange $nets 1 end]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    if {![regexp {^BUFx([0-9]+)} [[$inst getMaster] getName] -> drive]} continue
    if {$drive >= 8} {
      lappend strong $inst
    }
    set output [[$inst findITerm Y] getNet]
    if {$output ne "NULL"} {
      lappend nets $output
    }
  }
}
puts "clock rails: [llength $strong] buffers of BUFx8 or stronger in the ungated clock tree"

# The strongest buffer of a shared stack stays
set strong [lsort -decreasing -command {apply {{a b} {
  expr {[[$a getMaster] getWidth] - [[$b getMaster] getWidth]}
}}} [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $strong]]
set occupied {}
foreach inst $strong {
  set rail [rail_of $inst]
  set stack [nearest_stack $rail [center_x $inst]]
  dict lappend occupied [list $rail $stack] $inst
}
set plan {}
foreach inst $strong {
  set x [center_x $inst]
  set rail [rail_of $inst]
  set stack [nearest_stack $rail $x]
  set sharing [llength [dict get $occupied [list $rail $stack]]]
  set distance [expr {$stack eq "" ? 1e9 : abs($stack - $x)}]
  if {$stack ne "" && [dead_end $rail $x $stack]} {
    set distance [expr {2 * $distance}]
  }
  set kept [expr {[lindex [dict get $occupied [list $rail $stack]] 0] eq $inst}]
  if {($sharing < 3 || $kept) && $distance <= $strap_pitch / 2} continue

  set width [[$inst getMaster] getWidth]
  set height [[$inst getMaster] getHeight]
  set best {}
  foreach step {0 -2 2 -4 4 -6 6 -8 8} {
    set target_rail [expr {$rail + $step}]
    if {![dict exists $::stacks $target_rail]} continue
    foreach target_stack [dict get $::stacks $target_rail] {
      if {abs($target_stack - $x) > $strap_pitch} continue
      if {[dict exists $occupied [list $target_rail $target_stack]]} continue
      # The rail is shared by the row below (R0, VDD on top) and the row above (MX)
      set rail_y [expr {$target_rail * $::row_height}]
      foreach row_y [list [expr {$rail_y - $height}] $rail_y] {
        set x_min [expr {$target_stack - $width / 2}]
        set row [row_at $x_min [expr {$x_min + $width}] $row_y]
        if {$row eq ""} continue
        set cost [expr {abs($target_stack - $x) + abs($row_y - [lindex [$inst getLocation] 1])}]
        if {![llength $best] || $cost < [lindex $best 0]} {
          set best [list $cost $target_rail $target_stack $row $x_min $row_y]
        }
      }
    }
  }
  if {![llength $best]} {
    puts "clock rails: no free via stack near [$inst getName]"
    continue
  }
  lassign $best cost target_rail target_stack row x_min row_y
  set site [[$row getSite] getWidth]
  set row_x [[$row getBBox] xMin]
  set x_min [expr {$row_x + (($x_min - $row_x) / $site) * $site}]
  dict lappend occupied [list $target_rail $target_stack] $inst
  lappend plan [list $inst $x_min $row_y [$row getOrient]]
  lassign [$inst getLocation] old_x old_y
  puts [format "clock rails: move %s (%s) from (%.3f, %.3f), %d on its stack at %.3f, %.3f um away, to (%.3f, %.3f) on the stack at %.3f" \
    [$inst getName] [[$inst getMaster] getName] [expr {$old_x / $units}] [expr {$old_y / $units}] \
    $sharing [expr {$stack / $units}] [expr {$distance / $units}] [expr {$x_min / $units}] \
    [expr {$row_y / $units}] [expr {$target_stack / $units}]]
}
set moves {}
foreach move $plan {
  lappend moves [[lindex $move 0] getName]
}
foreach move $plan {
  lassign $move inst x y orient
  $inst setOrient $orient
  $inst setLocation $x $y
}

# Legalization of the changed cells only
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $rail_placed $name]} continue
  lassign [dict get $rail_placed $name] location orient master status
  if {$status ne "PLACED"} continue
  if {[$inst getLocation] ne $location || [$inst getOrient] ne $orient ||
      [[$inst getMaster] getName] ne $master} continue
  $inst setPlacementStatus LOCKED
  lappend locked $inst
}
set_placement_padding -global -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
foreach name $moves {
  set inst [$block findInst $name]
  set rail [rail_of $inst]
  set x [center_x $inst]
  set stack [nearest_stack $rail $x]
  if {$stack eq ""} {
    utl::error FLW 943 "clock rails: $name legalized onto a rail without a via stack"
  }
  puts [format "clock rails: %s legalized at (%.3f, %.3f), %.3f um from its stack at %.3f on rail %.3f" $name \
    {*}[lmap value [$inst getLocation] {expr {$value / $units}}] [expr {abs($stack - $x) / $units}] \
    [expr {$stack / $units}] [expr {$rail * $::row_height / $units}]]
}
