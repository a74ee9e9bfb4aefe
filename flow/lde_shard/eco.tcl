# lde_shard ECO on the routed database: output buffers at the ports, slew and hold repair, and
# clock buffers spread over the supply rails
# Run through the ORFS 'run' target of the shard; LDE_ECO_IN and LDE_ECO_OUT name the databases,
# LDE_ECO_STEPS the steps (ports, slew, hold, rails) that this run takes.

source $::env(SCRIPTS_DIR)/util.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
set_thread_count $::env(NUM_CORES)

# Database, constraints and parasitics
read_db $::env(LDE_ECO_IN)
set block [ord::get_db_block]
set units [expr {double([$block getDbUnitsPerMicron])}]
set ::clock_tree_built 1
read_sdc $::env(LDE_ROOT)/constraints/lde_shard.flow.sdc
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(LDE_ECO_SPEF)
}
source_env_var_if_exists FASTROUTE_TCL
if {[env_var_exists_and_non_empty DONT_USE_CELLS]} {
  set_dont_use $::env(DONT_USE_CELLS)
}

set steps $::env(LDE_ECO_STEPS)
foreach step $steps {
  if {$step ni {ports slew hold rails}} {
    utl::error FLW 949 "eco: unknown step $step in LDE_ECO_STEPS"
  }
}
puts "eco: steps $steps"

proc report_timing_summary {label} {
  foreach corner $::env(CORNERS) {
    puts "eco: timing $label, corner $corner"
    report_checks -path_delay max -scenes $corner -format end -group_path_count 1
    report_checks -path_delay min -scenes $corner -format end -group_path_count 1
    report_clock_latency -clocks clk -scenes $corner
  }
  puts "eco: timing $label, both corners"
  report_worst_slack -max
  report_worst_slack -min
  report_tns
}

# The latest arrival comes from the slow corner and the earliest from the fast one
proc clock_arrivals {names label} {
  foreach name $names {
    set pin [get_pins $name/Y]
    puts [format "eco: %s %s/Y clock arrival %.1f ps (slow, late) %.1f ps (fast, early)" $label $name \
      [get_property $pin arrival_max_rise] [get_property $pin arrival_min_rise]]
  }
}

proc slew_violations {} {
  sta::redirect_string_begin
  report_check_types -max_slew -violators
  set text [sta::redirect_string_end]
  set pins {}
  foreach line [split $text "\n"] {
    if {[regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+-[0-9.]+\s+\(VIOLATED\)} $line -> pin]} {
      lappend pins $pin
    }
  }
  return $pins
}

report_timing_summary before
set violators [slew_violations]
puts "eco: [llength $violators] slew violations before repair (flow SDC, SPEF $::env(LDE_ECO_SPEF))"

# Snapshot of the placement, to find what the edits change
remove_fillers
set placed {}
foreach inst [$block getInsts] {
  dict set placed [$inst getName] [list [$inst getLocation] [$inst getOrient] \
    [[$inst getMaster] getName] [$inst getPlacementStatus]]
}

global_route -start_incremental

# Output buffers at the ports
# The scan stitcher joins each chain's last flop to its scan_out port at placement, after the
# flow has buffered the ports. The global route's design repair buffered every such net but one:
# in lde_shard_route_5 the flop u_page_buf.g_beat[0].data[247] lies next to scan_out[2] and drives
# it directly. Sign-off wants a buffer at every port that switches, so each output port whose
# driver is not a buffer gets one, placed at its driver and legalized below.
set port_buffers 0
if {"ports" in $steps} {
  set buffer_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]
  foreach bterm [$block getBTerms] {
    if {[$bterm getIoType] ne "OUTPUT"} continue
    set net [$bterm getNet]
    if {$net eq "NULL"} continue
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq "NULL"} continue
    set driver_master [[$driver getInst] getMaster]
    if {[string match BUF* [$driver_master getName]]} continue
    set name [$bterm getName]
    set buffer [odb::dbInst_create $block $buffer_master "port_buffer_$port_buffers"]
    set port_net [odb::dbNet_create $block "port_net_$port_buffers"]
    $bterm disconnect
    $bterm connect $port_net
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $port_net
    $buffer setLocation {*}[[$driver getInst] getLocation]
    $buffer setPlacementStatus PLACED
    puts "eco: output buffer [$buffer getName] at $name, driven by [[$driver getInst] getName] ([$driver_master getName])"
    incr port_buffers
  }
}
puts "eco: $port_buffers output buffers added at the ports"

