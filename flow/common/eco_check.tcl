# ECO: the router's rule check around the rerouted nets, in a session of its own

source $::env(SCRIPTS_DIR)/util.tcl
set_thread_count $::env(NUM_CORES)
read_db $::env(LDE_ECO_CHECK_DB)

set index 0
set in [open $::env(LDE_ECO_CHECK_BOXES)]
while {[gets $in box] >= 0} {
  drt::check_drc -box $box -output_file $::env(LDE_ECO_CHECK_DIR)/box_$index.rpt
  incr index
}
close $in
puts "eco_check: $index boxes checked"
