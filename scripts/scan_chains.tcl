# Scan chain description of a level's database, traced from each scan_out back to its scan_in

foreach name {LDE_SCAN_DB LDE_SCAN_OUT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "scan_chains: $name is not set"
    exit 1
  }
}
set db_path $::env(LDE_SCAN_DB)
if {![file readable $db_path]} {
  puts "scan_chains: cannot read $db_path"
  exit 1
}
read_db $db_path
set block [ord::get_db_block]
set level [$block getName]
set failures {}
proc fail {message} {
  lappend ::failures $message
  puts "scan_chains: FAIL $message"
}

# Chains, from the scan ports
set chain_count 0
while {[$block findBTerm "scan_in\[$chain_count\]"] ne "NULL"} {
  incr chain_count
}
if {$chain_count == 0} {
  puts "scan_chains: $level in $db_path has no scan_in ports"
  exit 1
}

# Shard chains by reference: length and output inversion of each chain, and their cells for the
# engine's flat description (LDE_SCAN_FLAT_OUT)
set shard_chains {}
set shard_cells {}
set flat_output ""
if {$level eq "lde_engine"} {
  if {![info exists ::env(LDE_SCAN_SHARD_CHAINS)] || ![file readable $::env(LDE_SCAN_SHARD_CHAINS)]} {
    puts "scan_chains: the engine needs LDE_SCAN_SHARD_CHAINS, the shard's description"
    exit 1
  }
  set shard_file $::env(LDE_SCAN_SHARD_CHAINS)
  set stream [open $shard_file]
  while {[gets $stream line] >= 0} {
    if {[regexp {^chain (\d+) scan_in\[\d+\] scan_out\[\d+\] length (\d+) inverted ([01])} $line -> \
        chain length inverted]} {
      dict set shard_chains $chain [list $length $inverted]
    }
    if {[regexp {^cell (\d+) \d+ (\S+) (\S+) (\S+) \S+ ([01])$} $line -> chain name master pin inverted]} {
      dict lappend shard_cells $chain [list $name $master $pin $inverted]
    }
    if {[regexp {^result FAIL} $line]} {
      close $stream
      puts "scan_chains: $shard_file records a failed trace"
      exit 1
    }
  }
  close $stream
  if {[info exists ::env(LDE_SCAN_FLAT_OUT)]} {
    set flat_output $::env(LDE_SCAN_FLAT_OUT)
  }
  for {set chain 0} {$chain < $chain_count} {incr chain} {
    if {![dict exists $shard_chains $chain]} {
      puts "scan_chains: $shard_file has no chain $chain"
      exit 1
    }
    set listed [expr {[dict exists $shard_cells $chain] ? [llength [dict get $shard_cells $chain]] : 0}]
    if {$flat_output ne "" && $listed != [lindex [dict get $shard_chains $chain] 0]} {
      puts "scan_chains: $shard_file lists $listed cells of chain $chain, not [lindex [dict get $shard_chains $chain] 0]"
      exit 1
    }
  }
} elseif {$level ne "lde_shard"} {
  puts "scan_chains: no scan plan for $level"
  exit 1
}

# The one driver of a net: a port name or an output pin
proc net_driver {net} {
  set drivers {}
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] in {INPUT INOUT}} {
      lappend drivers [list port [$bterm getName]]
    }
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend drivers [list pin $iterm]
    }
  }
  return $drivers
}

proc input_net {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    return "NULL"
  }
  return [$iterm getNet]
}

proc cell_kind {master} {
  switch -regexp -- $master {
    {^SDFH} {return scan}
    {^DLL} {return lockup}
    {^(BUF|HB)} {return buffer}
    {^INV} {return inverter}
    {^lde_shard$} {return shard}
  }
  return other
}

# Clock ports behind a clock pin, through buffers, inverters, muxes and clock gates. A clock
# gate is followed on its clock pin only, and the trace stops at registers and latches.
set clock_roots {}
proc clock_ports {net} {
  if {$net eq "NULL"} {
    return {}
  }
  set name [$net getName]
  if {[dict exists $::clock_roots $name]} {
    return [dict get $::clock_roots $name]
  }
  dict set ::clock_roots $name {}
  set ports {}
  foreach driver [net_driver $net] {
    lassign $driver kind item
    if {$kind eq "port"} {
      lappend ports $item
      continue
    }
    set inst [$item getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^(SDF|DFF|DHL|DLL|ASYNC|TIE)} $master] || [[$inst getMaster] isBlock]} {
      continue
    }
    if {[string match ICG* $master]} {
      set inputs [list [$inst findITerm CLK]]
    } else {
      set inputs {}
      foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
          lappend inputs $iterm
        }
      }
    }
    foreach iterm $inputs {
      lappend ports {*}[clock_ports [$iterm getNet]]
    }
  }
  set ports [lsort -unique $ports]
  dict set ::clock_roots $name $ports
  return $ports
}

