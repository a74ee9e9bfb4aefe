# Floorplan and scan targets of a placed level and of the flow's settings: utilization, keep-outs,
# pin sides, macro orientation, routing layers and scan chains. Run through the ORFS 'run' target of the level, so
# that the level's settings are in the environment; LDE_DB names the database. Exits with an
# error on the first list of failures.

read_db $::env(LDE_DB)
set block [ord::get_db_block]
set level [$block getName]
set units [expr {double([$block getDbUnitsPerMicron])}]
set failures {}
proc fail {message} {
  lappend ::failures $message
}
proc um {value} {
  return [expr {$value / $::units}]
}

set die [$block getDieArea]
set core [$block getCoreArea]
set die_width [um [$die dx]]
set die_height [um [$die dy]]

# Routing layers
# Shards route on M2 to M6 and expose their supplies on M6; the engine routes on M2 to M7
set layer_limits {lde_shard {M2 M6 M6} lde_engine {M2 M7 M9}}
if {![dict exists $layer_limits $level]} {
  utl::error FLW 941 "check_floorplan: no targets for $level"
}
lassign [dict get $layer_limits $level] bottom_layer top_layer supply_layer
if {$::env(MIN_ROUTING_LAYER) ne $bottom_layer || $::env(MAX_ROUTING_LAYER) ne $top_layer} {
  fail "routing layers $::env(MIN_ROUTING_LAYER) to $::env(MAX_ROUTING_LAYER), not $bottom_layer to $top_layer"
}
set tech [[ord::get_db] getTech]
set bottom_level [[$tech findLayer $bottom_layer] getRoutingLevel]
set top_level [[$tech findLayer $top_layer] getRoutingLevel]

# Signal and clock wires stay between the bottom and top layers. Global route guides stay below
# the top one; their M1 guides are pin access.
proc wire_layers {wire} {
  # Layers of a net's segments and patches. Opcodes of the wire decoder: 0 path, 1 junction,
  # 2 short, 3 virtual wire, 4 and 5 point, 8 patch, 12 end. A via lands on a layer with no
  # segment there, and a path's first point is where it starts.
  set layers {}
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set point {}
  while {1} {
    set opcode [$decoder next]
    switch $opcode {
      0 - 2 - 3 {
        set point {}
      }
      1 {
        set point [$decoder getPoint]
      }
      4 - 5 {
        set next [$decoder getPoint]
        if {[llength $point] && $next ne $point} {
          lappend layers [decoder_layer $decoder]
        }
        set point $next
      }
      8 {
        lappend layers [decoder_layer $decoder]
      }
      12 {
        break
      }
    }
  }
  return [lsort -unique $layers]
}
proc decoder_layer {decoder} {
  set layer [$decoder getLayer]
  return [expr {$layer eq "NULL" ? "none" : [$layer getName]}]
}

set wired_nets 0
set guided_nets 0
set stray_layers [dict create]
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set strays {}
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    incr wired_nets
    foreach name [wire_layers $wire] {
      set layer [$tech findLayer $name]
      if {$layer eq "NULL" || [$layer getRoutingLevel] > $top_level || [$layer getRoutingLevel] < $bottom_level} {
        lappend strays "wire on $name"
      }
    }
  }
  set guides [$net getGuides]
  if {[llength $guides]} {
    incr guided_nets
  }
  foreach guide $guides {
    if {[[$guide getLayer] getRoutingLevel] > $top_level} {
      lappend strays "guide on [[$guide getLayer] getName]"
    }
  }
  foreach stray [lsort -unique $strays] {
    dict lappend stray_layers $stray [$net getName]
  }
}
dict for {stray names} $stray_layers {
  fail "$stray, outside $bottom_layer to $top_layer: [llength $names] nets, such as [lrange $names 0 2]"
}
puts "check_floorplan $level: $wired_nets nets with wires and $guided_nets with guides, held to $bottom_layer to $top_layer"

# Supply pins and grid top
set supply_pins 0
foreach bterm [$block getBTerms] {
  set type [[$bterm getNet] getSigType]
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      set layer [[$box getTechLayer] getName]
      if {$type eq "POWER" || $type eq "GROUND"} {
        incr supply_pins
        if {$layer ne $supply_layer} {
          fail "supply pin of [$bterm getName] on $layer, not $supply_layer"
        }
      } elseif {[[$box getTechLayer] getRoutingLevel] > $top_level} {
        fail "pin [$bterm getName] on $layer, above $top_layer"
      }
    }
  }
}
if {$supply_pins == 0} {
  fail "no supply pins"
}

