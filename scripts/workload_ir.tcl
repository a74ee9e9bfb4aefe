# Static IR drop of one level's VDD and VSS grids in one workload, at LDE_SCALE times its power

set workload $::env(LDE_WORKLOAD)
set level $::env(LDE_LEVEL)
set out $::env(LDE_OUT)
set db_name [file tail $::env(LDE_DB)]
set scale $::env(LDE_SCALE)
set supply $::env(LDE_SUPPLY_V)
set limit_pct $::env(LDE_LIMIT_PCT)
set sram_mw $::env(LDE_SRAM_MW)
foreach value [list $limit_pct $scale $supply $sram_mw] {
  if {![string is double -strict $value]} {
    utl::error FLW 980 "workload_ir: limit '$limit_pct', scale '$scale', supply '$supply' or SRAM power '$sram_mw' is not a number"
  }
}
if {![file exists $::env(LDE_VCD)]} {
  utl::error FLW 981 "workload_ir: no $workload activity at $::env(LDE_VCD)"
}
file mkdir $out
set figures_path $out/$level.figures
file delete -force $figures_path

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
  utl::error FLW 979 "workload_ir: [llength $unfed] instances of $db_name have a supply pin off VDD and VSS\
    ([lsort -unique $unfed]); run global_connect"
}

# Feed points, one file for each net: x, y, size and voltage
set units [expr {double([$block getDbUnitsPerMicron])}]
set feeds {}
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
    set where "M6 straps where the engine's M7 straps cross them, every $pitch um"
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
        utl::error FLW 988 "workload_ir: feed point $x, $y of $name in $::env(LDE_SOURCES) is on no M9 strap of $db_name"
      }
      lappend points [format "%.3f,%.3f,1.6,%.3f" $x $y $voltage]
    }
    close $sources
    set where "bump pads of [file tail $::env(LDE_SOURCES)], a point on every M9 strap under a pad"
  }
  if {![llength $points]} {
    utl::error FLW 985 "workload_ir: no feed points for $name in $db_name"
  }
  set vsrc [open $out/$level.$name.vsrc w]
  puts $vsrc [join $points \n]
  close $vsrc
  set_pdnsim_net_voltage -net $name -voltage $voltage
  lappend feeds "feed_$name [llength $points] on $where"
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
  set parasitics $::env(LDE_SPEF)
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
source scripts/power_activity.tcl
delete_clock [all_clocks]
lassign [set_net_activity $::env(LDE_VCD) $::env(LDE_SCOPE) $out/$level.activity] share missing window
if {$share < 95.0} {
  utl::error FLW 982 [format "workload_ir: only %.1f%% of the signal and clock nets of %s are in %s under %s" \
    $share $db_name $::env(LDE_VCD) $::env(LDE_SCOPE)]
}

# Power of each instance
# At the engine a shard is a macro, which carries the power of the shard's own run
set scene [sta::cmd_scene]
set shard_mw 0.0
if {$level eq "lde_engine"} {
  set file [open $::env(LDE_SHARD_FIGURES)]
  set shard_figures [read $file]
  close $file
  if {![regexp -line {^power_mw (\S+)$} $shard_figures -> shard_mw] || ![string is double -strict $shard_mw]} {
    utl::error FLW 984 "workload_ir: no power_mw in $::env(LDE_SHARD_FIGURES)"
  }
}
set cells_mw 0.0
set sram_count 0
set shard_count 0
foreach inst [get_cells *] {
  set name [[sta::sta_to_db_inst $inst] getName]
  set master [get_property $inst ref_name]
  if {[string match fakeram* $master]} {
    set mw $sram_mw
    incr sram_count
  } elseif {$master eq "lde_shard"} {
    set mw $shard_mw
    incr shard_count
  } else {
    set mw [expr {1e3 * [lindex [sta::instance_power $inst $scene] 3]}]
    set cells_mw [expr {$cells_mw + $mw}]
  }
  set_pdnsim_inst_power -inst $name -power [expr {1e-3 * $scale * $mw}]
}
set total_mw [expr {$cells_mw + $sram_count * $sram_mw + $shard_count * $shard_mw}]
set groups [sta::design_power $scene]

