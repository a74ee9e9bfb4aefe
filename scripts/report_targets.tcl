# Targets of the specification that signoff does not measure, for one level

source $::env(SCRIPTS_DIR)/util.tcl
source_env_var_if_exists PLATFORM_TCL
if {$::env(CORNERS) ne "slow"} {
  utl::error FLW 950 "report_targets: load the slow corner alone (CORNERS=slow), not $::env(CORNERS)"
}
source $::env(SCRIPTS_DIR)/read_liberty.tcl

# Report file and verdicts
# Each line is a keyword, a figure's name, its scope and its values. The old file is removed first
# and the new one is written with the verdict, so that a run that stops half way leaves none.
set report_path $::env(LDE_TARGETS_REPORT)
file delete -force $report_path
set report_lines {}
set failures {}

proc emit {args} {
  set line [join $args " "]
  puts $line
  lappend ::report_lines $line
}

proc share {part whole} {
  if {$whole <= 0} {
    utl::error FLW 951 "report_targets: nothing to count a share of"
  }
  return [format %.4f [expr {double($part) / $whole}]]
}

# A limit may be tightened by a variable, never loosened
proc limit {name variable spec direction} {
  if {![info exists ::env($variable)] || $::env($variable) eq ""} {
    return $spec
  }
  set value $::env($variable)
  if {![string is double -strict $value]} {
    utl::error FLW 952 "report_targets: limit $value for $name is not a number"
  }
  if {($direction eq "min" && $value < $spec) || ($direction ne "min" && $value > $spec)} {
    utl::error FLW 953 "report_targets: limit $value for $name is looser than the specification's $spec"
  }
  return $value
}

# Directions: max passes at or below the limit, below passes under it, min passes at or above it
proc judge {name scope value direction bound} {
  switch $direction {
    max { set pass [expr {$value <= $bound}] }
    below { set pass [expr {$value < $bound}] }
    min { set pass [expr {$value >= $bound}] }
  }
  set verdict [expr {$pass ? "PASS" : "FAIL"}]
  if {!$pass} {
    lappend ::failures "$name $scope"
  }
  emit TARGET $name $scope $value $direction $bound $verdict
}

set slvt_max [limit slvt_share LDE_SLVT_MAX 0.32 max]
set hold_max [limit hold_area_share LDE_HOLD_AREA_MAX 0.08 below]
set gated_min [limit gated_share LDE_GATED_MIN 0.95 min]

# Inputs
proc file_stamp {path} {
  if {![file readable $path]} {
    utl::error FLW 954 "report_targets: cannot read $path"
  }
  return "[file normalize $path] [clock format [file mtime $path] -format %Y-%m-%dT%H:%M:%SZ -gmt 1]"
}

set database $::env(LDE_TARGETS_DB)
emit SOURCE database [file_stamp $database]
foreach library $::env(SLOW_LIB_FILES) {
  emit SOURCE liberty [file normalize $library]
}
read_db $database
set block [ord::get_db_block]
set level [$block getName]
if {$level ni {lde_shard lde_engine}} {
  utl::error FLW 955 "report_targets: no targets for $level"
}

# Cell classes
# A standard cell with a signal pin is a logical cell: logic, flops, clock gates, buffers of every
# kind, tie cells and the tree's dummy loads. Taps, end caps, fillers and decaps have supply pins
# only and are physical cells. Macros are counted apart.
proc master_class {master} {
  if {[info exists ::master_classes($master)]} {
    return $::master_classes($master)
  }
  if {[$master isBlock]} {
    set class macro
  } else {
    set class physical
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] ni {POWER GROUND}} {
        set class logical
        break
      }
    }
  }
  set ::master_classes($master) $class
  return $class
}

# Registers from Liberty: {flop|latch clock_pin active_edge}, empty for any other cell
proc register_kind {master_name} {
  if {[info exists ::register_kinds($master_name)]} {
    return $::register_kinds($master_name)
  }
  set cell [get_lib_cells -quiet */$master_name]
  if {![llength $cell]} {
    utl::error FLW 956 "report_targets: no Liberty cell for $master_name"
  }
  set kind {}
  foreach arc_set [[lindex $cell 0] timing_arc_sets] {
    set role [$arc_set role]
    if {$role eq "Reg Clk to Q" || $role eq "Latch En to Q"} {
      set kind [list [expr {$role eq "Reg Clk to Q" ? "flop" : "latch"}] [[$arc_set from] name] \
        [[lindex [$arc_set timing_arcs] 0] from_edge_name]]
      break
    }
  }
  set ::register_kinds($master_name) $kind
  return $kind
}

