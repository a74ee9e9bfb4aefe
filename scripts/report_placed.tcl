# Timing of a placed level at both corners, with the flow's constraints: worst paths, slack and
# the threshold-voltage mix. Run through the ORFS 'run' target with LDE_DB and LDE_SDC set.
source $::env(SCRIPTS_DIR)/util.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(LDE_DB)
set stage [string index [file tail $::env(LDE_DB)] 0]
if {$stage >= 4} {
  set ::clock_tree_built 1
}
read_sdc $::env(LDE_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement
if {$stage >= 4} {
  set_propagated_clock [all_clocks]
}

foreach corner $::env(CORNERS) {
  puts "corner $corner:"
  report_checks -path_delay max -scenes $corner -format end -group_path_count 1
  report_checks -path_delay min -scenes $corner -format end -group_path_count 1
}
report_worst_slack -max
report_worst_slack -min
report_tns
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -fields {fanout cap slew} -digits 1
report_checks -path_delay min -group_path_count 3 -digits 1

# Threshold-voltage mix of the standard cells
set counts {L 0 R 0 SL 0}
set total 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [[$inst getMaster] getName]
  if {[regexp {_ASAP7_75t_(SL|L|R)$} $master -> vt] && ![string match TAPCELL* $master]} {
    dict incr counts $vt
    incr total
  }
}
dict for {vt count} $counts {
  puts [format "cells %sVT: %d (%.1f%%)" $vt $count [expr {100.0 * $count / max($total, 1)}]]
}
