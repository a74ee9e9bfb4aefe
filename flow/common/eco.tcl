# ECO on a routed database, for either level
# Run through the ORFS 'run' target of the level; LDE_ECO_IN and LDE_ECO_OUT name the databases,
# LDE_ECO_STEPS the steps (portclocks, shardclocks, ports, slew, setup, hold, moves, rails) that this
# run takes.

source $::env(SCRIPTS_DIR)/util.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
set_thread_count $::env(NUM_CORES)

# Database, constraints and parasitics
read_db $::env(LDE_ECO_IN)
set block [ord::get_db_block]
set units [expr {double([$block getDbUnitsPerMicron])}]
source $::env(PLATFORM_DIR)/setRC.tcl
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(LDE_ECO_SPEF)
}
# The engine's port budgets refer to the register nearest the mean clock arrival, so the
# constraints are read after the parasitics and measure the routed tree
set ::clock_tree_built 1
read_sdc $::env(LDE_ROOT)/constraints/$::env(DESIGN_NAME).flow.sdc
# The level's own additions for the ECO, if it has any
if {[file exists $::env(LDE_ROOT)/flow/$::env(DESIGN_NAME)/eco.sdc]} {
  puts "eco: constraints added from flow/$::env(DESIGN_NAME)/eco.sdc"
  read_sdc $::env(LDE_ROOT)/flow/$::env(DESIGN_NAME)/eco.sdc
}
set_propagated_clock [all_clocks]
source_env_var_if_exists FASTROUTE_TCL
if {[env_var_exists_and_non_empty DONT_USE_CELLS]} {
  set_dont_use $::env(DONT_USE_CELLS)
}

set steps $::env(LDE_ECO_STEPS)
foreach step $steps {
  if {$step ni {portclocks shardclocks ports slew setup hold moves rails}} {
    utl::error FLW 949 "eco: unknown step $step in LDE_ECO_STEPS"
  }
}
puts "eco: steps $steps"

proc report_timing_summary {label} {
  foreach corner $::env(CORNERS) {
    puts "eco: timing $label, corner $corner"
    report_checks -path_delay max -scenes $corner -format end -group_path_count 1
    report_checks -path_delay min -scenes $corner -format end -group_path_count 1
    report_clock_latency -clocks clk -scenes $corner
  }
  puts "eco: timing $label, both corners"
  report_worst_slack -max
  report_worst_slack -min
  report_tns
}

# The latest arrival comes from the slow corner and the earliest from the fast one
proc clock_arrivals {names label} {
  foreach name $names {
    set pin [get_pins $name/Y]
    puts [format "eco: %s %s/Y clock arrival %.1f ps (slow, late) %.1f ps (fast, early)" $label $name \
      [get_property $pin arrival_max_rise] [get_property $pin arrival_min_rise]]
  }
}

proc slew_violations {} {
  sta::redirect_string_begin
  report_check_types -max_slew -violators
  set text [sta::redirect_string_end]
  set pins {}
  foreach line [split $text "\n"] {
    if {[regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+-[0-9.]+\s+\(VIOLATED\)} $line -> pin]} {
      puts "eco: slew $line"
      lappend pins $pin
    }
  }
  return $pins
}

report_timing_summary before
set violators [slew_violations]
puts "eco: [llength $violators] slew violations before repair (flow SDC, SPEF $::env(LDE_ECO_SPEF))"

# Snapshot of the placement, to find what the edits change
remove_fillers
set placed {}
foreach inst [$block getInsts] {
  dict set placed [$inst getName] [list [$inst getLocation] [$inst getOrient] \
    [[$inst getMaster] getName] [$inst getPlacementStatus]]
}
# Each net's pins by name. A count alone missed a pad that the clock step took out: the pad's
# input net lost the pad and gained the gate's clock pin, kept its count and its old wiring, and
# the gate's clock pin was left unrouted (lde_engine_eco_4, first run).
proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  return [lsort $pins]
}
set connections {}
foreach net [$block getNets] {
  dict set connections [$net getName] [net_pins $net]
}

# Clock balance on the extracted parasitics (engine): port groups and shard pins
if {"portclocks" in $steps || "shardclocks" in $steps} {
  source $::env(LDE_ROOT)/flow/$::env(DESIGN_NAME)/eco_clock.tcl
}
if {"shardclocks" in $steps} {
  lde_eco_balance_shard_pins
}
if {"portclocks" in $steps} {
  lde_eco_balance_port_groups
}