# SLVT and hold-buffer census
# The flow's hold repair names its buffers hold<N>
proc cell_census {block} {
  set units [expr {double([$block getDbUnitsPerMicron])}]
  set census [dict create logical 0 physical 0 slvt_logical 0 slvt_physical 0 \
    area_logical 0.0 area_physical 0.0 hold 0 hold_area 0.0 hold_masters {} macros {}]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    set class [master_class $master]
    if {$class eq "macro"} {
      dict set census macros $name [expr {[dict exists $census macros $name] ? [dict get $census macros $name] + 1 : 1}]
      continue
    }
    set area [expr {[$master getWidth] * [$master getHeight] / $units / $units}]
    dict incr census $class
    dict set census area_$class [expr {[dict get $census area_$class] + $area}]
    if {[string match *_ASAP7_75t_SL $name]} {
      dict incr census slvt_$class
    }
    if {[regexp {^hold[0-9]+$} [$inst getName]]} {
      dict incr census hold
      dict set census hold_area [expr {[dict get $census hold_area] + $area}]
      if {$name ni [dict get $census hold_masters]} {
        dict lappend census hold_masters $name
      }
    }
  }
  return $census
}

# Clock gating
# A net is gated when an ICG output lies anywhere on a path back from it to a port, a register or
# a macro, through buffers, inverters and clock muxes
proc pin_direction {iterm} {
  if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} {
    return supply
  }
  return [$iterm getIoType]
}

proc clock_gated {net} {
  if {[info exists ::gated_nets($net)]} {
    return $::gated_nets($net)
  }
  set ::gated_nets($net) 0
  set gated 0
  foreach driver [$net getITerms] {
    if {[pin_direction $driver] ne "OUTPUT"} continue
    set inst [$driver getInst]
    set master [$inst getMaster]
    if {[master_class $master] eq "macro"} continue
    if {[string match ICG*_ASAP7_* [$master getName]]} {
      set gated 1
      break
    }
    if {[llength [register_kind [$master getName]]]} continue
    foreach input [$inst getITerms] {
      if {[pin_direction $input] eq "INPUT" && [$input getNet] ne "NULL" && [clock_gated [$input getNet]]} {
        set gated 1
        break
      }
    }
    if {$gated} break
  }
  set ::gated_nets($net) $gated
  return $gated
}

# Flip-flops only: the lockup latches clock nothing but the scan chains. Ungated flops are listed
# by unit, the first part of their name.
proc gating_census {block} {
  set census [dict create flops 0 gated 0 latches 0 unclocked 0 ungated_units {}]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[master_class $master] ne "logical"} continue
    lassign [register_kind [$master getName]] kind clock_pin
    if {$kind eq "latch"} {
      dict incr census latches
    }
    if {$kind ne "flop"} continue
    dict incr census flops
    set net [[$inst findITerm $clock_pin] getNet]
    if {$net eq "NULL"} {
      dict incr census unclocked
    } elseif {[clock_gated $net]} {
      dict incr census gated
    } else {
      set unit [expr {[regexp {^([^.]+)\.} [$inst getName] -> prefix] ? $prefix : "top"}]
      dict set census ungated_units $unit \
        [expr {[dict exists $census ungated_units $unit] ? [dict get $census ungated_units $unit] + 1 : 1}]
    }
  }
  return $census
}

proc emit_cells {scope census} {
  dict with census {
    emit REPORT cells $scope logical $logical physical $physical slvt_logical $slvt_logical \
      slvt_physical $slvt_physical area_logical_um2 [format %.2f $area_logical] \
      area_physical_um2 [format %.2f $area_physical]
  }
}

proc emit_flops {scope census} {
  dict with census {
    emit REPORT flops $scope flops $flops gated $gated latches $latches unclocked $unclocked
    foreach {unit count} [lsort -stride 2 -index 1 -integer -decreasing $ungated_units] {
      emit REPORT ungated_flops $scope $unit $count
    }
  }
}