# Utilization
# Cells, taps and macros over the core: 53% at the start for a shard, and at most 65% once
# placed, repaired and buffered. Fillers and decaps of a routed database are left out.
set area 0.0
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] eq "CORE_SPACER"} continue
  set area [expr {$area + [um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    lappend macros $inst
  }
}
set utilization [expr {100.0 * $area / ([um [$core dx]] * [um [$core dy]])}]
if {$level eq "lde_shard"} {
  if {abs($::env(LDE_UTILIZATION) - 0.53) > 1e-6} {
    fail "the flow sizes the shard for $::env(LDE_UTILIZATION), not 0.53"
  }
  if {$utilization < 50.0 || $utilization > 65.0} {
    fail [format "utilization %.1f%%, outside 50 to 65%%" $utilization]
  }
}

# Keep-outs
# No row within the halo of a macro, and once cells are legal, no cell there either
set halo_x [expr {$::env(MACRO_ROWS_HALO_X) * $units}]
set halo_y [expr {$::env(MACRO_ROWS_HALO_Y) * $units}]
set legal [expr {![string match "3_3_*" [file tail $::env(LDE_DB)]]}]
foreach macro $macros {
  set box [$macro getBBox]
  if {![$macro isFixed] && [$macro getPlacementStatus] ne "FIRM"} {
    fail "macro [$macro getName] is not fixed"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
      [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    fail "macro [$macro getName] leaves the core"
  }
  set x1 [expr {[$box xMin] - $halo_x + 1}]
  set y1 [expr {[$box yMin] - $halo_y + 1}]
  set x2 [expr {[$box xMax] + $halo_x - 1}]
  set y2 [expr {[$box yMax] + $halo_y - 1}]
  foreach row [$block getRows] {
    set rbox [$row getBBox]
    if {[$rbox xMax] > $x1 && [$rbox xMin] < $x2 && [$rbox yMax] > $y1 && [$rbox yMin] < $y2} {
      fail "row [$row getName] inside the keep-out of [$macro getName]"
      break
    }
  }
  if {$legal} {
    foreach inst [$block getInsts] {
      if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} continue
      set cell [$inst getBBox]
      if {[$cell xMax] > $x1 && [$cell xMin] < $x2 && [$cell yMax] > $y1 && [$cell yMin] < $y2} {
        fail "cell [$inst getName] inside the keep-out of [$macro getName]"
        break
      }
    }
  }
  foreach other $macros {
    if {$other eq $macro} continue
    set obox [$other getBBox]
    if {[$obox xMax] > [$box xMin] && [$obox xMin] < [$box xMax] &&
        [$obox yMax] > [$box yMin] && [$obox yMin] < [$box yMax]} {
      fail "macros [$macro getName] and [$other getName] overlap"
    }
  }
}

# Pin sides
proc pin_centre {bterm} {
  set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::units}] \
    [expr {([$box yMin] + [$box yMax]) / 2.0 / $::units}]]
}
proc edge_of {x y width height} {
  if {$y < 0.5} { return south }
  if {$y > $height - 0.5} { return north }
  if {$x < 0.5} { return west }
  if {$x > $width - 0.5} { return east }
  return inside
}

foreach bterm [$block getBTerms] {
  set type [[$bterm getNet] getSigType]
  if {$type eq "POWER" || $type eq "GROUND"} continue
  set name [$bterm getName]
  if {![llength [$bterm getBPins]]} {
    fail "pin $name is not placed"
    continue
  }
  lassign [pin_centre $bterm] x y
  set edge [edge_of $x $y $die_width $die_height]
  if {$level eq "lde_shard"} {
    set wanted south
  } elseif {[string match s_axis_* $name]} {
    set wanted west
  } elseif {[string match m_axis_* $name]} {
    set wanted east
  } else {
    set wanted north
  }
  if {$edge ne $wanted} {
    fail "pin $name on the $edge edge, not $wanted"
  }
}

# Clock pins near the middle of their edge: a tenth of the die width at most
foreach name {clk hclk} {
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL" || ![llength [$bterm getBPins]]} continue
  lassign [pin_centre $bterm] x y
  if {abs($x - $die_width / 2.0) > $die_width / 10.0} {
    fail [format "clock pin %s at x %.1f, away from the middle %.1f" $name $x [expr {$die_width / 2.0}]]
  }
}

# Macro orientation
if {$level eq "lde_shard"} {
  # Pairs in name order: the west SRAM mirrored, its pins facing the east SRAM's across the channel
  set srams [lsort -dictionary -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $macros]
  if {[llength $srams] != 6} {
    fail "[llength $srams] SRAMs, not 6"
  }
  foreach {west east} $srams {
    if {[$west getOrient] ne "MY" || [$east getOrient] ne "R0"} {
      fail "SRAM pair [$west getName], [$east getName] is [$west getOrient], [$east getOrient], not MY, R0"
    }
    set gap [um [expr {[[$east getBBox] xMin] - [[$west getBBox] xMax]}]]
    if {$gap < 8.0 || $gap > 16.0} {
      fail [format "SRAM pair [$west getName], [$east getName] has a %.1f um channel" $gap]
    }
    if {[[$west getBBox] yMax] < [$core yMax] - 0.3 * $units} {
      fail "SRAM [$west getName] is not on the north edge"
    }
  }
} else {
  # Upper row west to east shards 1, 0, 7, 6 as placed; lower row 2, 3, 4, 5 mirrored
  set rows {R0 {u_shard1 u_shard0 u_shard7 u_shard6} MX {u_shard2 u_shard3 u_shard4 u_shard5}}
  set row_y {}
  dict for {orient names} $rows {
    set previous ""
    foreach name $names {
      set inst [$block findInst $name]
      if {$inst eq "NULL"} {
        fail "no shard $name"
        continue
      }
      if {[$inst getOrient] ne $orient} {
        fail "$name is [$inst getOrient], not $orient"
      }
      if {$previous ne ""} {
        set gap [um [expr {[[$inst getBBox] xMin] - [[$previous getBBox] xMax]}]]
        if {$gap <= 0 || $gap > 12.0} {
          fail [format "channel of %.2f um between [$previous getName] and $name" $gap]
        }
      }
      set previous $inst
    }
  }
  if {[[[$block findInst u_shard1] getBBox] yMin] <= [[[$block findInst u_shard2] getBBox] yMax]} {
    fail "the upper row is not above the lower row"
  }
  set ratio [expr {$die_width / $die_height}]
  if {$ratio < 1.8 || $ratio > 2.2} {
    fail [format "die ratio %.2f:1, not about 2:1" $ratio]
  }
}