# Slew repair
# Only the nets that miss the slew limit may change, so every other net is held while
# repair_design runs. The margin leaves room for the routed wire of the new buffers.
set repair_nets {}
foreach pin $violators {
  lappend repair_nets [get_full_name [get_nets -of_objects [get_pins $pin]]]
}
set repair_nets [lsort -unique $repair_nets]
if {"slew" in $steps} {
  puts "eco: slew repair on nets $repair_nets"
  set held {}
  foreach net [$block getNets] {
    if {[$net getSigType] ni {SIGNAL CLOCK}} continue
    if {[$net getName] in $repair_nets} continue
    if {![$net isDoNotTouch]} {
      $net setDoNotTouch 1
      lappend held $net
    }
  }
  repair_design -slew_margin 20
  foreach net $held {
    $net setDoNotTouch 0
  }
}

# Hold repair
# The global route's repair keeps 10 ps of hold margin on its own estimate; on the routed wire,
# six fast-corner endpoints from the fill buffer's address registers still missed by up to
# 4.8 ps (lde_shard_signoff_3). Here the repair works on the extracted routed parasitics with
# the same margin, and setup may not get worse.
if {"hold" in $steps} {
  puts "eco: hold repair, margin $::env(HOLD_SLACK_MARGIN) ps"
  repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose
}

# Legalization of the new and resized cells only
# repair_design and repair_timing leave their buffers where the estimate put them, off the rows
# and over other cells. In lde_shard_route_4 that stopped the router twice with DRT-1231 on scan
# enables of flops far from any new cell (pin access is worked out once for each kind of placed
# instance). Every unchanged cell is locked while the placer runs, so that only new and resized
# cells move, and unlocked afterwards. The clock-rail step then locks these in their turn.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $placed $name]} continue
  lassign [dict get $placed $name] location orient master status
  if {[$inst getLocation] ne $location || [[$inst getMaster] getName] ne $master} continue
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
puts "eco: [llength $locked] unchanged cells locked for legalization"
set_placement_padding -global -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# Clock buffers on the supply rails, as after the clock tree (a database from before that step)
set moves {}
if {"rails" in $steps} {
  source $::env(LDE_ROOT)/flow/lde_shard/clock_rails.tcl
}

