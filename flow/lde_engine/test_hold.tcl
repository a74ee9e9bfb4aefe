# lde_engine hold into the synchronizers in the test modes, after the clock tree
# In shift and capture the core and fabric domains both run on scan_clk0, so every crossing into a
# synchronizer's first stage becomes a timed hold path, up to 43 ps short at SS in
# lde_engine_signoff_5. The flow's constraints keep clk and hclk apart, so its own hold repair never
# sees these paths. This step reads the shift mode's constraints in a session of its own and delays
# each first stage's data until its hold is met there with a margin. The functional bound on the
# crossings (one clk period) leaves far more room than the delay takes.
source $::env(SCRIPTS_DIR)/util.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/4_1_cts.odb

set ::clock_tree_built 1
read_sdc $::env(LDE_ROOT)/constraints/lde_engine.shift.sdc
source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layer M5
estimate_parasitics -placement
set_propagated_clock [all_clocks]

# First stages
# The margin covers the routed wire: the global route and the router moved these paths by up to
# 15 ps against the placement estimate in lde_engine_route_5
set margin 25.0
set block [ord::get_db_block]
set units [expr {double([$block getDbUnitsPerMicron])}]
set first_stages [get_pins -hierarchical *first_stage*/D]
if {![llength $first_stages]} {
  utl::error FLW 970 "test_hold: no synchronizer first stage found"
}

set inserted 0
foreach pin $first_stages {
  set name [get_full_name $pin]
  set before [get_property $pin slack_min]
  set buffers 0
  while {[get_property $pin slack_min] < $margin && $buffers < 12} {
    set location [[sta::sta_to_db_inst [get_cells -of_objects $pin]] getLocation]
    insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -load_pins $pin \
      -location [list [expr {[lindex $location 0] / $units}] [expr {[lindex $location 1] / $units}]] \
      -buffer_name test_hold -net_name test_hold_net
    set net [get_nets -of_objects $pin]
    set buffer [get_cells -of_objects [get_pins -of_objects $net -filter "direction == output"]]
    est::estimate_parasitic_net $net
    est::estimate_parasitic_net [get_nets -of_objects [get_pins -of_objects $buffer -filter "direction == input"]]
    incr buffers
  }
  if {$buffers} {
    puts [format "test_hold: %s from %.1f to %.1f ps over %d buffers" $name $before \
      [get_property $pin slack_min] $buffers]
    incr inserted $buffers
  }
}
puts "test_hold: [llength $first_stages] first stages, $inserted buffers"
if {$inserted} {
  detailed_placement
  estimate_parasitics -placement
}
foreach pin $first_stages {
  if {[get_property $pin slack_min] < 0} {
    utl::error FLW 971 [format "test_hold: %s still %.1f ps short in the shift mode" \
      [get_full_name $pin] [get_property $pin slack_min]]
  }
}
report_worst_slack -min
write_db $::env(RESULTS_DIR)/4_cts.odb