set own_cells [cell_census $block]
set own_flops [gating_census $block]
emit_cells $level $own_cells
emit_flops $level $own_flops

# Level targets
# Each level is held to the SLVT and hold-buffer bars on its own cells, so that neither level's
# budget depends on the other
emit REPORT slvt_share_with_physical $level [share [expr {[dict get $own_cells slvt_logical] + \
  [dict get $own_cells slvt_physical]}] [expr {[dict get $own_cells logical] + [dict get $own_cells physical]}]]
judge slvt_share $level [share [dict get $own_cells slvt_logical] [dict get $own_cells logical]] max $slvt_max
set hold_masters [join [dict get $own_cells hold_masters] ,]
emit REPORT hold_buffers $level count [dict get $own_cells hold] masters [expr {$hold_masters eq "" ? "none" : $hold_masters}] \
  area_um2 [format %.2f [dict get $own_cells hold_area]] \
  cell_area_um2 [format %.2f [dict get $own_cells area_logical]]
judge hold_area_share $level [share [dict get $own_cells hold_area] [dict get $own_cells area_logical]] below $hold_max

# The shard's own gates cover part of its flops only, because its root gate sits in the spine
emit REPORT gated_share $level [share [dict get $own_flops gated] [dict get $own_flops flops]]

# Engine as built: its own cells and each shard placed in it
if {$level eq "lde_engine"} {
  set shard_path $::env(LDE_TARGETS_SHARD_DB)
  emit SOURCE shard_database [file_stamp $shard_path]
  set shard_db [odb::dbDatabase_create]
  odb::read_db $shard_db $shard_path
  set shard_block [[$shard_db getChip] getBlock]
  if {[$shard_block getName] ne "lde_shard"} {
    utl::error FLW 957 "report_targets: $shard_path holds [$shard_block getName], not lde_shard"
  }
  set shard_cells [cell_census $shard_block]
  set shard_flops [gating_census $shard_block]
  emit_cells lde_shard $shard_cells
  emit_flops lde_shard $shard_flops

  set shards {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "lde_shard"} {
      lappend shards $inst
    }
  }
  set shard_count [llength $shards]
  if {$shard_count == 0} {
    utl::error FLW 958 "report_targets: no lde_shard instance in $level"
  }

  set built [dict create]
  foreach key {logical physical slvt_logical slvt_physical area_logical area_physical hold hold_area} {
    dict set built $key [expr {[dict get $own_cells $key] + $shard_count * [dict get $shard_cells $key]}]
  }
  emit REPORT shards lde_engine_built $shard_count
  emit_cells lde_engine_built $built
  emit REPORT slvt_share_with_physical lde_engine_built [share [expr {[dict get $built slvt_logical] + \
    [dict get $built slvt_physical]}] [expr {[dict get $built logical] + [dict get $built physical]}]]
  judge slvt_share lde_engine_built [share [dict get $built slvt_logical] [dict get $built logical]] max $slvt_max
  emit REPORT hold_buffers lde_engine_built count [dict get $built hold] \
    area_um2 [format %.2f [dict get $built hold_area]] cell_area_um2 [format %.2f [dict get $built area_logical]]
  judge hold_area_share lde_engine_built [share [dict get $built hold_area] [dict get $built area_logical]] \
    below $hold_max

  # A shard's flops are all gated when its clock pin is, and otherwise those behind its own gates
  set flops [dict get $own_flops flops]
  set gated [dict get $own_flops gated]
  foreach shard $shards {
    set net [[$shard findITerm clk] getNet]
    set shard_gated [expr {$net ne "NULL" && [clock_gated $net]}]
    emit REPORT shard_clock_gated lde_engine [$shard getName] $shard_gated
    incr flops [dict get $shard_flops flops]
    incr gated [expr {$shard_gated ? [dict get $shard_flops flops] : [dict get $shard_flops gated]}]
  }
  emit REPORT flops lde_engine_built flops $flops gated $gated
  judge gated_share lde_engine_built [share $gated $flops] min $gated_min
}