global_route -start_incremental
# Nets that a repair changes are estimated from their placement; every other net keeps its
# extracted parasitics. Without a source the resizer takes wire-load models for them (EST-0027).
est::set_parasitics_src placement

# Output buffers at the ports
# The scan stitcher joins each chain's last flop to its scan_out port at placement, after the
# flow has buffered the ports. The global route's design repair buffered every such net but one:
# in lde_shard_route_5 the flop u_page_buf.g_beat[0].data[247] lies next to scan_out[2] and drives
# it directly. Sign-off wants a buffer at every port that switches, so each output port whose
# driver is not a buffer gets one, placed at its driver and legalized below.
set port_buffers 0
if {"ports" in $steps} {
  set buffer_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]
  foreach bterm [$block getBTerms] {
    if {[$bterm getIoType] ne "OUTPUT"} continue
    set net [$bterm getNet]
    if {$net eq "NULL"} continue
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq "NULL"} continue
    set driver_master [[$driver getInst] getMaster]
    if {[string match BUF* [$driver_master getName]]} continue
    set name [$bterm getName]
    set buffer [odb::dbInst_create $block $buffer_master "port_buffer_$port_buffers"]
    set port_net [odb::dbNet_create $block "port_net_$port_buffers"]
    $bterm disconnect
    $bterm connect $port_net
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $port_net
    $buffer setLocation {*}[[$driver getInst] getLocation]
    $buffer setPlacementStatus PLACED
    puts "eco: output buffer [$buffer getName] at $name, driven by [[$driver getInst] getName] ([$driver_master getName])"
    incr port_buffers
  }
}
puts "eco: $port_buffers output buffers added at the ports"

# Cells that no repair may change
# The engine's own clock tree (clkbuf_*) was balanced against the shards' clock pins, and the
# resizer would size its buffers like any other on a net that it repairs
set held_cells {}
foreach pattern $::env(LDE_ECO_HELD_CELLS) {
  foreach inst [$block getInsts] {
    if {[string match $pattern [$inst getName]] && ![$inst isDoNotTouch]} {
      $inst setDoNotTouch 1
      lappend held_cells $inst
    }
  }
}
puts "eco: [llength $held_cells] cells held ($::env(LDE_ECO_HELD_CELLS))"

# Slew repair
# Only the nets that miss the slew limit may change, so every other net is held while
# repair_design runs. The margin leaves room for the routed wire of the new buffers.
set repair_nets {}
foreach pin $violators {
  lappend repair_nets [get_full_name [get_nets -of_objects [get_pins $pin]]]
}
set repair_nets [lsort -unique $repair_nets]
# A 2-pin net is cut into pieces of at most LDE_ECO_MAX_WIRE um by buffers on the straight line
# from its driver to its load. repair_design, by slew alone, put one buffer at the driver of each of
# the nine spine nets of lde_engine_route_8 (2-pin, 194 to 278 um) and left the long wire whole
# (lde_engine_eco_4); with -max_wire_length 100 it left 188 um between its two new buffers on each
# (lde_engine_eco_5, first runs). The held session routes the pieces on M2 and M3 (see the routing
# below), and a BUFx12f drives such a piece well within the limit.
proc eco_split_net {net step} {
  set block [ord::get_db_block]
  set units [expr {double([$block getDbUnitsPerMicron])}]
  set master [[ord::get_db] findMaster BUFx12f_ASAP7_75t_L]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    } else {
      set load $iterm
    }
  }
  lassign [$driver getAvgXY] found x0 y0
  lassign [$load getAvgXY] found x1 y1
  set length [expr {(abs($x1 - $x0) + abs($y1 - $y0)) / $units}]
  set pieces [expr {int(ceil($length / $step))}]
  # From the load back to the driver, each buffer takes over the load side of the net
  set moved $load
  for {set piece [expr {$pieces - 1}]} {$piece >= 1} {incr piece -1} {
    set index 0
    while {[$block findInst eco_split_$index] ne "NULL"} {
      incr index
    }
    set buffer [odb::dbInst_create $block $master eco_split_$index]
    set x [expr {$x0 + ($x1 - $x0) * $piece / $pieces - [$master getWidth] / 2}]
    set y [expr {$y0 + ($y1 - $y0) * $piece / $pieces - [$master getHeight] / 2}]
    $buffer setLocation [expr {int($x)}] [expr {int($y)}]
    $buffer setPlacementStatus PLACED
    [$buffer findITerm VDD] connect [$block findNet VDD]
    [$buffer findITerm VSS] connect [$block findNet VSS]
    set piece_net [odb::dbNet_create $block eco_split_${index}_net]
    [$buffer findITerm Y] connect $piece_net
    $moved connect $piece_net
    [$buffer findITerm A] connect $net
    set moved [$buffer findITerm A]
  }
  puts [format "eco: %s, %.1f um from %s to %s, cut into %d pieces" [$net getName] $length \
    "[[$driver getInst] getName]/[[$driver getMTerm] getName]" \
    "[[$load getInst] getName]/[[$load getMTerm] getName]" $pieces]
  return [expr {$pieces - 1}]
}