# Clock of a scan element: the shard's clk port, or the engine's scan clock phase
proc element_clock {inst pin} {
  set ports [clock_ports [input_net $inst $pin]]
  if {$::level eq "lde_engine"} {
    set phases [lsearch -all -inline -regexp $ports {^scan_clk[0-3]$}]
    if {[llength $phases] != 1} {
      fail "[$inst getName] clock pin $pin reaches [expr {[llength $ports] ? $ports : "no port"}], not one scan clock"
      return none
    }
    return [lindex $phases 0]
  }
  if {$ports ne "clk"} {
    fail "[$inst getName] clock pin $pin reaches [expr {[llength $ports] ? $ports : "no port"}], not clk"
    return none
  }
  return clk
}

# Scan enable of each scan flop, through buffers, and not inverted
proc reaches_scan_en {net} {
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    set drivers [net_driver $net]
    if {[llength $drivers] != 1} {
      return 0
    }
    lassign [lindex $drivers 0] kind item
    if {$kind eq "port"} {
      return [expr {$item eq "scan_en"}]
    }
    set inst [$item getInst]
    if {[cell_kind [[$inst getMaster] getName]] ne "buffer"} {
      return 0
    }
    set net [input_net $inst A]
  }
  return 0
}

# Trace
# Each chain is followed from its scan_out port back to scan_in: a scan flop from QN to SI, a
# lockup latch from Q to D, a buffer or inverter from Y to A, and at the engine a shard from
# scan_out[k] to scan_in[k]. Anything else on the way breaks the chain.
set on_chain {}
set chains {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set out_port "scan_out\[$chain\]"
  set in_port "scan_in\[$chain\]"
  set bterm [$block findBTerm $out_port]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    fail "chain $chain: $out_port missing or unconnected"
    continue
  }
  set net [$bterm getNet]
  set items {}
  set complete 0
  while {1} {
    set drivers [net_driver $net]
    if {[llength $drivers] != 1} {
      fail "chain $chain broken: net [$net getName] has [llength $drivers] drivers"
      break
    }
    lassign [lindex $drivers 0] kind item
    if {$kind eq "port"} {
      if {$item eq $in_port} {
        set complete 1
      } else {
        fail "chain $chain broken: net [$net getName] is driven by port $item, not $in_port"
      }
      break
    }
    set inst [$item getInst]
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    set pin [[$item getMTerm] getName]
    set kind [cell_kind $master]
    # A shard carries one chain on each of its pin pairs
    set key [expr {$kind eq "shard" ? "$name/$pin" : $name}]
    if {[dict exists $on_chain $key]} {
      if {[dict get $on_chain $key] == $chain} {
        fail "chain $chain has a loop through $key"
      } else {
        fail "chain $chain joins chain [dict get $on_chain $key] at $key"
      }
      break
    }
    dict set on_chain $key $chain
    switch -- $kind {
      scan {
        set expected_pin QN
        set next_pin SI
      }
      lockup {
        set expected_pin Q
        set next_pin D
      }
      buffer - inverter {
        set expected_pin Y
        set next_pin A
      }
      shard {
        set expected_pin $out_port
        set next_pin $in_port
      }
      default {
        fail "chain $chain broken: net [$net getName] is driven by $name ($master) pin $pin"
        break
      }
    }
    if {$pin ne $expected_pin} {
      fail "chain $chain broken: net [$net getName] is driven by $name ($master) pin $pin"
      break
    }
    lappend items [list $kind $inst $next_pin]
    set net [input_net $inst $next_pin]
    if {$net eq "NULL"} {
      fail "chain $chain broken: $name ($master) pin $next_pin is unconnected"
      break
    }
  }
  dict set chains $chain [list $complete [lreverse $items]]
}

