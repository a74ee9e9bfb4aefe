# Clock arrival at each segment boundary of one level, at the one corner loaded in this session

source $::env(SCRIPTS_DIR)/util.tcl
source_env_var_if_exists PLATFORM_TCL
if {[llength $::env(CORNERS)] != 1} {
  utl::error FLW 970 "clock_segments: load one corner alone (CORNERS=slow or CORNERS=fast), not '$::env(CORNERS)'"
}
source $::env(SCRIPTS_DIR)/read_liberty.tcl
set corner $::env(CORNERS)

proc fail {message} {
  utl::error FLW 971 "clock_segments: $message"
}

# Report file
# Written whole at the end, so that a run that stops half way leaves none
set report_path $::env(LDE_SEGMENTS_REPORT)
file delete -force $report_path
set report_lines {}

proc emit {args} {
  set line [join $args " "]
  puts $line
  lappend ::report_lines $line
}

proc input_file {variable} {
  if {![info exists ::env($variable)] || $::env($variable) eq ""} {
    fail "$variable names no file"
  }
  set path $::env($variable)
  if {![file readable $path]} {
    fail "cannot read $path ($variable)"
  }
  emit SOURCE [string tolower [string range $variable 13 end]] [file normalize $path] \
    [clock format [file mtime $path] -format %Y-%m-%dT%H:%M:%SZ -gmt 1]
  return $path
}

# Inputs
emit SOURCE corner $corner
set database [input_file LDE_SEGMENTS_DB]
set constraints [input_file LDE_SEGMENTS_SDC]
set parasitics [input_file LDE_SEGMENTS_SPEF]
read_db $database
set block [ord::get_db_block]
set level [$block getName]
if {$level ni {lde_shard lde_engine}} {
  fail "no clock segments defined for $level"
}

set channel [open $parasitics]
set header [read $channel 400]
close $channel
if {![regexp {\*DESIGN\s+"([^"]+)"} $header -> spef_design] || $spef_design ne $level} {
  fail "$parasitics is not an extraction of $level"
}

# Timing
# Without derates, so that every figure is a nominal arrival and on-chip variation is taken as a
# share of it. The SDC is read as for the timing views: the shard's clock pin then takes an ideal
# edge, as its view assumes, and the engine's clk port keeps its driver.
set ::lde_timing_views 1
read_sdc $constraints
unset_timing_derate
source $::env(PLATFORM_DIR)/setRC.tcl
read_spef $parasitics
set_propagated_clock [all_clocks]
if {![llength [get_clocks -quiet clk]]} {
  fail "no clock clk in [file tail $constraints]"
}
sta::worst_slack_cmd max

# Late arrival of clk at a pin, in ps after the edge of clk that launched it; empty where clk
# does not reach the pin
proc arrival {pin edge} {
  set found ""
  set vertex [lindex [$pin vertices] 0]
  set paths [$vertex path_iterator $edge max]
  while {[$paths has_next]} {
    set path [$paths next]
    if {![regexp {^\S+ \S+ \S+ (\S+) ([v^]) \(clock prop\)} [$path tag] -> clock mark]} continue
    if {$clock ne "clk"} continue
    set source_edge [expr {$mark eq "^" ? "rise" : "fall"}]
    set time [expr {([$path arrival] - [[sta::find_clock clk] time $source_edge]) * 1e12}]
    if {$found eq "" || $time > $found} {
      set found $time
    }
  }
  $paths finish
  return $found
}

proc arrival_at {name} {
  set time [arrival [get_pins $name] rise]
  if {$time eq ""} {
    fail "clk does not reach $name"
  }
  return $time
}

# Active clock edge of a register master, from its Liberty arcs
proc register_edge {master_name} {
  if {[info exists ::register_edges($master_name)]} {
    return $::register_edges($master_name)
  }
  set cell [get_lib_cells -quiet */$master_name]
  if {![llength $cell]} {
    fail "no Liberty cell for $master_name"
  }
  set edge ""
  foreach arc_set [[lindex $cell 0] timing_arc_sets] {
    if {[$arc_set role] in {"Reg Clk to Q" "Latch En to Q"}} {
      set edge [[lindex [$arc_set timing_arcs] 0] from_edge_name]
      break
    }
  }
  if {$edge eq ""} {
    fail "no clock-to-output arc in $master_name"
  }
  set ::register_edges($master_name) $edge
  return $edge
}

