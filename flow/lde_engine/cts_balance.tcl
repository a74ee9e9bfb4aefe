# lde_engine: the spine's leaf clock groups balanced to one target arrival (sourced by cts_repair.tcl)
#
# The stock tree builder balances each gated subtree on its own and joins them only coarsely: on
# the first routed engine the spine's registers spread from 575 to 1,051 ps at SS across the
# subtrees of the unit gates and the gates that synthesis inferred (lde_engine_signoff_1). Here
# every leaf group (the registers on one net of the tree: a leaf buffer's, a gate's or a mux's
# output) is brought to the target arrival $lde_target (slow corner, the mean of early and late as
# the port budgets take it):
#  - a group more than $lde_late_tolerance late has its driver moved to an earlier net of the same
#    gated tree, the net that brings it closest to the target without passing it by more than the
#    tolerance (a leaf driven straight by a gate moves the gate's clock pin, within the gate's own
#    parent tree);
#  - a group more than $lde_early_tolerance early gets BUFx4 delay buffers ahead of its driver,
#    one at a time, until it is within the tolerance.
# Only buffers and gates move or are added, so each register keeps the gates it had. Needs
# lde_clock_arrival, lde_insert_before and lde_mean from cts_repair.tcl.

set ::lde_late_tolerance 15.0
set ::lde_early_tolerance 15.0
set ::lde_pad_count 0

proc lde_is_buffer {inst} {
  return [string match BUF* [[$inst getMaster] getName]]
}
proc lde_is_gate {inst} {
  return [string match ICG* [[$inst getMaster] getName]]
}
proc lde_output_net {inst} {
  return [[$inst findITerm [expr {[lde_is_gate $inst] ? "GCLK" : "Y"}]] getNet]
}
proc lde_clock_input {inst} {
  return [$inst findITerm [expr {[lde_is_gate $inst] ? "CLK" : "A"}]]
}

proc lde_leaf_groups {root_net skip} {
  # Leaf groups below root_net: {driver_inst_name net_name register_pins} for each net that drives
  # register clock pins. Drivers named in skip (and everything below them) are left out.
  set groups {}
  set nets [list $root_net]
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    set registers {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      if {[$inst getName] in $skip} continue
      if {[lde_is_buffer $inst] || [lde_is_gate $inst]} {
        set output [lde_output_net $inst]
        if {$output ne "NULL"} {
          lappend nets $output
        }
      } elseif {![[$inst getMaster] isBlock]} {
        lappend registers "[$inst getName]/[[$iterm getMTerm] getName]"
      }
    }
    if {[llength $registers]} {
      set driver [$net getFirstOutput]
      lappend groups [list [[$driver getInst] getName] [$net getName] $registers]
    }
  }
  return $groups
}

proc lde_tree_ancestors {inst} {
  # Nets above inst's clock input, nearest first, up through buffers only, so within one gated
  # tree: {net arrival}. The net that feeds inst comes first.
  set ancestors {}
  set net [[lde_clock_input $inst] getNet]
  while {$net ne "NULL"} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} break
    set driver_inst [$driver getInst]
    if {[catch {lde_clock_arrival [$driver_inst getName]/[[$driver getMTerm] getName] slow} arrival]} break
    lappend ancestors [list $net $arrival]
    if {![lde_is_buffer $driver_inst]} break
    set net [[$driver_inst findITerm A] getNet]
  }
  return $ancestors
}

