# lde_engine clock balance on the routed wire, sourced by the ECO session
#
# The tree's step balances the shard pins and the port groups on the placement estimate of the
# clock wires. Routed, the spine's tree came out faster than that estimate and the shard branches
# and the west port groups moved by other amounts: on lde_engine_route_5 the shard pins read 560 to
# 619 ps at SS against 559 (the spine's mean less the shard insertion), and the fill distributor's
# skid registers 50 ps before the mean (47.2 allowed). These edits work on the extracted
# parasitics, and each one is timed before the next. The new pads are named eco_clkpad_*, apart
# from the flow's clkbuf_* cells, which the later repairs hold.

source $::env(LDE_ROOT)/flow/lde_engine/clock_balance.tcl

# The tree's own clock-wire model. Without a layer set, the first estimate of a new pad's net
# stopped the ECO session with a segmentation fault (lde_engine_eco_2).
set_wire_rc -clock -layer M5

proc lde_eco_touch {net} {
  est::estimate_parasitic_net [get_nets [$net getName]]
}

proc lde_eco_is_pad {name} {
  foreach pattern {clkbuf_*pad_* clkbuf_gate_delay_* eco_clkpad_*} {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}

proc lde_eco_pad {iterm name} {
  set buffer [lde_insert_before $iterm BUFx4_ASAP7_75t_L $name]
  $buffer setDoNotTouch 1
  lde_eco_touch [[$buffer findITerm A] getNet]
  lde_eco_touch [[$buffer findITerm Y] getNet]
}

proc lde_eco_unpad {inst} {
  # The buffer's loads go to its input net
  set input [[$inst findITerm A] getNet]
  set output [[$inst findITerm Y] getNet]
  foreach iterm [$output getITerms] {
    if {![$iterm isInputSignal]} continue
    set load [$iterm getInst]
    set held [$load isDoNotTouch]
    $load setDoNotTouch 0
    $iterm connect $input
    $load setDoNotTouch $held
  }
  $inst setDoNotTouch 0
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $output
  lde_eco_touch $input
}

proc lde_eco_shard_gate {shard} {
  # The root gate ahead of the shard's clock pin
  set block [ord::get_db_block]
  set net [[[$block findInst u_shard$shard] findITerm clk] getNet]
  while {1} {
    set driver [[$net getFirstOutput] getInst]
    if {[string match ICG* [[$driver getMaster] getName]]} {
      return $driver
    }
    set net [[$driver findITerm A] getNet]
  }
}

proc lde_eco_center {measure clock_pin prefix tolerance} {
  # Pads on clock_pin, or the flow's pads taken off it, one at a time while the deviation that
  # measure returns (late positive, early negative) is over tolerance and gets smaller; returns
  # the number of edits
  set block [ord::get_db_block]
  set edits 0
  while {$edits < 8} {
    set deviation [{*}$measure]
    if {abs($deviation) <= $tolerance} break
    set pad [[[$clock_pin getNet] getFirstOutput] getInst]
    if {$deviation < 0} {
      set index 0
      while {[$block findInst ${prefix}_$index] ne "NULL"} {
        incr index
      }
      lde_eco_pad $clock_pin ${prefix}_$index
      sta::worst_slack_cmd max
      if {abs([{*}$measure]) >= abs($deviation)} {
        lde_eco_unpad [[[$clock_pin getNet] getFirstOutput] getInst]
        sta::worst_slack_cmd max
        break
      }
    } elseif {$deviation > 0 && [lde_eco_is_pad [$pad getName]]} {
      lde_eco_unpad $pad
      sta::worst_slack_cmd max
      if {abs([{*}$measure]) >= abs($deviation)} {
        set index 0
        while {[$block findInst ${prefix}_$index] ne "NULL"} {
          incr index
        }
        lde_eco_pad $clock_pin ${prefix}_$index
        sta::worst_slack_cmd max
        break
      }
    } else {
      break
    }
    incr edits
  }
  return $edits
}

# Shard pins
# Each shard pin goes as near as pads allow to the spine's mean less the shard insertion.
proc lde_eco_shard_deviation {shard target} {
  return [expr {[lde_arrival_of u_shard$shard/clk clk] - $target}]
}

proc lde_eco_balance_shard_pins {} {
  source $::env(LDE_SHARD_VIEWS)/lde_shard_slow_clock.tcl
  set insertion $::lde_block_insertion(lde_shard,slow)
  sta::worst_slack_cmd max
  set target [expr {[mean_clock_arrival clk slow] - $insertion}]
  for {set shard 0} {$shard < 8} {incr shard} {
    set before [lde_arrival_of u_shard$shard/clk clk]
    set gate [lde_eco_shard_gate $shard]
    set edits [lde_eco_center [list lde_eco_shard_deviation $shard $target] [$gate findITerm CLK] \
      eco_clkpad_shard${shard} 8.0]
    puts [format "eco: shard %d pin from %.1f to %.1f ps (slow), target %.1f, %d edits" $shard \
      $before [lde_arrival_of u_shard$shard/clk clk] $target $edits]
  }
}

# Port groups
# Sign-off takes each port register's distance from the mean over every register (47.2 ps
# allowed). Each clock gate whose registers include port registers is padded, or loses the flow's
# pads, while the larger of its earliest and latest register's distance from the mean is over
# 44 ps and gets smaller. A gate drives far more registers than its port registers, and moving
# one unit's gate moved the mean by 9 ps on lde_engine_route_7, so the finer work is left to the
# leaves below. At 40 ps, unit 0's gate lost its pad for three port registers 40.1 ps late on
# lde_engine_route_8, and its 1,214 registers came 25 ps earlier (lde_engine_eco_4), although
# that layout's port skew passed sign-off at 43.9 ps; the gate step now acts only within about
# 3 ps of the limit.
proc lde_eco_group_deviation {pins} {
  set reference [mean_clock_arrival clk slow]
  lassign [lde_range_of $pins clk] first last
  set early [expr {$reference - $first}]
  set late [expr {$last - $reference}]
  return [expr {$late >= $early ? $late : -$early}]
}

proc lde_eco_balance_port_groups {} {
  set block [ord::get_db_block]
  sta::worst_slack_cmd max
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
  dict for {gate pins} $groups {
    lassign [lde_range_of $pins clk] first_before last_before
    set reference_before [mean_clock_arrival clk slow]
    set edits [lde_eco_center [list lde_eco_group_deviation $pins] \
      [[$block findInst $gate] findITerm CLK] eco_clkpad_port 44.0]
    lassign [lde_range_of $pins clk] first last
    puts [format "eco: gate %s, %d port registers from %.1f..%.1f (mean %.1f) to %.1f..%.1f ps (mean %.1f, slow), %d edits" \
      $gate [llength $pins] $first_before $last_before $reference_before $first $last \
      [mean_clock_arrival clk slow] $edits]

    # Leaves
    # A group can spread wider than a pad at its gate allows (69 ps for the fill stream's first
    # group on lde_engine_route_7, whose far leaf came through two long-wire buffers), so each
    # leaf buffer of the group with port registers is centred in its turn.
    set leaves {}
    foreach pin $pins {
      set driver [[[[$block findInst [file dirname $pin]] findITerm CLK] getNet] getFirstOutput]
      if {![string match BUF* [[[$driver getInst] getMaster] getName]]} continue
      dict lappend leaves [[$driver getInst] getName] $pin
    }
    set leaf_edits 0
    dict for {leaf leaf_pins} $leaves {
      incr leaf_edits [lde_eco_center [list lde_eco_group_deviation $leaf_pins] \
        [[$block findInst $leaf] findITerm A] eco_clkpad_leaf 15.0]
    }
    lassign [lde_range_of $pins clk] first last
    puts [format "eco: gate %s, %d leaves, %d edits: %.1f..%.1f ps (mean %.1f, slow)" $gate \
      [dict size $leaves] $leaf_edits $first $last [mean_clock_arrival clk slow]]
  }
}