# Clock path above a net
# The cells that drive it, nearest first, up to the clk port: buffers, clock gates (through CLK)
# and the test muxes (through A1, the functional clock, since scan_mode is 0 here). Any other
# driver fails the run. Every net on the way is listed for the routing check.
set clock_port [get_full_name [lindex [get_property [get_clocks clk] sources] 0]]
set clock_nets {}

proc path_above {net} {
  if {[info exists ::above($net)]} {
    return $::above($net)
  }
  dict set ::clock_nets $net 1
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getName] eq $::clock_port} {
        set ::above($net) {}
        return {}
      }
    }
    fail "[$net getName] has neither a driver nor the $::clock_port port on the clock path"
  }
  set inst [$driver getInst]
  set master [[$inst getMaster] getName]
  switch -glob $master {
    BUF* { set input A }
    ICG* { set input CLK }
    AO22* { set input A1 }
    default { fail "[$inst getName] ($master) drives the clock net [$net getName]" }
  }
  set input_net [[$inst findITerm $input] getNet]
  if {$input_net eq "NULL"} {
    fail "[$inst getName]/$input is not connected on the clock path"
  }
  set chain [concat [list $inst] [path_above $input_net]]
  set ::above($net) $chain
  return $chain
}

proc kind {inst} {
  switch -glob [[$inst getMaster] getName] {
    BUF* { return buffer }
    ICG* { return gate }
    default { return mux }
  }
}

proc output_pin {inst} {
  return "[$inst getName]/[expr {[kind $inst] eq "gate" ? "GCLK" : "Y"}]"
}

proc input_pin {inst} {
  return "[$inst getName]/[dict get {buffer A gate CLK mux A1} [kind $inst]]"
}

# Summaries: {count mean min max} of a list of ps values
proc summary {values} {
  if {![llength $values]} {
    return {0 - - -}
  }
  set mean [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
  return [list [llength $values] [format %.1f $mean] [format %.1f [tcl::mathfunc::min {*}$values]] \
    [format %.1f [tcl::mathfunc::max {*}$values]]]
}

proc emit_segment {name from to values} {
  lassign [summary $values] count mean minimum maximum
  emit SEGMENT $::level $name from $from to $to count $count mean $mean min $minimum max $maximum
  lappend ::table [list $name $from $to $count $mean $minimum $maximum]
}

proc emit_boundary {name time} {
  emit BOUNDARY $::level $name [format %.1f $time]
}

# Registers of clk
# Flip-flops and latches, macros left out: the shard's SRAMs are tapped off the tree on purpose
set port_time [arrival [lindex [get_property [get_clocks clk] sources] 0] rise]
if {$port_time eq ""} {
  fail "no arrival at the $clock_port port"
}
set registers {}
foreach pin [all_registers -clock_pins] {
  set inst [sta::sta_to_db_inst [$pin instance]]
  if {[[$inst getMaster] isBlock]} continue
  set time [arrival $pin [register_edge [[$inst getMaster] getName]]]
  if {$time eq ""} continue
  set net [[sta::sta_to_db_pin $pin] getNet]
  lappend registers [list [get_full_name $pin] $time [path_above $net]]
}
if {![llength $registers]} {
  fail "clk reaches no register of $level"
}

# A built tree puts clock buffers above the registers; without them the database has no tree
set buffered 0
foreach register $registers {
  foreach inst [lindex $register 2] {
    if {[kind $inst] eq "buffer"} {
      incr buffered
      break
    }
  }
}
if {$buffered == 0} {
  fail "no register of $level has a clock buffer above it: the database has no clock tree"
}

# Root gates and stages
# A register's root gate is the clock gate nearest the port on its path, and its stages are the
# cells on the path
proc root_gate {chain} {
  set gate ""
  foreach inst $chain {
    if {[kind $inst] eq "gate"} {
      set gate $inst
    }
  }
  return $gate
}

proc test_mux {chain} {
  foreach inst $chain {
    if {[kind $inst] eq "mux"} {
      return $inst
    }
  }
  return ""
}

# Padding
# Delay buffers that the flow adds to bring a branch to its balance target carry "_pad_" or
# "_delay_" in their names (flow/lde_engine/cts_repair.tcl, clock_balance.tcl), and those of the
# tree builder's own balancing start with "delaybuf_". Their cell delays along a path are summed
# apart, since they are what a lower target takes out first.
set flow_pads {*_pad_* *_delay_*}
set tree_pads {delaybuf_*}

proc padding {chain patterns} {
  set total 0.0
  foreach inst $chain {
    set name [$inst getName]
    if {[kind $inst] ne "buffer"} continue
    set match 0
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        set match 1
      }
    }
    if {!$match} continue
    if {![info exists ::pad_delay($name)]} {
      set ::pad_delay($name) [expr {[arrival_at $name/Y] - [arrival_at $name/A]}]
    }
    set total [expr {$total + $::pad_delay($name)}]
  }
  return $total
}