# Clock insertion delay
# Propagated clocks at the slow corner without derates, measured from each clock's source port.
# Port budgets don't matter here, so the SDC is read as before the tree, which skips its search
# for the mean arrival. It is also read as for the timing views, without the port drivers, so
# that a level's insertion counts from an ideal edge at its clock pin, as its view does, and the
# shard's adds to that pin's arrival in the engine.
emit SOURCE sdc [file_stamp $::env(LDE_TARGETS_SDC)]
set ::lde_timing_views 1
read_sdc $::env(LDE_TARGETS_SDC)
unset_timing_derate
source $::env(PLATFORM_DIR)/setRC.tcl
if {[info exists ::env(LDE_TARGETS_SPEF)] && $::env(LDE_TARGETS_SPEF) ne ""} {
  emit SOURCE parasitics [file_stamp $::env(LDE_TARGETS_SPEF)]
  read_spef $::env(LDE_TARGETS_SPEF)
} else {
  # The clock tree routes on M5, as in the flow's estimate
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
  emit SOURCE parasitics placement_estimate
}
set_propagated_clock [all_clocks]
sta::worst_slack_cmd max

# Late arrivals of one edge at a pin, in ps after the clock's source edge: {clock time}
proc pin_arrivals {pin edge} {
  set found {}
  set vertex [lindex [$pin vertices] 0]
  set paths [$vertex path_iterator $edge max]
  while {[$paths has_next]} {
    set path [$paths next]
    if {![regexp {^\S+ \S+ \S+ (\S+) ([v^]) \(clock prop\)} [$path tag] -> clock mark]} continue
    set source_edge [expr {$mark eq "^" ? "rise" : "fall"}]
    set time [expr {([$path arrival] - [[sta::find_clock $clock] time $source_edge]) * 1e12}]
    if {![dict exists $found $clock] || $time > [dict get $found $clock]} {
      dict set found $clock $time
    }
  }
  $paths finish
  return $found
}

proc summary {times} {
  set count [llength $times]
  set minimum [tcl::mathfunc::min {*}$times]
  set maximum [tcl::mathfunc::max {*}$times]
  set mean [expr {[tcl::mathop::+ {*}$times] / $count}]
  return [list sinks $count min [format %.1f $minimum] mean [format %.1f $mean] max [format %.1f $maximum] \
    skew [format %.1f [expr {$maximum - $minimum}]]]
}

set clocks {}
foreach clock [all_clocks] {
  if {![$clock is_virtual]} {
    lappend clocks [get_name $clock]
  }
}
if {![llength $clocks]} {
  utl::error FLW 959 "report_targets: no clock in [file tail $::env(LDE_TARGETS_SDC)]"
}

# Source port arrival, which holds the port driver's delay
set source_arrival [dict create]
foreach clock $clocks {
  set source [lindex [get_property [get_clocks $clock] sources] 0]
  set arrivals [pin_arrivals $source rise]
  dict set source_arrival $clock [expr {[dict exists $arrivals $clock] ? [dict get $arrivals $clock] : 0.0}]
  emit REPORT clock_port_ps $level $clock [get_full_name $source] [format %.1f [dict get $source_arrival $clock]]
}

# Register clock pins
set sinks [dict create]
foreach pin [all_registers -edge_triggered -clock_pins] {
  set inst [sta::sta_to_db_inst [$pin instance]]
  if {[master_class [$inst getMaster]] ne "logical"} continue
  set edge [lindex [register_kind [[$inst getMaster] getName]] 2]
  dict for {clock time} [pin_arrivals $pin $edge] {
    if {$clock in $clocks} {
      dict lappend sinks $clock [expr {$time - [dict get $source_arrival $clock]}]
    }
  }
}
foreach clock $clocks {
  if {![dict exists $sinks $clock]} {
    utl::error FLW 960 "report_targets: clock $clock reaches no flop in $level"
  }
  emit REPORT insertion_ps $level $clock {*}[summary [dict get $sinks $clock]]
}

