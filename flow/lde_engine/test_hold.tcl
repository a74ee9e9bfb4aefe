# lde_engine hold across the clock domains in the test modes, after the clock tree
# In shift and capture the core and fabric domains both run on scan_clk0, so every crossing between
# them becomes a timed hold path: into the synchronizers' first stages up to 43 ps short at SS in
# lde_engine_signoff_5, and from the command FIFO's words into the sequencer (u_cdc.fifo_words to
# u_seq.fill_last_head) 28 ps short in lde_engine_signoff_7. The flow's constraints keep clk and
# hclk apart, so its own hold repair never sees these paths. This step reads the shift mode's
# constraints in a session of its own and delays the data at each crossing's endpoint until its
# hold is met there with a margin. The functional bound on the crossings (one clk period) leaves
# far more room than the delay takes.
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

proc delay_endpoint {pin margin units} {
  # Buffers ahead of a data pin until its hold slack reaches the margin; returns their number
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
  }
  return $buffers
}

set inserted 0
foreach pin $first_stages {
  incr inserted [delay_endpoint $pin $margin $units]
}
puts "test_hold: [llength $first_stages] first stages, $inserted buffers"

# Other crossings
# The fabric's registers are those below the hclk mux. A hold path short of the margin that starts
# on one side and ends on the other gets the same delay at its endpoint.
source $::env(LDE_ROOT)/flow/lde_engine/clock_balance.tcl
set hclk_mux [$block findInst {u_clock_ctrl.u_hclk_mux.u_mux}]
if {$hclk_mux eq "NULL"} {
  utl::error FLW 972 "test_hold: no hclk mux"
}
set fabric {}
foreach clock_pin [lde_phase_registers [[$hclk_mux findITerm Y] getNet]] {
  dict set fabric [file dirname $clock_pin] 1
}
if {![dict size $fabric]} {
  utl::error FLW 973 "test_hold: no register below the hclk mux"
}
proc register_of {pin} {
  # The database name of a register pin's instance, or empty for a port
  if {[catch {get_cells -of_objects $pin} cell] || $cell eq ""} {
    return ""
  }
  return [[sta::sta_to_db_inst $cell] getName]
}
set crossing_endpoints {}
foreach path [find_timing_paths -path_delay min -slack_max $margin -group_path_count 5000 \
    -endpoint_path_count 1] {
  set start [register_of [get_property $path startpoint]]
  set end_pin [get_property $path endpoint]
  set end [register_of $end_pin]
  if {$start eq "" || $end eq ""} continue
  if {[dict exists $fabric $start] == [dict exists $fabric $end]} continue
  dict set crossing_endpoints [get_full_name $end_pin] $end_pin
}
set crossing_buffers 0
dict for {name pin} $crossing_endpoints {
  incr crossing_buffers [delay_endpoint $pin $margin $units]
}
puts "test_hold: [dict size $crossing_endpoints] other crossing endpoints, $crossing_buffers buffers"
incr inserted $crossing_buffers
if {$inserted} {
  detailed_placement
  estimate_parasitics -placement
}
foreach pin [concat $first_stages [dict values $crossing_endpoints]] {
  if {[get_property $pin slack_min] < 0} {
    utl::error FLW 971 [format "test_hold: %s still %.1f ps short in the shift mode" \
      [get_full_name $pin] [get_property $pin slack_min]]
  }
}
report_worst_slack -min
report_checks -path_delay min -group_path_count 5 -format end
write_db $::env(RESULTS_DIR)/4_cts.odb
