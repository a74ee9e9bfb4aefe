# Scan-clock check of a level in the shift mode: every scan flop (SDFH*) and lockup latch (DLL*)
# must receive a test clock with the shift mode's constraints, so that no chain hop goes untimed.
# A clock gate whose test enable the mode holds at 1 passes no edge in timing, which this check
# catches (the design review, finding S1). Exits non-zero on any unclocked scan cell, on a level
# with no scan cell, and on a missing database or SDC.
# Run through the ORFS 'run' target with LDE_DB (a database with a clock tree) and LDE_SDC.
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
foreach var {LDE_DB LDE_SDC} {
  if {![info exists ::env($var)] || ![file exists $::env($var)]} {
    puts "SHIFT_CLOCKS FAIL: $var missing"
    exit 1
  }
}
read_db $::env(LDE_DB)
set ::clock_tree_built 1
read_sdc $::env(LDE_SDC)
set_propagated_clock [all_clocks]

# A scan cell counts as clocked when its scan input (SI of a flop, D of a latch) has a finite
# setup slack: an edge that the clock gate blocks leaves the pin with none.
set scan_cells [get_cells -hierarchical -filter "ref_name =~ SDFH* || ref_name =~ DLL*"]
set total 0
set unclocked {}
foreach cell $scan_cells {
  set data_pin [expr {[string match SDFH* [get_property $cell ref_name]] ? "SI" : "D"}]
  set pin [get_pins -of_objects $cell -filter "name == $data_pin"]
  incr total
  set slack [get_property $pin slack_max]
  if {$slack eq "" || abs($slack) > 1e20} {
    lappend unclocked [get_full_name $pin]
  }
}
foreach pin [lrange $unclocked 0 9] {
  puts "unclocked: $pin"
}
set verdict [expr {$total > 0 && [llength $unclocked] == 0 ? "PASS" : "FAIL"}]
puts "SHIFT_CLOCKS $verdict [file tail $::env(LDE_DB)] [file tail $::env(LDE_SDC)]:\
  [llength $unclocked] of $total scan cells unclocked"
if {$verdict ne "PASS"} {
  exit 1
}