# Scan flops on no chain, scan enables, and registers that scan leaves out
set flop_count 0
set orphans {}
set bad_enables {}
set other_registers 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[regexp {^(DFF|DHL|DLL|ASYNC)} $master] && ![dict exists $on_chain [$inst getName]]} {
    incr other_registers
  }
  if {[cell_kind $master] ne "scan"} continue
  incr flop_count
  if {![dict exists $on_chain [$inst getName]]} {
    lappend orphans [$inst getName]
  }
  if {![reaches_scan_en [input_net $inst SE]]} {
    lappend bad_enables [$inst getName]
  }
}
if {[llength $orphans]} {
  fail "[llength $orphans] scan flops on no chain, first [lrange [lsort -dictionary $orphans] 0 4]"
}
if {[llength $bad_enables]} {
  fail "[llength $bad_enables] scan flops with SE not on scan_en, first [lrange [lsort -dictionary $bad_enables] 0 4]"
}
set shard_insts {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "lde_shard"} {
    lappend shard_insts [$inst getName]
  }
}

# Positions, inversion and clocks, from scan_in forward. A position counts shift cycles from
# scan_in, so a lockup latch, which adds none, has no position of its own.
set lines {}
set flat_lines {}
set summary {}
set own_lengths {}
foreach chain [lsort -integer [dict keys $chains]] {
  lassign [dict get $chains $chain] complete items
  set inverted 0
  set position 0
  set own 0
  set lockups 0
  set previous_clock ""
  set previous_name "scan_in\[$chain\]"
  set latch_clock ""
  set shards_seen {}
  set body {}
  set flat_body {}
  foreach item $items {
    lassign $item kind inst scan_pin
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    if {$kind eq "inverter"} {
      set inverted [expr {!$inverted}]
      continue
    }
    if {$kind eq "buffer"} {
      continue
    }
    set clock [element_clock $inst [expr {$kind eq "shard" ? "clk" : "CLK"}]]

    # A phase change needs a lockup latch on the launching phase
    if {$kind eq "lockup"} {
      if {$previous_clock ne "" && $clock ne $previous_clock} {
        fail "chain $chain: lockup latch $name is clocked by $clock, but $previous_name launches on $previous_clock"
      }
      set latch_clock $clock
      incr lockups
      lappend body [format "lockup %d - %s %s %s %s %d" $chain $name $master $scan_pin $clock $inverted]
      lappend flat_body [lindex $body end]
      continue
    }
    if {$previous_clock ne "" && $clock ne $previous_clock && $latch_clock eq ""} {
      fail "chain $chain: $previous_name ($previous_clock) feeds $name ($clock) without a lockup latch"
    }
    set latch_clock ""

    if {$kind eq "scan"} {
      incr position
      incr own
      set inverted [expr {!$inverted}]
      lappend body [format "cell %d %d %s %s %s %s %d" $chain $position $name $master $scan_pin $clock \
        $inverted]
      lappend flat_body [lindex $body end]
    } else {
      lassign [dict get $shard_chains $chain] length shard_inverted
      set first [expr {$position + 1}]
      incr position $length
      set entry $inverted
      set inverted [expr {$inverted ^ $shard_inverted}]
      lappend body [format "shard %d %d-%d %s %s %s %s %d %d" $chain $first $position $name \
        $master $scan_pin $clock $entry $inverted]
      if {$flat_output ne ""} {
        set flat_position $first
        foreach cell [dict get $shard_cells $chain] {
          lassign $cell cell_name cell_master cell_pin cell_inverted
          lappend flat_body [format "cell %d %d %s/%s %s %s %s %d" $chain $flat_position $name $cell_name \
            $cell_master $cell_pin $clock [expr {$cell_inverted ^ $entry}]]
          incr flat_position
        }
      }
      lappend shards_seen $name
    }
    set previous_clock $clock
    set previous_name $name
  }
  if {$level eq "lde_engine"} {
    # Shard order of every chain after the spine segment, as the engine RTL wires it
    set expected_order {u_shard0 u_shard4 u_shard1 u_shard5 u_shard2 u_shard6 u_shard3 u_shard7}
    if {$complete && $shards_seen ne $expected_order} {
      fail "chain $chain passes shards $shards_seen, not $expected_order"
    }
  }
  lappend own_lengths $own
  set status [expr {$complete ? "complete" : "broken"}]
  lappend summary [format "chain %d scan_in\[%d\] scan_out\[%d\] length %d inverted %d own %d lockups %d %s" \
    $chain $chain $chain $position $inverted $own $lockups $status]
  lappend lines {*}$body
  lappend flat_lines {*}$flat_body
}