# Across the boundary
# A shard register's arrival is its shard's clock pin arrival plus the shard's own insertion, taken
# from the shard's report when that measured the same shard database, or else from the shard
# view's clock tree path arcs
if {$level eq "lde_engine"} {
  if {"clk" ni $clocks} {
    utl::error FLW 966 "report_targets: no clock clk in [file tail $::env(LDE_TARGETS_SDC)]"
  }
  set shard_insertion {}
  set shard_report $::env(LDE_TARGETS_SHARD_REPORT)
  if {[file readable $shard_report]} {
    set channel [open $shard_report]
    set text [split [read $channel] "\n"]
    close $channel
    if {[lsearch -exact $text "SOURCE database [file_stamp $shard_path]"] >= 0} {
      set line [lsearch -inline -regexp $text {^REPORT insertion_ps lde_shard clk }]
      if {[regexp {min (\S+) mean (\S+) max (\S+)} $line -> minimum mean maximum]} {
        set shard_insertion [list $minimum $mean $maximum]
        emit SOURCE shard_insertion [file normalize $shard_report]
      }
    }
  }
  if {![llength $shard_insertion]} {
    set view [lsearch -inline $::env(SLOW_LIB_FILES) */lde_shard_slow.lib]
    if {$view eq ""} {
      utl::error FLW 961 "report_targets: no lde_shard slow view among the Liberty files"
    }
    set channel [open $view]
    set text [read $channel]
    close $channel
    set tree {}
    foreach side {min max} {
      set pattern [string map [list SIDE $side] {timing_type : SIDE_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\("([-0-9.eE]+)"\)}]
      if {![regexp $pattern $text -> value]} {
        utl::error FLW 962 "report_targets: no ${side}_clock_tree_path rise in $view"
      }
      dict set tree $side $value
    }
    if {![regexp {time_unit\s*:\s*"1ps"} $text]} {
      utl::error FLW 963 "report_targets: $view is not in ps"
    }
    set shard_insertion [list [dict get $tree min] [expr {([dict get $tree min] + [dict get $tree max]) / 2.0}] \
      [dict get $tree max]]
    emit SOURCE shard_insertion [file normalize $view] clock_tree_path_arcs mean_is_midpoint
  }
  lassign $shard_insertion shard_min shard_mean shard_max
  emit REPORT shard_insertion_ps lde_shard clk min [format %.1f $shard_min] mean [format %.1f $shard_mean] \
    max [format %.1f $shard_max]

  set pin_times {}
  foreach shard $shards {
    set arrivals [pin_arrivals [get_pins [$shard getName]/clk] rise]
    if {![dict exists $arrivals clk]} {
      utl::error FLW 964 "report_targets: clk does not reach [$shard getName]/clk"
    }
    set arrival [expr {[dict get $arrivals clk] - [dict get $source_arrival clk]}]
    lappend pin_times $arrival
    emit REPORT shard_clock_pin_ps lde_engine [$shard getName] [format %.1f $arrival] \
      registers min [format %.1f [expr {$arrival + $shard_min}]] mean [format %.1f [expr {$arrival + $shard_mean}]] \
      max [format %.1f [expr {$arrival + $shard_max}]]
  }
  emit REPORT shard_clock_pins_ps lde_engine clk {*}[summary $pin_times]

  set pins_min [tcl::mathfunc::min {*}$pin_times]
  set pins_max [tcl::mathfunc::max {*}$pin_times]
  set pins_mean [expr {[tcl::mathop::+ {*}$pin_times] / [llength $pin_times]}]
  set registers_min [expr {$pins_min + $shard_min}]
  set registers_max [expr {$pins_max + $shard_max}]
  emit REPORT shard_registers_ps lde_engine_built clk shards [llength $pin_times] \
    min [format %.1f $registers_min] mean [format %.1f [expr {$pins_mean + $shard_mean}]] \
    max [format %.1f $registers_max] skew [format %.1f [expr {$registers_max - $registers_min}]]

  set engine_times [dict get $sinks clk]
  set engine_min [tcl::mathfunc::min {*}$engine_times]
  set engine_max [tcl::mathfunc::max {*}$engine_times]
  emit REPORT boundary_skew_ps lde_engine_built clk engine_min [format %.1f $engine_min] \
    engine_max [format %.1f $engine_max] shard_min [format %.1f $registers_min] \
    shard_max [format %.1f $registers_max] \
    skew [format %.1f [expr {max($engine_max, $registers_max) - min($engine_min, $registers_min)}]]
}

# Verdict
set result [expr {[llength $failures] ? "FAIL" : "PASS"}]
emit RESULT $level $result
set channel [open $report_path w]
puts $channel [join $report_lines "\n"]
close $channel
if {[llength $failures]} {
  utl::error FLW 965 "report_targets: $level misses [join $failures {, }]"
}