if {"slew" in $steps} {
  set others {}
  set cuts 0
  foreach name $repair_nets {
    set net [$block findNet $name]
    if {$net ne "NULL" && [llength [$net getITerms]] == 2 && ![llength [$net getBTerms]]} {
      incr cuts [eco_split_net $net $::env(LDE_ECO_MAX_WIRE)]
    } else {
      lappend others $name
    }
  }
  puts "eco: $cuts buffers cut the 2-pin nets over the slew limit"
  if {[llength $others]} {
    puts "eco: slew repair on nets $others"
    set held {}
    foreach net [$block getNets] {
      if {[$net getSigType] ni {SIGNAL CLOCK}} continue
      if {[$net getName] in $others} continue
      if {![$net isDoNotTouch]} {
        $net setDoNotTouch 1
        lappend held $net
      }
    }
    repair_design -slew_margin 20
    foreach net $held {
      $net setDoNotTouch 0
    }
  }
}

# Setup repair, a few passes
# It runs ahead of the hold step, which then repairs whatever hold it gave away, since the hold
# repair never takes setup below its margin. Buffer removal would take out hold buffers, so it is
# left out.
proc worst_hold {} {
  set slacks {}
  foreach corner $::env(CORNERS) {
    lappend slacks [format %.2f [sta::worst_slack -min -scene $corner]]
  }
  return $slacks
}
if {"setup" in $steps} {
  set hold_before [worst_hold]
  puts "eco: setup repair, at most $::env(LDE_ECO_SETUP_PASSES) passes, margin $::env(SETUP_SLACK_MARGIN) ps"
  repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN) -max_passes $::env(LDE_ECO_SETUP_PASSES) \
    -skip_buffer_removal -verbose
  puts "eco: worst hold at $::env(CORNERS) $hold_before ps before the setup repair, [worst_hold] ps after"
}

# Hold repair
# The global route's repair keeps 10 ps of hold margin on its own estimate; on the routed wire,
# six fast-corner endpoints from the fill buffer's address registers still missed by up to
# 4.8 ps (lde_shard_signoff_3). Here the repair works on the extracted routed parasitics with
# the same margin, and setup may not get worse.
if {"hold" in $steps} {
  puts "eco: hold repair, margin $::env(HOLD_SLACK_MARGIN) ps"
  repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose
}
foreach inst $held_cells {
  $inst setDoNotTouch 0
}

# Cells moved by hand, from LDE_ECO_MOVES: an instance, its move in x and y in um, and the reason
# after a #. A router violation that stays where it is at every reroute comes from the pin access
# that the cells' places allow, and a move of a few sites gives the router other access points.
if {"moves" in $steps} {
  set in [open $::env(LDE_ECO_MOVES)]
  while {[gets $in line] >= 0} {
    set line [string trim [lindex [split $line "#"] 0]]
    if {$line eq ""} continue
    lassign $line name dx dy
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      utl::error FLW 950 "eco: no instance $name (from $::env(LDE_ECO_MOVES))"
    }
    lassign [$inst getLocation] x y
    $inst setLocation [expr {$x + round($dx * $units)}] [expr {$y + round($dy * $units)}]
    puts "eco: $name moved by ($dx, $dy) um"
  }
  close $in
}

# Legalization of the new and resized cells only
# repair_design and repair_timing leave their buffers where the estimate put them, off the rows
# and over other cells. In lde_shard_route_4 that stopped the router twice with DRT-1231 on scan
# enables of flops far from any new cell (pin access is worked out once for each kind of placed
# instance). Every unchanged cell is locked while the placer runs, so that only new and resized
# cells move, and unlocked afterwards. The clock-rail step then locks these in their turn.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $placed $name]} continue
  lassign [dict get $placed $name] location orient master status
  if {[$inst getLocation] ne $location || [[$inst getMaster] getName] ne $master} continue
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
puts "eco: [llength $locked] unchanged cells locked for legalization"
set_placement_padding -global -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
set placement_args {}
if {[env_var_exists_and_non_empty DETAIL_PLACEMENT_ARGS]} {
  set placement_args $::env(DETAIL_PLACEMENT_ARGS)
}
detailed_placement {*}$placement_args
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# Clock buffers on the supply rails, as after the clock tree (a database from before that step)
set moves {}
if {"rails" in $steps} {
  source $::env(LDE_ROOT)/flow/$::env(DESIGN_NAME)/clock_rails.tcl
}

