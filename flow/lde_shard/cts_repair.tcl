# lde_shard after the tree: SRAM clocks, port budgets on the built tree, timing repair

# SRAM clock pins
# Each SRAM goes back on its own clock tree, on the leaf net that clocks most of the flops nearest
# its clock pin, so that it is clocked with its interface registers. Tapped one level higher, on
# a net that spans half the shard, its inputs missed hold by 400 ps.
set block [ord::get_db_block]

proc lde_buffer_input {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
      if {[string match BUF* [[$driver getMaster] getName]]} {
        return [[$driver findITerm A] getNet]
      }
      return ""
    }
  }
  return ""
}

proc lde_tree_root {net} {
  while {[set input [lde_buffer_input $net]] ne ""} {
    set net $input
  }
  return [$net getName]
}

foreach entry $::lde_sram_clocks {
  lassign $entry name root_net
  set inst [$block findInst $name]
  set pin [$inst findITerm clk]
  lassign [$pin getAvgXY] found pin_x pin_y
  set nearest {}
  foreach flop [$block getInsts] {
    if {![string match SDFH* [[$flop getMaster] getName]]} continue
    set net [[$flop findITerm CLK] getNet]
    if {[lde_tree_root $net] ne $root_net} continue
    lassign [$flop getLocation] x y
    lappend nearest [list [expr {abs($x - $pin_x) + abs($y - $pin_y)}] [$net getName]]
  }
  if {![llength $nearest]} {
    $pin connect [$block findNet $root_net]
    puts "cts: $name has no flop on $root_net nearby and goes back on the root net"
    continue
  }
  set votes {}
  foreach item [lrange [lsort -integer -index 0 $nearest] 0 15] {
    dict incr votes [lindex $item 1]
  }
  set leaf [$block findNet [lindex [lsort -stride 2 -index 1 -integer -decreasing $votes] 0]]
  $pin connect $leaf
  puts "cts: $name clocked from [$leaf getName]"
}

# Port budgets
# The SDC counts port delays from the mean clock arrival once the tree exists
set ::clock_tree_built 1
read_sdc $::env(LDE_SDC_FILE)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

repair_timing_helper
detailed_placement
check_placement -verbose
report_worst_slack -max
report_worst_slack -min