set figures [open $figures_path.part w]
puts $figures "workload $workload"
puts $figures "level $level"
puts $figures "database [file normalize $::env(LDE_DB)]"
puts $figures "parasitics $parasitics"
puts $figures "activity $::env(LDE_VCD) under $::env(LDE_SCOPE), $window"
puts $figures [format "nets_pct %.1f" $share]
puts $figures "nets_missing $missing"
puts $figures "power_mw $total_mw"
puts $figures "cells_mw $cells_mw"
puts $figures [format "sequential_mw %.4f" [expr {1e3 * [lindex $groups 7]}]]
puts $figures [format "combinational_mw %.4f" [expr {1e3 * [lindex $groups 11]}]]
puts $figures "srams $sram_count"
puts $figures "sram_mw $sram_mw"
puts $figures "shards $shard_count"
puts $figures "shard_mw $shard_mw"
puts $figures "scale $scale"
puts $figures "supply_v $supply"
puts $figures "limit_pct $limit_pct"
puts $figures [join $feeds \n]
puts [format "workload_ir: %s %s power %.3f mW (cells %.3f, %d SRAMs at %.2f, %d shards at %.3f), scaled by %.2f to %.3f mW" \
  $workload $level $total_mw $cells_mw $sram_count $sram_mw $shard_count $shard_mw $scale [expr {$scale * $total_mw}]]

# Grid resistance
if {$level eq "lde_engine"} {
  # The platform gives M8 and M9 no resistance
  source $::env(LDE_LAYER_RC)
}

# Drop of each rail, and at the engine also where each shard draws its current
set shard_names {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "lde_shard"} {
    dict set shard_names [$inst getName] 1
  }
}
foreach name {VDD VSS} {
  set voltages $out/$level.$name.voltage.csv
  file delete $voltages
  analyze_power_grid -net $name -vsrc $out/$level.$name.vsrc -voltage_file $voltages
  set file [open $voltages]
  gets $file header
  set worst ""
  set worst_shard ""
  set count 0
  while {[gets $file line] >= 0} {
    lassign [split $line ,] inst term layer x y voltage
    if {![string is double -strict $voltage]} {
      utl::error FLW 989 "workload_ir: unreadable line in $voltages: $line"
    }
    set drop [expr {$name eq "VDD" ? $supply - $voltage : $voltage}]
    if {$worst eq "" || $drop > $worst} {
      set worst $drop
      set place "$inst/$term ($x, $y)"
    }
    if {[dict exists $shard_names $inst] && ($worst_shard eq "" || $drop > $worst_shard)} {
      set worst_shard $drop
      set shard_place $inst
    }
    incr count
  }
  close $file
  if {$count == 0} {
    utl::error FLW 986 "workload_ir: no node voltages in $voltages"
  }
  set pct [expr {100.0 * $worst / $supply}]
  puts $figures [format "drop_%s %.4f mV %.4f %% at %s" $name [expr {1e3 * $worst}] $pct $place]
  if {[dict size $shard_names]} {
    if {$worst_shard eq ""} {
      utl::error FLW 978 "workload_ir: no node of a shard in $voltages"
    }
    puts $figures [format "shard_drop_%s %.4f mV %.4f %% at %s" $name [expr {1e3 * $worst_shard}] \
      [expr {100.0 * $worst_shard / $supply}] $shard_place]
  }
  puts [format "workload_ir: %s %s %s worst drop %.2f mV (%.3f%% of %.2f V) at %s, share %.3f%% (%.2f%% times %.2f)" \
    $workload $level $name [expr {1e3 * $worst}] $pct $supply $place [expr {$limit_pct * $scale}] $limit_pct $scale]
}
close $figures

# Written whole or not at all, so that a session that stops leaves no figures behind
file rename -force $figures_path.part $figures_path