# Pin and blockage shapes of a master on the metal and cut layers
# The threshold-voltage twins of an ASAP7 cell differ only in their implant layers, so a cell that
# the setup step swapped in place keeps its wiring.
proc metal_shapes {master} {
  set shapes [list [$master getWidth] [$master getHeight]]
  foreach mterm [$master getMTerms] {
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        lappend shapes [list [$mterm getName] [[$box getTechLayer] getName] \
          [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  foreach box [$master getObstructions] {
    set layer [$box getTechLayer]
    if {$layer eq "NULL" || [$layer getType] ni {ROUTING CUT}} continue
    lappend shapes [list OBS [$layer getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  return [lsort $shapes]
}

# Violations in rule reports, each by its type, nets and box
proc rule_entries {reports} {
  set entries {}
  foreach report $reports {
    set in [open $report]
    set text [read $in]
    close $in
    foreach {match type sources where} [regexp -all -inline \
      {violation type: ([^\n]*)\n\s*srcs: ([^\n]*)\n\s*bbox = ([^\n]*)} $text] {
      dict set entries "$type $sources $where" 1
    }
  }
  return $entries
}

# Violations in the router's report that touch a rerouted net. The held nets at them are routed
# with the changed nets in the next attempt (FLW-947); a violation of rerouted nets alone stops
# the ECO.
proc retry_held_nets {reports rerouted label} {
  set found {}
  foreach report $reports {
    set in [open $report]
    set text [read $in]
    close $in
    foreach {match type sources where} [regexp -all -inline \
      {violation type: ([^\n]*)\n\s*srcs: ([^\n]*)\n\s*bbox = ([^\n]*)} $text] {
      dict set found "$type $sources $where" [split [string trim $sources] " "]
    }
  }
  set routed_names {}
  foreach name [dict keys $rerouted] {
    lappend routed_names $name [string map {\\ {}} $name]
  }
  set held {}
  set stuck 0
  set violations 0
  dict for {key sources} $found {
    set own {}
    set others {}
    foreach source $sources {
      if {![string match net:* $source]} continue
      set name [string range $source 4 end]
      if {$name in $routed_names || [string map {\\ {}} $name] in $routed_names} {
        lappend own $name
      } else {
        lappend others $name
      }
    }
    if {![llength $own]} continue
    incr violations
    puts "eco: violation at a rerouted net: $key"
    if {[llength $others]} {
      lappend held {*}$others
    } else {
      incr stuck
    }
  }
  puts "eco: $violations violations at the rerouted nets, [dict size $found] in all ($label)"
  if {[llength $held]} {
    set out [open $::env(LDE_ECO_RETRY_NETS) a]
    foreach name [lsort -unique $held] {
      puts "eco: $name to be rerouted with the changed nets"
      puts $out $name
    }
    close $out
  }
  if {$stuck} {
    utl::error FLW 938 "eco: $stuck violations of rerouted nets alone ($label)"
  }
  if {[llength $held]} {
    utl::error FLW 947 "eco: held nets at violations; they are listed in $::env(LDE_ECO_RETRY_NETS)"
  }
}

# Violations that the rule check finds at the rerouted nets, each kept out of the next attempt's
# routing. The router does not apply corner spacing between a special net's shape and its own
# wiring: its check in the held session passes a new via 18 by 2 nm from a held net's via on M3,
# and finds it once the held net is an ordinary net (lde_shard_route_8). Held nets cannot be
# ordinary nets there, because the router then routes them again. So each violation's box, 1 nm
# wider on each side, becomes a routing blockage on its layer in the held DEF (LDE_ECO_KEEPOUTS),
# the ECO stops with FLW-947, and the next attempt routes the same nets around it, the held nets
# keeping their wiring.
proc keep_out_violations {reports rerouted label uncounted} {
  set units [[ord::get_db_block] getDbUnitsPerMicron]
  set routed_names {}
  foreach name [dict keys $rerouted] {
    lappend routed_names $name [string map {\\ {}} $name]
  }
  set boxes {}
  set violations 0
  foreach report $reports {
    set in [open $report]
    set text [read $in]
    close $in
    foreach {match type sources where} [regexp -all -inline \
      {violation type: ([^\n]*)\n\s*srcs: ([^\n]*)\n\s*bbox = ([^\n]*)} $text] {
      if {[dict exists $uncounted "$type $sources $where"]} {
        puts "eco: not counted, found before the ECO as well: $type $sources $where"
        continue
      }
      set own 0
      foreach source [split [string trim $sources] " "] {
        set name [string range $source 4 end]
        if {[string match net:* $source] && ($name in $routed_names || [string map {\\ {}} $name] in $routed_names)} {
          set own 1
        }
      }
      if {!$own} continue
      if {![regexp {\(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\) on Layer (\S+)} $where \
        -> x0 y0 x1 y1 layer]} {
        utl::error FLW 935 "eco: no box in the violation $type $sources $where"
      }
      set box [list $layer {*}[lmap value [list $x0 $y0] {expr {round($value * $units) - 1}}] \
        {*}[lmap value [list $x1 $y1] {expr {round($value * $units) + 1}}]]
      puts "eco: violation at a rerouted net, kept out of the next attempt: $type $sources $where"
      incr violations
      dict set boxes $box 1
    }
  }
  puts "eco: $violations violations at the rerouted nets, [dict size $boxes] boxes kept out ($label)"
  if {[dict size $boxes]} {
    set out [open $::env(LDE_ECO_KEEPOUTS) a]
    foreach box [dict keys $boxes] {
      puts $out $box
    }
    close $out
    utl::error FLW 947 "eco: violations at the rerouted nets; their boxes are kept out in $::env(LDE_ECO_KEEPOUTS)"
  }
}

# Wires of every net whose pins changed or moved
set changed {}
set swapped 0
set rerouted {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set kept 0
  if {[dict exists $placed $name]} {
    lassign [dict get $placed $name] location orient master
    set moved [expr {[$inst getLocation] ne $location || [$inst getOrient] ne $orient}]
    if {!$moved && [[$inst getMaster] getName] eq $master} continue
    if {!$moved && [metal_shapes [$inst getMaster]] eq [metal_shapes [[ord::get_db] findMaster $master]]} {
      set kept 1
      incr swapped
    }
  }
  lappend changed $name
  puts [format "eco: %s (%s) at (%.3f, %.3f)%s" $name [[$inst getMaster] getName] \
    {*}[lmap value [$inst getLocation] {expr {$value / $units}}] [expr {$kept ? ", wiring kept" : ""}]]
  if {$kept} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ni {SIGNAL CLOCK}} continue
    dict set rerouted [$net getName] $net
  }
}
puts "eco: [llength $changed] cells new, moved or resized, $swapped of them swapped in place: $changed"
foreach name $changed {
  foreach pattern $::env(LDE_ECO_HELD_CELLS) {
    if {[string match $pattern $name]} {
      utl::error FLW 937 "eco: held cell $name was changed"
    }
  }
}
# A removed buffer leaves a net with other pins but no changed cell on it. The supplies gain the
# new cells' pins too, but their wiring is the grid's and the rails': listed here, they reached
# the copy of the routed wiring, which holds no supply, and stopped the ECO of
# lde_engine_route_7b after a clean route (eco_def: not in eco_routed.def: VDD VSS).
dict for {name pins} $connections {
  set net [$block findNet $name]
  if {$net eq "NULL" || [$net getSigType] ni {SIGNAL CLOCK}} continue
  if {[net_pins $net] ne $pins && ![dict exists $rerouted $name]} {
    puts "eco: $name rerouted, its pins changed"
    dict set rerouted $name $net
  }
}
# Nets listed by an earlier attempt (a pin without an access point, or a held net at a violation)
if {[file exists $::env(LDE_ECO_RETRY_NETS)]} {
  set in [open $::env(LDE_ECO_RETRY_NETS)]
  foreach name [lsort -unique [split [string trim [read $in]] "\n"]] {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      utl::error FLW 948 "eco: no net $name (from $::env(LDE_ECO_RETRY_NETS))"
    }
    puts "eco: $name rerouted in full (listed by an earlier attempt)"
    dict set rerouted $name $net
  }
  close $in
}
puts "eco: [dict size $rerouted] nets rerouted: [dict keys $rerouted]"
dict for {name net} $rerouted {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_connect

# Guides of the changed nets, on the layers that the floorplan set
global_route -end_incremental

# Nets left without wiring. Some nets that the resizer touched keep their pins by name and lose
# their wiring at the end of the incremental global route: 15 shard fill inputs (fill_data[56]
# among them) in lde_engine_eco_4 and 3 in lde_engine_eco_5 were routed in the held session as
# nets without wiring and not copied back, which left them open.
proc eco_needs_wire {net} {
  return [expr {[$net getSigType] in {SIGNAL CLOCK} && [$net getWire] eq "NULL" \
    && [llength [$net getITerms]] + [llength [$net getBTerms]] >= 2}]
}
foreach net [$block getNets] {
  if {![dict exists $rerouted [$net getName]] && [eco_needs_wire $net]} {
    puts "eco: [$net getName] rerouted, it has no wiring"
    dict set rerouted [$net getName] $net
  }
}

# Routing of the changed nets against the fixed wiring of every other net
# Given the whole routed database, the router keeps the other nets' wiring but still works through
# every window of the shard in its first pass, and finds hundreds of spacing violations in wiring
# that it had left clean (lde_shard_eco_2: 48 minutes and 694 violations for two nets). So the
# changed nets are routed in a session of their own, on a DEF in which every other net is a special
# net with fixed wiring (scripts/eco_def.py), and their wiring is copied back from there.
#
# The slew step's new nets were routed once in a session of their own on M4 to M7, then held
# while the others were routed: the router then found no way down to the new buffers' pins from M4
# among the held wiring near the top edge (lde_engine_eco_5, DRT-0255). The global route of the
# held session does not see the held wiring (0.2% use of M2 and no overflow anywhere in it), so it
# takes the layers with the fewest vias, M2 and M3; the slew step's length bound keeps each new net
# short enough for those layers.

# Tiles of 20 um that the new wiring passes through, for the rule check below
set tile [expr {int(20 * $units)}]
set tiles {}

# The routing session for the nets of names; the new wiring is copied into the database and its
# tiles added to the caller's tiles
proc eco_route_nets {names} {
  upvar 1 rerouted rerouted tile tile tiles tiles
  set block [ord::get_db_block]
  set route_dir $::env(OBJECTS_DIR)/eco_route
  file mkdir $route_dir
  set nets_file $route_dir/nets.txt
  set out [open $nets_file w]
  puts $out [join $names "\n"]
  close $out
  write_def $route_dir/eco_in.def
  set widths {}
  foreach layer [[ord::get_db_tech] getLayers] {
    if {[$layer getType] eq "ROUTING"} {
      lappend widths "[$layer getName]=[$layer getWidth]"
    }
  }
  set keepouts {}
  if {[file exists $::env(LDE_ECO_KEEPOUTS)]} {
    set keepouts [list --keepouts $::env(LDE_ECO_KEEPOUTS)]
  }
  exec $::env(LDE_PYTHON) $::env(LDE_ROOT)/scripts/eco_def.py hold $route_dir/eco_in.def \
    $nets_file $route_dir/eco_held.def --width {*}$widths {*}$keepouts
  set ::env(LDE_ECO_HELD_DEF) $route_dir/eco_held.def
  set ::env(LDE_ECO_ROUTED_DEF) $route_dir/eco_routed.def
  set drc_report $::env(REPORTS_DIR)/5_eco_drc.rpt
  set ::env(LDE_ECO_DRC_REPORT) $drc_report
  set route_log $::env(LOG_DIR)/5_eco_route.log
  set start [clock seconds]
  set failed [catch {exec $::env(LDE_OPENROAD) -exit -no_splash -threads $::env(NUM_CORES) \
    $::env(LDE_ROOT)/flow/common/eco_route.tcl > $route_log 2>@1} message]
  set in [open $route_log]
  set text [read $in]
  close $in
  puts "eco: routing of [llength $names] nets took [expr {[clock seconds] - $start}] s, log $route_log"

  # The router can stop with DRT-1231 (a pin without an access point). On the whole shard this
  # happened at pins of nets that the ECO did not touch (lde_shard_route_4: scan enables of two flops
  # in the value array, on nets of 53 and 54 pins), and routing again in the same session went on
  # with thousands of violations. So the session stops with FLW-947 after adding those nets to
  # LDE_ECO_RETRY_NETS, and mk/eco.mk starts the ECO again from the routed database, with their
  # wires removed from the start.
  if {$failed} {
    set pins [regexp -all -inline {Pin (\S+) does not have access point} $text]
    if {![llength $pins]} {
      utl::error FLW 944 "eco: detailed routing failed, see $route_log: $message"
    }
    set out [open $::env(LDE_ECO_RETRY_NETS) a]
    foreach {match pin} $pins {
      set split [string last / $pin]
      set inst [$block findInst [string range $pin 0 [expr {$split - 1}]]]
      if {$inst eq "NULL"} {
        set inst [$block findInst [string map {\\ {}} [string range $pin 0 [expr {$split - 1}]]]]
      }
      if {$inst eq "NULL"} {
        utl::error FLW 945 "eco: no instance for pin $pin"
      }
      set net [[$inst findITerm [string range $pin [expr {$split + 1}] end]] getNet]
      puts "eco: no access point on $pin, net [$net getName] to be rerouted in full"
      puts $out [$net getName]
    }
    close $out
    utl::error FLW 947 "eco: pins without an access point; their nets are listed in $::env(LDE_ECO_RETRY_NETS)"
  }
  if {![regexp {eco_route: (\d+) routing violations} $text match violations]} {
    utl::error FLW 943 "eco: no violation count in $route_log"
  }
  puts "eco: $violations routing violations after detailed routing"
  if {$violations > 0} {
    retry_held_nets [list $drc_report] $rerouted "router, $drc_report"
    utl::error FLW 942 "eco: $violations routing violations, see $drc_report"
  }

  # Wiring of the changed nets, copied into the database
  exec $::env(LDE_PYTHON) $::env(LDE_ROOT)/scripts/eco_def.py wires $route_dir/eco_routed.def \
    $nets_file $route_dir/wires.txt
  set tech [ord::get_db_tech]
  set encoder [odb::dbWireEncoder]
  set wire NULL
  set in [open $route_dir/wires.txt]
  while {[gets $in line] >= 0} {
    set fields [split $line]
    if {[lindex $fields 0] eq "net"} {
      if {$wire ne "NULL"} {
        $encoder end
      }
      set name [lindex $fields 1]
      set wire [odb::dbWire_create [$block findNet $name]]
      $encoder begin $wire
      continue
    }
    lassign $fields kind layer x y
    set points [list $x $y]
    if {$kind eq "path"} {
      lappend points {*}[lrange $fields 5 6]
    }
    set xs [lmap {px py} $points {expr {$px / $tile}}]
    set ys [lmap {px py} $points {expr {$py / $tile}}]
    for {set tx [tcl::mathfunc::min {*}$xs]} {$tx <= [tcl::mathfunc::max {*}$xs]} {incr tx} {
      for {set ty [tcl::mathfunc::min {*}$ys]} {$ty <= [tcl::mathfunc::max {*}$ys]} {incr ty} {
        dict set tiles "$tx $ty" 1
      }
    }
    $encoder newPath [$tech findLayer $layer] ROUTED
    switch $kind {
      path {
        lassign [lrange $fields 2 end] x1 y1 ext1 x2 y2 ext2
        foreach {px py ext} [list $x1 $y1 $ext1 $x2 $y2 $ext2] {
          if {$ext < 0} {
            $encoder addPoint $px $py
          } else {
            $encoder addPoint $px $py $ext
          }
        }
      }
      via {
        $encoder addPoint $x $y
        set via [$tech findVia [lindex $fields 4]]
        if {$via eq "NULL"} {
          utl::error FLW 941 "eco: via [lindex $fields 4] of the routed wiring is not a via of the technology"
        }
        $encoder addTechVia $via
      }
      rect {
        $encoder addPoint $x $y
        $encoder addRect {*}[lrange $fields 4 7]
      }
    }
  }
  if {$wire ne "NULL"} {
    $encoder end
  }
  close $in
}

if {![dict size $rerouted]} {
  puts "eco: no net to route"
} else {
  eco_route_nets [dict keys $rerouted]
  set route_dir $::env(OBJECTS_DIR)/eco_route

  # Rule check of the copied wiring on the database
  # The router of the held session checks its wiring against the held nets, but in lde_shard_eco_3
  # it left one corner spacing (M2) between a new via and a held net's via, which the router's own
  # check on the database finds. Each violation at a rerouted net is kept out of the next
  # attempt's routing (keep_out_violations above, FLW-947).
  # The check's time and memory grow with its box: on the engine one box of 200 x 50 um took
  # 6 minutes and 20 GB, and one of 10 x 10 um 5 s. So each tile of new wiring is checked on its
  # own, widened by 1 um, and not each rerouted net's whole box.
  # The same check on the input database, in the same boxes, reads the router's own wiring from
  # before the ECO. On lde_engine_route_7b it found 143 violations there (corner spacing, end-of-
  # line, metal spacing and minimum width, M1 to M6) in wiring that the router had finished clean,
  # of the kinds that sign-off's drc passed on lde_engine_route_7 from the same router; the check
  # after the ECO found the same types (lde_engine_eco_3). A violation counts unless the check
  # found the same one (type, nets and box) before the ECO. Leaving out whole types let 22 corner
  # spacings on M2 and M3 between rerouted and held nets through (lde_engine_eco_5, default
  # steps), which sign-off's routing check then failed (lde_engine_signoff_9).
  set check_dir $route_dir/check
  file delete -force $check_dir
  file mkdir $check_dir
  set out [open $check_dir/boxes.txt w]
  foreach key [lsort -dictionary [dict keys $tiles]] {
    lassign $key tx ty
    set x0 [expr {int($tx * $tile - $units)}]
    set y0 [expr {int($ty * $tile - $units)}]
    puts $out "$x0 $y0 [expr {$x0 + $tile + 2 * int($units)}] [expr {$y0 + $tile + 2 * int($units)}]"
  }
  close $out
  write_db $check_dir/eco_check.odb
  set ::env(LDE_ECO_CHECK_DB) $check_dir/eco_check.odb
  set ::env(LDE_ECO_CHECK_BOXES) $check_dir/boxes.txt
  set ::env(LDE_ECO_CHECK_DIR) $check_dir
  set before_dir $check_dir/before
  file mkdir $before_dir
  set check_log $::env(LOG_DIR)/5_eco_check.log
  set before_log $::env(LOG_DIR)/5_eco_check_before.log
  set threads [expr {max(1, $::env(NUM_CORES) / 2)}]
  # Both checks side by side, each with half the threads
  if {[catch {exec sh -c {
    LDE_ECO_CHECK_DB="$1" LDE_ECO_CHECK_DIR="$2" "$5" -exit -no_splash -threads "$6" "$7" > "$3" 2>&1 &
    after=$!
    LDE_ECO_CHECK_DB="$8" LDE_ECO_CHECK_DIR="$9" "$5" -exit -no_splash -threads "$6" "$7" > "$4" 2>&1 &
    before=$!
    wait $after || exit 1
    wait $before || exit 2
  } sh $check_dir/eco_check.odb $check_dir $check_log $before_log $::env(LDE_OPENROAD) $threads \
    $::env(LDE_ROOT)/flow/common/eco_check.tcl $::env(LDE_ECO_IN) $before_dir} message]} {
    utl::error FLW 940 "eco: rule check failed, see $check_log and $before_log: $message"
  }
  set reports [lsort [glob -nocomplain $check_dir/box_*.rpt]]
  set before_reports [lsort [glob -nocomplain $before_dir/box_*.rpt]]
  if {[dict size $tiles] != [llength $reports] || [dict size $tiles] != [llength $before_reports]} {
    utl::error FLW 939 "eco: the rule check wrote no report for some of the [dict size $tiles] boxes"
  }
  set before [rule_entries $before_reports]
  puts "eco: [dict size $before] violations that the rule check finds before the ECO, in the same boxes"
  keep_out_violations $reports $rerouted "rule check, [dict size $tiles] boxes in $check_dir" $before
}

# Every net with two pins or more has wiring again
set open {}
foreach net [$block getNets] {
  if {[eco_needs_wire $net]} {
    lappend open [$net getName]
  }
}
if {[llength $open]} {
  utl::error FLW 936 "eco: [llength $open] nets without wiring after the ECO: $open"
}

# Fill, supplies and checks
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose
write_db $::env(LDE_ECO_OUT)
puts "eco: wrote $::env(LDE_ECO_OUT)"

# Timing after the ECO, extracted
# Extraction drops the router's patches, so it follows write_db. Cut resistances are the
# platform's, as for the parasitics read at the start.
foreach {layer ohms} {V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2} {
  [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}
define_process_corner -ext_model_index 0 nominal
extract_parasitics -ext_model_file $::env(RCX_RULES)
set spef [file rootname $::env(LDE_ECO_OUT)].spef
write_spef $spef
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $spef
}
set violators [slew_violations]
puts "eco: [llength $violators] slew violations after the ECO (flow SDC, SPEF $spef)"
clock_arrivals $moves after
report_timing_summary after
# A slew step that leaves a violation fails; without the step, the violations are listed for
# sign-off's electrical check, which judges them
if {[llength $violators] && "slew" in $steps} {
  utl::error FLW 946 "eco: slew still over the limit on $violators"
}
