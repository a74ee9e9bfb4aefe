# Standard-cell power of one level in the full-load and idle windows, from the gate-level dumps that
# scripts/idle_power.sh writes. Run in openroad with LDE_LEVEL, LDE_DB, LDE_SDC, LDE_LIBS,
# LDE_EXTRA_LIBS, LDE_SCOPE, LDE_OUT, LDE_BUSY_NS and LDE_IDLE_NS, and LDE_SPEF if there is one.
# LDE_BUSY_VCD and LDE_IDLE_VCD name dumps elsewhere than LDE_OUT.

set level $::env(LDE_LEVEL)
set out $::env(LDE_OUT)
set db_name [file tail $::env(LDE_DB)]

foreach lib [concat $::env(LDE_LIBS) $::env(LDE_EXTRA_LIBS)] {
  read_liberty $lib
}
read_db $::env(LDE_DB)
read_sdc $::env(LDE_SDC)
set block [ord::get_db_block]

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

# Clocks are removed once the parasitics are in, and every rate comes from the dumps
source scripts/power_activity.tcl
delete_clock [all_clocks]

# SRAM macros, for the estimate
set srams {}
foreach inst [$block getInsts] {
  if {[string match fakeram* [[$inst getMaster] getName]]} {
    lappend srams [$inst getName]
  }
}

set figures [open $out/$level.figures w]
puts $figures "database [file normalize $::env(LDE_DB)]"
foreach window {busy idle} {
  set vcd $out/$window.vcd
  set dump_variable [string toupper "LDE_${window}_VCD"]
  if {[info exists ::env($dump_variable)] && $::env($dump_variable) ne ""} {
    set vcd $::env($dump_variable)
  }
  if {![file exists $vcd]} {
    utl::error FLW 971 "idle_power: no $window dump at $vcd"
  }
  lassign $::env([string toupper "LDE_${window}_NS"]) from_ns to_ns

  # Activity
  lassign [set_net_activity $vcd $::env(LDE_SCOPE) $out/$level.$window.activity] share missing
  if {$share < 95.0} {
    utl::error FLW 972 [format "idle_power: only %.1f%% of the signal and clock nets of %s are in %s" $share $db_name $vcd]
  }

  # Power by group: total, sequential, combinational, clock, macro, pad
  set power [sta::design_power [sta::cmd_scene]]
  if {[llength $power] != 24} {
    utl::error FLW 973 "idle_power: unexpected design_power result: $power"
  }
  foreach part {internal switching leakage total} index {0 1 2 3} {
    set $part [expr {1e3 * ([lindex $power $index] - [lindex $power [expr {16 + $index}]] - [lindex $power [expr {20 + $index}]])}]
  }

  # SRAM estimate: a macro whose ce_in is high or toggles in the window counts as active
  set active 0
  foreach name $srams {
    lassign [get_property [get_pins $name/ce_in] activity] density duty
    if {$density > 0.0 || $duty > 0.0} {
      incr active
    }
  }
  set sram_mw [expr {4.0 * $active + 0.5 * ([llength $srams] - $active)}]

  # Clock at the level's clock pins, to show whether the root gates were closed
  set clock_pins [get_ports -quiet clk]
  if {$level eq "lde_engine"} {
    set clock_pins [get_pins -quiet u_shard*/clk]
  }
  set clock_rates {}
  foreach pin $clock_pins {
    lappend clock_rates [format %.3g [lindex [get_property $pin activity] 0]]
  }

  puts [format "idle_power: %s %s window %s to %s ns (%s): cells %.3f mW (internal %.3f, switching %.3f, leakage %.3f), %.1f%% of nets in the dump" \
    $level $window $from_ns $to_ns [file tail $vcd] $total $internal $switching $leakage $share]
  puts "idle_power: $level $window clock pin transitions per second: [join $clock_rates {, }]"
  if {[llength $srams]} {
    puts [format "idle_power: %s %s SRAM estimate %.1f mW (%d of %d active)" $level $window $sram_mw $active [llength $srams]]
  }
  puts $figures "${window}_cells_mw $total"
  puts $figures "${window}_sram_mw $sram_mw"
  puts $figures "${window}_nets_pct $share"
}
close $figures
puts "idle_power: $level from $db_name, typical corner, parasitics $parasitics"