proc lde_balance_groups {root_net target skip label} {
  set block [ord::get_db_block]
  set moved 0
  set padded 0
  set pad_buffers 0
  set groups [lde_leaf_groups $root_net $skip]
  set before {}
  foreach group $groups {
    lappend before [lde_mean [lindex $group 2]]
  }
  puts [format "cts: %s, %d leaf groups from %.0f to %.0f ps (slow), target %.0f" $label \
    [llength $groups] [tcl::mathfunc::min {*}$before] [tcl::mathfunc::max {*}$before] $target]

  # Late gates: a clock gate whose latest leaf group is late moves, with all below it, to an
  # earlier net of its parent tree, chosen by the mean of all its registers
  set gates_moved 0
  set gate_list {}
  set nets [list $root_net]
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      if {[$inst getName] in $skip} continue
      if {[lde_is_buffer $inst] || [lde_is_gate $inst]} {
        if {[lde_is_gate $inst]} {
          lappend gate_list $inst
        }
        set output [lde_output_net $inst]
        if {$output ne "NULL"} {
          lappend nets $output
        }
      }
    }
  }
  foreach gate $gate_list {
    set below [lde_leaf_groups [lde_output_net $gate] $skip]
    if {![llength $below]} continue
    set registers {}
    set latest 0.0
    foreach group $below {
      lappend registers {*}[lindex $group 2]
      set latest [expr {max($latest, [lde_mean [lindex $group 2]])}]
    }
    if {$latest <= $target + $::lde_late_tolerance} continue
    set mean [lde_mean $registers]
    set wanted [expr {$mean - ($latest - $target)}]
    set input [lde_clock_input $gate]
    set home [$input getNet]
    set best [list $home $mean]
    foreach ancestor [lrange [lde_tree_ancestors $gate] 1 end] {
      set candidate [lindex $ancestor 0]
      $input connect $candidate
      est::estimate_parasitic_net [get_nets [$candidate getName]]
      est::estimate_parasitic_net [get_nets [$home getName]]
      set trial [lde_mean $registers]
      if {abs($trial - $wanted) < abs([lindex $best 1] - $wanted)} {
        set best [list $candidate $trial]
      }
      $input connect $home
      est::estimate_parasitic_net [get_nets [$candidate getName]]
      est::estimate_parasitic_net [get_nets [$home getName]]
    }
    if {[lindex $best 0] ne $home} {
      $input connect [lindex $best 0]
      est::estimate_parasitic_net [get_nets [[lindex $best 0] getName]]
      est::estimate_parasitic_net [get_nets [$home getName]]
      incr gates_moved
      puts [format "cts: %s gate %s (latest group %.0f ps, mean %.0f) moved to %s: mean %.0f ps" $label \
        [$gate getName] $latest $mean [[lindex $best 0] getName] [lde_mean $registers]]
    }
  }
  puts "cts: $label, $gates_moved clock gates moved earlier"

  # Late groups: the driver to an earlier net of its tree
  foreach group $groups {
    lassign $group driver_name net_name registers
    set mean [lde_mean $registers]
    if {$mean <= $target + $::lde_late_tolerance} continue
    set driver [$block findInst $driver_name]
    if {![lde_is_buffer $driver] && ![lde_is_gate $driver]} continue
    set input [lde_clock_input $driver]
    set home [$input getNet]
    set best [list $home $mean]
    foreach ancestor [lrange [lde_tree_ancestors $driver] 1 end] {
      set candidate [lindex $ancestor 0]
      $input connect $candidate
      est::estimate_parasitic_net [get_nets [$candidate getName]]
      est::estimate_parasitic_net [get_nets [$home getName]]
      set trial [lde_mean $registers]
      if {$trial <= $target + $::lde_late_tolerance && ([lindex $best 1] > $target + $::lde_late_tolerance || $trial > [lindex $best 1])} {
        set best [list $candidate $trial]
      } elseif {[lindex $best 1] > $target + $::lde_late_tolerance && $trial < [lindex $best 1]} {
        set best [list $candidate $trial]
      }
      $input connect $home
      est::estimate_parasitic_net [get_nets [$candidate getName]]
      est::estimate_parasitic_net [get_nets [$home getName]]
    }
    if {[lindex $best 0] ne $home} {
      $input connect [lindex $best 0]
      est::estimate_parasitic_net [get_nets [[lindex $best 0] getName]]
      est::estimate_parasitic_net [get_nets [$home getName]]
      incr moved
      puts [format "cts: %s group of %s (%d registers) late at %.0f ps, moved to %s: %.0f ps" $label \
        $driver_name [llength $registers] $mean [[lindex $best 0] getName] [lde_mean $registers]]
    }
  }

  # Early groups: delay buffers ahead of the driver
  foreach group $groups {
    lassign $group driver_name net_name registers
    set driver [$block findInst $driver_name]
    if {![lde_is_buffer $driver] && ![lde_is_gate $driver]} continue
    set added 0
    while {[lde_mean $registers] < $target - $::lde_early_tolerance && $added < 30} {
      # Numbered across passes, since a group padded in the first pass can be padded again
      lde_insert_before [lde_clock_input $driver] BUFx4_ASAP7_75t_L \
        clkbuf_leaf_delay_[incr ::lde_pad_count]
      incr added
    }
    if {$added} {
      incr padded
      incr pad_buffers $added
    }
  }

  set after {}
  foreach group $groups {
    lappend after [lde_mean [lindex $group 2]]
  }
  puts [format "cts: %s, %d groups moved earlier, %d padded with %d buffers; now %.0f to %.0f ps (slow)" \
    $label $moved $padded $pad_buffers [tcl::mathfunc::min {*}$after] [tcl::mathfunc::max {*}$after]]
}