# Wires of every net whose pins changed or moved
set changed {}
set rerouted {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $placed $name]} {
    lassign [dict get $placed $name] location orient master
    if {[$inst getLocation] eq $location && [$inst getOrient] eq $orient &&
        [[$inst getMaster] getName] eq $master} continue
  }
  lappend changed $name
  puts [format "eco: %s (%s) at (%.3f, %.3f)" $name [[$inst getMaster] getName] \
    {*}[lmap value [$inst getLocation] {expr {$value / $units}}]]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ni {SIGNAL CLOCK}} continue
    dict set rerouted [$net getName] $net
  }
}
puts "eco: [llength $changed] cells new, moved or resized: $changed"
# Nets on which an earlier attempt's router found a pin without an access point
if {[file exists $::env(LDE_ECO_RETRY_NETS)]} {
  set in [open $::env(LDE_ECO_RETRY_NETS)]
  foreach name [lsort -unique [split [string trim [read $in]] "\n"]] {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      utl::error FLW 948 "eco: no net $name (from $::env(LDE_ECO_RETRY_NETS))"
    }
    puts "eco: $name rerouted in full (a pin without an access point in an earlier attempt)"
    dict set rerouted $name $net
  }
  close $in
}
puts "eco: [dict size $rerouted] nets rerouted: [dict keys $rerouted]"
dict for {name net} $rerouted {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_connect

# Routing of the changed nets, on the layers that the floorplan set
global_route -end_incremental

set drt_args {}
append_env_var drt_args dbProcessNode -db_process_node 1
append_env_var drt_args OR_SEED -or_seed 1
append_env_var drt_args OR_K -or_k 1
append_env_var drt_args VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
append_env_var drt_args VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
append_env_var drt_args DISABLE_VIA_GEN -disable_via_gen 0
append_env_var drt_args REPAIR_PDN_VIA_LAYER -repair_pdn_vias 1
append_env_var drt_args DETAILED_ROUTE_END_ITERATION -droute_end_iter 1
# The router can stop with DRT-1231 (a pin without an access point) on a net that the ECO did not
# touch, always at the same pins of this database (lde_shard_route_4: scan enables of two flops in
# the value array, on nets of 53 and 54 pins). Routing again in the same session, from the state
# that the stopped router left, went on with thousands of violations. So the session stops with
# FLW-947 after adding those nets to LDE_ECO_RETRY_NETS, and mk/eco.mk starts the ECO again from
# the routed database, with their wires removed from the start.
utl::teeStringBegin
set failed [catch {detailed_route -output_drc $::env(REPORTS_DIR)/5_eco_drc.rpt -verbose 1 {*}$drt_args} message]
set text [utl::teeStringEnd]
if {$failed} {
  set pins [regexp -all -inline {Pin (\S+) does not have access point} $text]
  if {![llength $pins]} {
    utl::error FLW 944 "eco: detailed routing failed: $message"
  }
  set out [open $::env(LDE_ECO_RETRY_NETS) a]
  foreach {match pin} $pins {
    set split [string last / $pin]
    set inst [$block findInst [string range $pin 0 [expr {$split - 1}]]]
    if {$inst eq "NULL"} {
      set inst [$block findInst [string map {\\ {}} [string range $pin 0 [expr {$split - 1}]]]]
    }
    if {$inst eq "NULL"} {
      utl::error FLW 945 "eco: no instance for pin $pin"
    }
    set net [[$inst findITerm [string range $pin [expr {$split + 1}] end]] getNet]
    puts "eco: no access point on $pin, net [$net getName] to be rerouted in full"
    puts $out [$net getName]
  }
  close $out
  utl::error FLW 947 "eco: pins without an access point; their nets are listed in $::env(LDE_ECO_RETRY_NETS)"
}
set violations [detailed_route_num_drvs]
puts "eco: $violations routing violations after detailed routing"
if {$violations > 0} {
  utl::error FLW 942 "eco: $violations routing violations, see $::env(REPORTS_DIR)/5_eco_drc.rpt"
}

# Fill, supplies and checks
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose
write_db $::env(LDE_ECO_OUT)
puts "eco: wrote $::env(LDE_ECO_OUT)"

# Timing after the ECO, extracted
# Extraction drops the router's patches, so it follows write_db. Cut resistances are the
# platform's, as for the parasitics read at the start.
foreach {layer ohms} {V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2} {
  [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}
define_process_corner -ext_model_index 0 nominal
extract_parasitics -ext_model_file $::env(RCX_RULES)
set spef [file rootname $::env(LDE_ECO_OUT)].spef
write_spef $spef
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $spef
}
set violators [slew_violations]
puts "eco: [llength $violators] slew violations after the ECO (flow SDC, SPEF $spef)"
clock_arrivals $moves after
report_timing_summary after
if {[llength $violators]} {
  utl::error FLW 946 "eco: slew still over the limit on $violators"
}