# Scan chains
# Each chain runs from scan_in[k] through SI to QN of each scan flop, possibly through repair
# buffers, to scan_out[k] (the shard) or to the first shard's scan_in[k] (the engine's own segment).
# Every scan flop sits on exactly one chain, and the chains are equal within one flop.
proc chain_next {net} {
  # The scan flops and the chain's end that a net reaches through buffers and inverters
  set found {}
  set frontier [list $net]
  for {set depth 0} {$depth < 64 && [llength $frontier]} {incr depth} {
    set next_frontier {}
    foreach current $frontier {
      foreach bterm [$current getBTerms] {
        if {[$bterm getIoType] eq "OUTPUT" && [string match "scan_out*" [$bterm getName]]} {
          lappend found [list port [$bterm getName]]
        }
      }
      foreach iterm [$current getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        set pin [[$iterm getMTerm] getName]
        if {[string match SDFH* $master] && $pin eq "SI"} {
          lappend found [list flop $inst]
        } elseif {[[$inst getMaster] isBlock] && [string match "scan_in*" $pin]} {
          lappend found [list block "[$inst getName]/$pin"]
        } elseif {[regexp {^(BUF|INV|HB)} $master]} {
          foreach out [$inst getITerms] {
            if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
              lappend next_frontier [$out getNet]
            }
          }
        }
      }
    }
    set frontier $next_frontier
  }
  return $found
}

set scan_flops 0
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    incr scan_flops
  }
}
set chain_lengths {}
set visited [dict create]
for {set chain 0} {$chain < 8} {incr chain} {
  set bterm [$block findBTerm "scan_in\[$chain\]"]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    fail "no net on scan_in\[$chain\]"
    continue
  }
  set net [$bterm getNet]
  set length 0
  set ended 0
  while {1} {
    set reached [chain_next $net]
    set flops [lsearch -all -inline -index 0 $reached flop]
    set ends [concat [lsearch -all -inline -index 0 $reached port] [lsearch -all -inline -index 0 $reached block]]
    if {[llength $flops] == 1 && [llength $ends] == 0} {
      set inst [lindex $flops 0 1]
      if {[dict exists $visited [$inst getName]]} {
        fail "scan chain $chain passes [$inst getName] twice"
        break
      }
      dict set visited [$inst getName] $chain
      incr length
      set net [[$inst findITerm QN] getNet]
      if {$net eq "NULL"} {
        fail "scan chain $chain stops at [$inst getName]"
        break
      }
      continue
    }
    if {[llength $flops] == 0 && [llength $ends] == 1} {
      set ended 1
      set end [lindex $ends 0 1]
      set wanted [expr {$level eq "lde_shard" ? "scan_out\[$chain\]" : "u_shard0/scan_in\[$chain\]"}]
      if {$end ne $wanted} {
        fail "scan chain $chain ends on $end, not $wanted"
      }
      break
    }
    fail "scan chain $chain branches or stops after $length flops, at net [$net getName]"
    break
  }
  lappend chain_lengths $length
}
if {[dict size $visited] != $scan_flops} {
  fail "[dict size $visited] of $scan_flops scan flops are on a chain"
}
if {[llength $chain_lengths] == 8} {
  set shortest [tcl::mathfunc::min {*}$chain_lengths]
  set longest [tcl::mathfunc::max {*}$chain_lengths]
  if {$longest - $shortest > 1} {
    fail "scan chains of $shortest to $longest flops, not equal within one"
  }
  puts "check_floorplan $level: scan chains of [lsort -integer -unique $chain_lengths] flops, $scan_flops scan flops"
}

puts [format "check_floorplan %s: utilization %.1f%%, %d macros, die %.1f x %.1f um" $level \
  $utilization [llength $macros] $die_width $die_height]
if {[llength $failures]} {
  foreach failure $failures {
    puts "FAIL $failure"
  }
  utl::error FLW 940 "check_floorplan: [llength $failures] failures in $level"
}
puts "check_floorplan $level: all targets met"
