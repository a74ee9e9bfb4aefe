# Net activity from a simulation dump, set on the pins of the loaded database's nets. Sourced by
# scripts/idle_power.tcl and scripts/workload_ir.tcl.
#
# OpenSTA's own read_vcd annotates cell pins only and needs the SDC's clocks while it reads, so the
# rates come from scripts/power_activity.py.
# Clocks must be removed before the rates are set: OpenSTA gives every pin inside a clock network
# its clock's rate whatever the dump says, a branch behind a closed gate included.

set ::power_activity_dir [file dirname [info script]]

# Sets the rate of each net of SCOPE in VCD on all its pins and returns the share of the
# database's signal and clock nets that the dump covers, the number of dumped nets that the
# database lacks and the dump's window
proc set_net_activity {vcd scope table} {
  if {[llength [all_clocks]]} {
    utl::error FLW 990 "set_net_activity: remove the clocks first"
  }
  exec $::env(LDE_PYTHON) $::power_activity_dir/power_activity.py $vcd $scope $table
  set time_unit [sta::unit_scale time]
  set file [open $table]
  gets $file window
  set found {}
  set missing 0
  while {[gets $file line] >= 0} {
    lassign $line name rate duty
    set pattern [string map {\\ \\\\ [ \\[ ] \\] * \\* ? \\?} $name]
    set net [get_nets -quiet $pattern]
    if {$net eq ""} {
      incr missing
      continue
    }
    dict set found [get_full_name $net] 1
    set density [expr {$rate * $time_unit}]
    set pins [get_pins -quiet -of_objects $net]
    if {[llength $pins]} {
      set_power_activity -pins $pins -density $density -duty $duty
    }
    set port [get_ports -quiet $pattern]
    if {$port ne "" && [get_property $port direction] eq "input"} {
      set_power_activity -input_ports $port -density $density -duty $duty
    }
  }
  close $file

  set nets 0
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ni {POWER GROUND}} {
      incr nets
    }
  }
  return [list [expr {100.0 * [dict size $found] / max($nets, 1)}] $missing [string trimleft $window "# "]]
}