# Registers by the number of clock gates on their path: the arrival without delay buffers, whose
# latest is the path that the tree balances to
proc emit_depths {depths} {
  foreach gates [lsort -integer [dict keys $depths]] {
    lassign [summary [dict get $depths $gates]] count mean minimum maximum
    emit DEPTH $::level gates $gates registers $count unpadded_mean $mean unpadded_max $maximum
  }
}

proc gate_count {chain} {
  set count 0
  foreach inst $chain {
    if {[kind $inst] eq "gate"} {
      incr count
    }
  }
  return $count
}

set table {}
emit_boundary clk_port $port_time

# lde_shard: the port, the shard's clock gates, the registers
if {$level eq "lde_shard"} {
  set to_gates [dict create]
  set gate_delays [dict create]
  set below_gates {}
  set ungated {}
  set all {}
  set stages {}
  set tree_delays {}
  set unpadded {}
  set depths [dict create]
  foreach register $registers {
    lassign $register name time chain
    lappend all [expr {$time - $port_time}]
    lappend stages [llength $chain]
    set tree_delay [padding $chain $tree_pads]
    lappend tree_delays $tree_delay
    lappend unpadded [expr {$time - $port_time - $tree_delay}]
    dict lappend depths [gate_count $chain] [lindex $unpadded end]
    set gate [root_gate $chain]
    if {$gate eq ""} {
      lappend ungated [expr {$time - $port_time}]
      continue
    }
    set gate_in [arrival_at [input_pin $gate]]
    set gate_out [arrival_at [output_pin $gate]]
    dict set to_gates [$gate getName] [expr {$gate_in - $port_time}]
    dict set gate_delays [$gate getName] [expr {$gate_out - $gate_in}]
    lappend below_gates [expr {$time - $gate_out}]
  }
  emit_segment tree_to_gates clk_port gate_clk [dict values $to_gates]
  emit_segment gates gate_clk gate_gclk [dict values $gate_delays]
  emit_segment below_gates gate_gclk registers $below_gates
  emit_segment ungated clk_port registers $ungated
  emit_segment shard_tree clk_port registers $all
  emit_segment tree_delay_buffers clk_port registers $tree_delays
  emit_segment shard_tree_unpadded clk_port registers $unpadded
  emit_depths $depths
  lassign [summary $stages] count mean minimum maximum
  emit STAGES $level registers $count mean $mean min $minimum max $maximum
}