# Balance of the level's own segments (the specification, Targets: chains within each partition
# equal to one flop). The engine's spine segments are stitched to the same rule.
set own_min [tcl::mathfunc::min {*}$own_lengths]
set own_max [tcl::mathfunc::max {*}$own_lengths]
if {$own_max - $own_min > 1} {
  fail "own segments of $level range from $own_min to $own_max flops, more than one apart"
}
if {$level eq "lde_engine"} {
  foreach name $shard_insts {
    set passes 0
    foreach chain [dict keys $chains] {
      foreach item [lindex [dict get $chains $chain] 1] {
        if {[lindex $item 0] eq "shard" && [[lindex $item 1] getName] eq $name} {
          incr passes
        }
      }
    }
    if {$passes != $chain_count} {
      fail "shard $name is on $passes chains, not $chain_count"
    }
  }
}

# Description, and the engine's flat one with every shard cell in place
set output $::env(LDE_SCAN_OUT)
set lengths {}
foreach line $summary {
  regexp {length (\d+)} $line -> length
  lappend lengths $length
}
set summary_record [format "summary level %s chains %d scan_flops %d lengths %d-%d own %d-%d shards %d unscanned_registers %d" \
  $level $chain_count $flop_count [tcl::mathfunc::min {*}$lengths] [tcl::mathfunc::max {*}$lengths] \
  $own_min $own_max [llength $shard_insts] $other_registers]

proc write_description {path title notes lines} {
  file mkdir [file dirname $path]
  set stream [open $path w]
  puts $stream "# $title"
  puts $stream "# Shift with scan_en = 1[expr {$::level eq "lde_engine" ? " and scan_mode = 1" : ""}]. A position counts the shift cycles from scan_in: after n shifts, the bit applied"
  puts $stream "# at scan_in before the first of them is held by the cell at position n. 'inverted' is 1 where"
  puts $stream "# the cell's output (QN of a scan flop, Q of a lockup latch) is the complement of that bit."
  puts $stream "# chain J scan_in\[J\] scan_out\[J\] length L inverted I own N lockups K status"
  puts $stream "# cell CHAIN POSITION INSTANCE MASTER SCAN_PIN CLOCK INVERTED"
  puts $stream "# lockup CHAIN - INSTANCE MASTER SCAN_PIN CLOCK INVERTED (no shift cycle of its own)"
  foreach note $notes {
    puts $stream "# $note"
  }
  foreach line [list {*}$::summary $::summary_record {*}$lines] {
    puts $stream $line
  }
  foreach failure $::failures {
    puts $stream "fail $failure"
  }
  puts $stream [expr {[llength $::failures] ? "result FAIL [llength $::failures]" : "result PASS"}]
  close $stream
}

set notes {}
if {$level eq "lde_engine"} {
  set notes [list \
    "shard CHAIN FIRST-LAST INSTANCE MASTER scan_in\[J\] CLOCK INVERTED_IN INVERTED_OUT" \
    "  positions FIRST to LAST are chain J of lde_shard, described in [file tail $shard_file]." \
    "  A shard cell at shard position p is at engine position FIRST + p - 1, inverted" \
    "  when its shard inversion differs from INVERTED_IN."]
}
write_description $output "Scan chains of $level, traced from $db_path by scripts/scan_chains.tcl" \
  $notes $lines
if {$flat_output ne ""} {
  write_description $flat_output \
    "Scan chains of $level with the shard chains in place, from $db_path and [file tail $shard_file] by scripts/scan_chains.tcl" \
    [list "A shard cell's instance is named through its shard (u_shard4/...) and clocked by the shard's phase."] \
    $flat_lines
}

# Netlist for the shift simulation, from the same database
# Taps, fill and decap have no signal pin, so they are left out. They made up 890,000 of the flat
# engine's 1.24 million instances, and the simulator elaborated every one of them.
if {[info exists ::env(LDE_SCAN_NETLIST)] && $::env(LDE_SCAN_NETLIST) ne ""} {
  set physical {}
  foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
      set signals 0
      foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] ni {POWER GROUND}} {
          incr signals
        }
      }
      if {$signals == 0} {
        lappend physical [$master getName]
      }
    }
  }
  write_verilog -remove_cells $physical $::env(LDE_SCAN_NETLIST)
  puts "scan_chains: netlist of $level written to $::env(LDE_SCAN_NETLIST)"
}

foreach line $summary {
  puts "scan_chains: $line"
}
puts "scan_chains: $level from $db_path: $chain_count chains, $flop_count scan flops, own segments $own_min to $own_max, written to $output"
if {$flat_output ne ""} {
  puts "scan_chains: shard cells in place written to $flat_output"
}
if {[llength $failures]} {
  puts "scan_chains: FAILED with [llength $failures] errors"
  exit 1
}
puts "scan_chains: PASS"
