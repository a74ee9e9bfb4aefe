# Static IR drop of one level's VDD and VSS grids in the scan shift workload (the specification,
# Targets), at 1.25 times the shift power. Run in openroad from the project's root.
#
# Method. Net activity comes from the shift simulation of the flat netlist (LDE_VCD, nets under
# LDE_SCOPE), and OpenSTA gives each instance its power at the typical corner. SRAMs carry the
# specification's 0.5 mW, since shift holds ce_in low, and at the engine each shard is a macro that
# carries the shift power of the shard's own run (LDE_SHARD_FIGURES). Every instance power is
# scaled by LDE_SCALE and handed to the grid analysis. The shard is fed on its M6 straps where the
# engine's M7 straps cross them, the engine at its bump pads (LDE_SOURCES, scripts/bump_pads.tcl).
# The level's share of the drop (LDE_LIMIT_PCT) is that of its sign-off limits, which hold at the
# workload's own power, so it is scaled by LDE_SCALE too.
#
# Limits. Static drop counts the mean current, so the four staggered phases of the test clock count
# as one. Every shard carries the power of the one under LDE_SCOPE. Without a dump, a stand-in is
# used and said so: every flop and lockup latch toggles once a shift cycle, every clock pin runs at
# the test clock with every gate open, and the functional inputs hold still. OpenSTA spreads that
# through the logic as probabilities, which overstates the logic's share.
#
# Environment: LDE_LEVEL, LDE_DB, LDE_LIBS, LDE_EXTRA_LIBS, LDE_SDC, LDE_VCD, LDE_SCOPE, LDE_SCALE,
# LDE_LIMIT_PCT, LDE_SUPPLY_V, LDE_SRAM_MW, LDE_PYTHON, LDE_OUT; the shard also LDE_FEED_PITCH_UM and
# LDE_FEED_OFFSET_UM, the engine LDE_SOURCES, LDE_SHARD_FIGURES and LDE_LAYER_RC; optional LDE_SPEF.

set level $::env(LDE_LEVEL)
set out $::env(LDE_OUT)
set db_name [file tail $::env(LDE_DB)]
set scale $::env(LDE_SCALE)
set supply $::env(LDE_SUPPLY_V)
set limit_pct $::env(LDE_LIMIT_PCT)
if {![string is double -strict $limit_pct] || ![string is double -strict $scale] || ![string is double -strict $supply]} {
  utl::error FLW 980 "shift_ir: limit '$limit_pct', scale '$scale' or supply '$supply' is not a number"
}
file mkdir $out

foreach lib [concat $::env(LDE_LIBS) $::env(LDE_EXTRA_LIBS)] {
  read_liberty $lib
}
read_db $::env(LDE_DB)
read_sdc $::env(LDE_SDC)
set block [ord::get_db_block]

# The grid analysis drops the current of a cell whose supply pin is on no net
set unfed {}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type in {POWER GROUND} && ([$iterm getNet] eq "NULL" || [[$iterm getNet] getName] ni {VDD VSS})} {
      lappend unfed [[$inst getMaster] getName]
      break
    }
  }
}
if {[llength $unfed]} {
  utl::error FLW 979 "shift_ir: [llength $unfed] instances of $db_name have a supply pin off VDD and VSS\
    ([lsort -unique $unfed]); run global_connect"
}