# lde_engine: port, test muxes, root gates, shard pins, the spine's registers
if {$level eq "lde_engine"} {
  # Shard branches: each shard pin is driven by its root gate, and the gate by repeaters from a
  # test mux
  set shards {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "lde_shard"} {
      lappend shards $inst
    }
  }
  if {![llength $shards]} {
    fail "no lde_shard instance in $level"
  }
  set muxes [dict create]
  set shard_pins [dict create]
  set shard_branches {}
  set shard_buffers {}
  set shard_padding {}
  set shard_gate_delays {}
  set gate_to_pin {}
  foreach shard [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $shards] {
    set name [$shard getName]
    set pin_net [[$shard findITerm clk] getNet]
    if {$pin_net eq "NULL"} {
      fail "$name/clk is not connected"
    }
    set chain [path_above $pin_net]
    set gate [lindex $chain 0]
    if {$gate eq "" || [kind $gate] ne "gate"} {
      fail "no root gate drives $name/clk directly"
    }
    set mux [test_mux $chain]
    if {$mux eq ""} {
      fail "no test mux above the root gate of $name"
    }
    set buffers 0
    foreach inst [lrange $chain 1 [expr {[lsearch -exact $chain $mux] - 1}]] {
      if {[kind $inst] ne "buffer"} {
        fail "[$inst getName] between the test mux and the root gate of $name is no buffer"
      }
      incr buffers
    }
    if {$buffers == 0} {
      fail "no repeater between [$mux getName] and the root gate of $name: the branch has no tree"
    }
    dict set muxes [$mux getName] $mux
    set mux_out [arrival_at [output_pin $mux]]
    set gate_in [arrival_at [input_pin $gate]]
    set gate_out [arrival_at [output_pin $gate]]
    set pin_time [arrival_at $name/clk]
    dict set shard_pins $name $pin_time
    lappend shard_branches [expr {$gate_in - $mux_out}]
    lappend shard_buffers $buffers
    lappend shard_padding [padding [lrange $chain 1 [expr {[lsearch -exact $chain $mux] - 1}]] $flow_pads]
    lappend shard_gate_delays [expr {$gate_out - $gate_in}]
    lappend gate_to_pin [expr {$pin_time - $gate_out}]
    lassign [$mux getLocation] mux_x mux_y
    lassign [$gate getLocation] gate_x gate_y
    set distance [expr {(abs($gate_x - $mux_x) + abs($gate_y - $mux_y)) / double([$block getDbUnitsPerMicron])}]
    emit BRANCH $level $name mux [$mux getName] buffers $buffers distance_um [format %.0f $distance] \
      padding [format %.1f [lindex $shard_padding end]] gate [$gate getName] \
      mux_out [format %.1f $mux_out] gate_clk [format %.1f $gate_in] gate_gclk [format %.1f $gate_out] \
      pin [format %.1f $pin_time]
  }

  # Spine registers by their root gate: a gate of lde_clock_ctrl (a unit's root gate), another
  # clock gate, or none
  set unit_gates [dict create]
  set below_units {}
  set below_other {}
  set ungated {}
  set spine {}
  set spine_tree {}
  set spine_padding {}
  set spine_tree_delays {}
  set spine_unpadded {}
  set depths [dict create]
  set stages {}
  foreach register $registers {
    lassign $register name time chain
    set mux [test_mux $chain]
    if {$mux eq ""} {
      fail "no test mux above $name"
    }
    dict set muxes [$mux getName] $mux
    lappend spine $time
    lappend spine_tree [expr {$time - [arrival_at [output_pin $mux]]}]
    lappend stages [llength $chain]
    set flow_delay [padding $chain $flow_pads]
    set tree_delay [padding $chain $tree_pads]
    lappend spine_padding $flow_delay
    lappend spine_tree_delays $tree_delay
    lappend spine_unpadded [expr {$time - [arrival_at [output_pin $mux]] - $flow_delay - $tree_delay}]
    dict lappend depths [gate_count $chain] [lindex $spine_unpadded end]
    set gate [root_gate $chain]
    if {$gate eq ""} {
      lappend ungated [expr {$time - [arrival_at [output_pin $mux]]}]
    } elseif {[string match *u_clock_ctrl.g_unit* [$gate getName]]} {
      dict set unit_gates [$gate getName] $mux
      lappend below_units [expr {$time - [arrival_at [output_pin $gate]]}]
    } else {
      lappend below_other [expr {$time - [arrival_at [output_pin $mux]]}]
    }
  }
  if {![dict size $unit_gates]} {
    fail "no spine register sits below a root gate of u_clock_ctrl"
  }
  set unit_branches {}
  set unit_gate_delays {}
  set unit_padding {}
  dict for {gate_name mux} $unit_gates {
    set gate_in [arrival_at $gate_name/CLK]
    set gate_out [arrival_at $gate_name/GCLK]
    lappend unit_branches [expr {$gate_in - [arrival_at [output_pin $mux]]}]
    set gate_chain [path_above [[[$block findInst $gate_name] findITerm CLK] getNet]]
    lappend unit_padding [padding [lrange $gate_chain 0 [expr {[lsearch -exact $gate_chain $mux] - 1}]] $flow_pads]
    lappend unit_gate_delays [expr {$gate_out - $gate_in}]
    emit GATE $level $gate_name gate_clk [format %.1f $gate_in] gate_gclk [format %.1f $gate_out]
  }

  # Test muxes
  set mux_delays {}
  set port_buffers {}
  dict for {mux_name mux} $muxes {
    set mux_out [arrival_at [output_pin $mux]]
    lappend mux_delays [expr {$mux_out - $port_time}]
    lappend port_buffers [llength [path_above [[$mux findITerm A1] getNet]]]
    emit_boundary $mux_name [format %.1f $mux_out]
  }

  # The shard's registers, from the shard's own database at this corner
  set shard_report [input_file LDE_SEGMENTS_SHARD_REPORT]
  set channel [open $shard_report]
  set shard_text [read $channel]
  close $channel
  if {![regexp -line "^SOURCE corner $corner\$" $shard_text]} {
    fail "$shard_report is not of the $corner corner"
  }
  if {![regexp -line {^SEGMENT lde_shard shard_tree from clk_port to registers count (\d+) mean (\S+) min (\S+) max (\S+)$} \
      $shard_text -> shard_count shard_mean shard_min shard_max]} {
    fail "no shard tree in $shard_report"
  }
  if {![regexp -line {^SOURCE db (\S+)} $shard_text -> shard_database]} {
    fail "$shard_report names no shard database"
  }
  emit SOURCE shard_database $shard_database

  # The shard's mean insertion as its views give it, which the spine's tree was built to
  set view_clock [input_file LDE_SEGMENTS_VIEW_CLOCK]
  source $view_clock
  if {![info exists ::lde_block_insertion(lde_shard,$corner)]} {
    fail "$view_clock gives no $corner insertion"
  }
  set view_mean $::lde_block_insertion(lde_shard,$corner)

  set shard_registers [lmap time [dict values $shard_pins] {expr {$time + $shard_mean}}]
  set pin_values [dict values $shard_pins]

  emit_segment test_mux clk_port mux_out $mux_delays
  emit_segment shard_branch mux_out gate_clk $shard_branches
  emit_segment shard_branch_padding mux_out gate_clk $shard_padding
  emit_segment shard_root_gate gate_clk gate_gclk $shard_gate_delays
  emit_segment gate_to_pin gate_gclk shard_clk $gate_to_pin
  lappend table [list shard_tree shard_clk registers $shard_count $shard_mean $shard_min $shard_max]
  emit SEGMENT $level shard_tree from shard_clk to registers count $shard_count mean $shard_mean \
    min $shard_min max $shard_max estimate lde_shard_database
  emit_segment spine_tree mux_out registers $spine_tree
  emit_segment unit_branch mux_out gate_clk $unit_branches
  emit_segment unit_branch_padding mux_out gate_clk $unit_padding
  emit_segment unit_root_gate gate_clk gate_gclk $unit_gate_delays
  emit_segment below_unit_gates gate_gclk registers $below_units
  emit_segment other_gates mux_out registers $below_other
  emit_segment ungated mux_out registers $ungated
  emit_segment spine_padding clk_port registers $spine_padding
  emit_segment tree_delay_buffers clk_port registers $spine_tree_delays
  emit_segment spine_tree_unpadded mux_out registers $spine_unpadded
  emit_depths $depths
  lassign [summary $stages] count mean minimum maximum
  emit STAGES $level registers $count mean $mean min $minimum max $maximum
  lassign [summary $shard_buffers] count mean minimum maximum
  emit STAGES $level shard_branch_buffers $count mean $mean min $minimum max $maximum
  lassign [summary $port_buffers] count mean minimum maximum
  emit STAGES $level port_to_mux_buffers $count mean $mean min $minimum max $maximum

  # Boundaries
  lassign [summary $pin_values] count mean minimum maximum
  emit BOUNDARY $level shard_clk count $count mean $mean min $minimum max $maximum
  lassign [summary $spine] count mean minimum maximum
  emit BOUNDARY $level spine_registers count $count mean $mean min $minimum max $maximum
  emit BOUNDARY $level shard_registers mean [format %.1f [expr {[tcl::mathop::+ {*}$shard_registers] / [llength $shard_registers]}]] \
    min [format %.1f [expr {[tcl::mathfunc::min {*}$pin_values] + $shard_min}]] \
    max [format %.1f [expr {[tcl::mathfunc::max {*}$pin_values] + $shard_max}]] estimate lde_shard_database
  emit BOUNDARY $level shard_registers_view mean [format %.1f [expr {[tcl::mathop::+ {*}$pin_values] / [llength $pin_values] + $view_mean}]] \
    view_insertion [format %.1f $view_mean] estimate lde_shard_view
}

# Routing
# Every net on a register's or a shard pin's clock path must be routed, since the arrivals come
# from its extraction
set unrouted {}
foreach net [dict keys $clock_nets] {
  if {[$net getWire] eq "NULL"} {
    lappend unrouted [$net getName]
  }
}
if {[llength $unrouted]} {
  fail "[llength $unrouted] of [dict size $clock_nets] clock nets are not routed (first [lindex $unrouted 0])"
}
emit REPORT $level clock_nets [dict size $clock_nets] routed

# Table
puts ""
puts [format "%s clock segments at the %s corner (ps, no derate)" $level $corner]
puts [format "%-22s %-10s %-10s %6s %8s %8s %8s" segment from to count mean min max]
foreach row $table {
  puts [format "%-22s %-10s %-10s %6s %8s %8s %8s" {*}$row]
}
puts ""

emit RESULT $level $corner done
set channel [open $report_path w]
puts $channel [join $report_lines "\n"]
close $channel