# Feed points, one file for each net: x, y, size and voltage
set units [expr {double([$block getDbUnitsPerMicron])}]
foreach name {VDD VSS} {
  set voltage [expr {$name eq "VDD" ? $supply : 0.0}]
  set points {}
  if {$level eq "lde_shard"} {
    # The engine's M7 straps cross the shard's M6 straps at their pitch, VSS offset from VDD
    set pitch $::env(LDE_FEED_PITCH_UM)
    set start [expr {$name eq "VDD" ? 0.0 : $::env(LDE_FEED_OFFSET_UM)}]
    foreach swire [[$block findNet $name] getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia] || [[$box getTechLayer] getName] ne "M6"} continue
        set x1 [expr {[$box xMin] / $units}]
        set x2 [expr {[$box xMax] / $units}]
        set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $units}]
        for {set x [expr {$x1 + $start + $pitch / 2.0}]} {$x < $x2} {set x [expr {$x + $pitch}]} {
          lappend points [format "%.3f,%.3f,0.5,%.3f" $x $y $voltage]
        }
      }
    }
    set where "M6 straps every $pitch um"
  } else {
    # A pad file from another floorplan would feed points off the straps
    set straps {}
    foreach swire [[$block findNet $name] getSWires] {
      foreach box [$swire getWires] {
        if {![$box isVia] && [[$box getTechLayer] getName] eq "M9"} {
          lappend straps [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
      }
    }
    set sources [open $::env(LDE_SOURCES)]
    gets $sources header
    while {[gets $sources line] >= 0} {
      lassign [split $line ,] net pad_x pad_y layer x y
      if {$net ne $name} continue
      set on_strap 0
      foreach strap $straps {
        lassign $strap x1 y1 x2 y2
        if {$x * $units >= $x1 && $x * $units <= $x2 && $y * $units >= $y1 && $y * $units <= $y2} {
          set on_strap 1
          break
        }
      }
      if {!$on_strap} {
        utl::error FLW 988 "shift_ir: feed point $x, $y of $name in $::env(LDE_SOURCES) is on no M9 strap of $db_name"
      }
      lappend points [format "%.3f,%.3f,1.6,%.3f" $x $y $voltage]
    }
    close $sources
    set where "bump pads from [file tail $::env(LDE_SOURCES)]"
  }
  if {![llength $points]} {
    utl::error FLW 985 "shift_ir: no feed points for $name in $db_name"
  }
  set vsrc [open $out/$level.$name.vsrc w]
  puts $vsrc [join $points \n]
  close $vsrc
  set_pdnsim_net_voltage -net $name -voltage $voltage
  puts "shift_ir: $level $name fed at [llength $points] points on $where"
}

# Parasitics
set routed 0
foreach net [$block getNets] {
  if {[$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}
if {[info exists ::env(LDE_SPEF)] && $::env(LDE_SPEF) ne ""} {
  read_spef $::env(LDE_SPEF)
  set parasitics [file tail $::env(LDE_SPEF)]
} elseif {$routed} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
  set parasitics "extracted from $db_name"
} else {
  source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
  estimate_parasitics -placement
  set parasitics "estimated from placement (no wires in $db_name)"
}

# Activity
if {[file exists $::env(LDE_VCD)]} {
  source scripts/power_activity.tcl
  delete_clock [all_clocks]
  lassign [set_net_activity $::env(LDE_VCD) $::env(LDE_SCOPE) $out/$level.activity] share missing window
  if {$share < 95.0} {
    utl::error FLW 982 [format "shift_ir: only %.1f%% of the signal and clock nets of %s are in %s under %s" \
      $share $db_name $::env(LDE_VCD) $::env(LDE_SCOPE)]
  }
  set activity [format "%s under %s (%s), %.1f%% of the signal and clock nets found, %d dumped nets not in the database" \
    $::env(LDE_VCD) $::env(LDE_SCOPE) $window $share $missing]
} else {
  # Stand-in. With scan_en free the clock passes every gate, as it does in shift.
  unset_case_analysis [get_ports scan_en]
  set test_clock [lindex [all_clocks] 0]
  set_power_activity -input -activity 0.0
  set_power_activity -input_ports [get_ports scan_en] -activity 0.0 -duty 1.0
  set_power_activity -input_ports [get_ports scan_in*] -activity 1.0 -duty 0.5 -clock $test_clock
  set storage [get_cells -quiet [all_registers -cells] -filter "ref_name !~ ICG*"]
  set outputs [get_pins -quiet -of_objects $storage -filter "direction == output"]
  if {![llength $outputs]} {
    utl::error FLW 983 "shift_ir: no flop or latch outputs in $db_name"
  }
  set_power_activity -pins $outputs -activity 1.0 -duty 0.5 -clock $test_clock
  set activity "stand-in: [llength $outputs] flop and latch outputs toggling every cycle of [get_full_name $test_clock]\
    ([get_property $test_clock period] ps), no shift dump at $::env(LDE_VCD)"
}

# Power of each instance
set scene [sta::cmd_scene]
set sram_mw $::env(LDE_SRAM_MW)
set shard_mw 0.0
if {$level eq "lde_engine"} {
  set figures [open $::env(LDE_SHARD_FIGURES)]
  set shard_figures [read $figures]
  close $figures
  if {![regexp {shift_power_mw\s+(\S+)} $shard_figures -> shard_mw] || ![string is double -strict $shard_mw]} {
    utl::error FLW 984 "shift_ir: no shift_power_mw in $::env(LDE_SHARD_FIGURES)"
  }
}
set cells_mw 0.0
set macros_mw 0.0
set sram_count 0
set shard_count 0
foreach inst [get_cells *] {
  set name [[sta::sta_to_db_inst $inst] getName]
  set master [get_property $inst ref_name]
  if {[string match fakeram* $master]} {
    set mw $sram_mw
    incr sram_count
    set macros_mw [expr {$macros_mw + $mw}]
  } elseif {$master eq "lde_shard"} {
    set mw $shard_mw
    incr shard_count
    set macros_mw [expr {$macros_mw + $mw}]
  } else {
    set mw [expr {1e3 * [lindex [sta::instance_power $inst $scene] 3]}]
    set cells_mw [expr {$cells_mw + $mw}]
  }
  set_pdnsim_inst_power -inst $name -power [expr {1e-3 * $scale * $mw}]
}
set total_mw [expr {$cells_mw + $macros_mw}]
set groups [sta::design_power $scene]
puts [format "shift_ir: %s cells by group: sequential %.3f mW, combinational %.3f mW, clock %.3f mW" $level \
  [expr {1e3 * [lindex $groups 7]}] [expr {1e3 * [lindex $groups 11]}] [expr {1e3 * [lindex $groups 15]}]]
set figures [open $out/$level.figures w]
puts $figures "shift_power_mw $total_mw"
close $figures
puts [format "shift_ir: %s shift power %.3f mW (cells %.3f, %d SRAMs at %.2f, %d shards at %.3f), scaled by %.2f to %.3f mW" \
  $level $total_mw $cells_mw $sram_count $sram_mw $shard_count $shard_mw $scale [expr {$scale * $total_mw}]]
puts "shift_ir: $level activity $activity"
puts "shift_ir: $level from $db_name, typical corner, parasitics $parasitics"

# Grid resistance
if {$level eq "lde_engine"} {
  # The platform gives M8 and M9 no resistance
  source $::env(LDE_LAYER_RC)
}

# Drop of each rail
set failed 0
foreach name {VDD VSS} {
  set voltages $out/$level.$name.voltage.csv
  file delete $voltages
  analyze_power_grid -net $name -vsrc $out/$level.$name.vsrc -voltage_file $voltages
  set file [open $voltages]
  gets $file header
  set worst ""
  set count 0
  while {[gets $file line] >= 0} {
    lassign [split $line ,] inst term layer x y voltage
    set drop [expr {$name eq "VDD" ? $supply - $voltage : $voltage}]
    if {$worst eq "" || $drop > $worst} {
      set worst $drop
      set place "$inst/$term ($x, $y)"
    }
    incr count
  }
  close $file
  if {$count == 0} {
    utl::error FLW 986 "shift_ir: no node voltages in $voltages"
  }
  set pct [expr {100.0 * $worst / $supply}]
  set limit [expr {$limit_pct * $scale}]
  set verdict [expr {$pct <= $limit ? "PASS" : "FAIL"}]
  if {$verdict eq "FAIL"} {
    set failed 1
  }
  puts [format "shift_ir: %s %s worst drop %.2f mV (%.3f%% of %.2f V) at %s, limit %.3f%% (%.2f%% times %.2f): %s" \
    $level $name [expr {1e3 * $worst}] $pct $supply $place $limit $limit_pct $scale $verdict]
}
if {$failed} {
  utl::error FLW 987 "shift_ir: $level drop above its share"
}
