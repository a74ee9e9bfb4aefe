# lde_engine clock tree, before the tree is built

# Clock wires
# The platform estimates clock wires at the signal average (51 ohm/um); the tree routes on M5
set_wire_rc -clock -layer M5

# Shard clock gates
# A shard's registers are clocked its own mean insertion (about 330 ps at the slow corner) after its
# clock pin, and the shard's port budgets count from them, so the spine's registers must be clocked
# that much after the shard pins. The tree builder balances all sinks of a net alike and counts a
# shard pin with the largest insertion in its view, which put the spine's registers 1.2 ns deep
# behind chains of delay buffers. So the eight shard root gates are taken off the tree here; after
# it, each is fed straight from its phase mux, and the spine's tree and the shard branches are
# padded to the measured arrivals (cts_repair.tcl). The muxes of phases 1 to 3 leave the tree too:
# it counted their inputs as sinks and clocked them as late as phase 0's registers, which put
# shards 1 to 3 and 5 to 7 700 ps behind shards 0 and 4. They take phase 0's mux input after it.
set block [ord::get_db_block]

proc lde_driver_through_buffers {net} {
  # The instance that drives net, looking back through plain buffers
  while {1} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return NULL
    }
    set inst [$driver getInst]
    if {![string match BUF* [[$inst getMaster] getName]]} {
      return $inst
    }
    set net [[$inst findITerm A] getNet]
  }
}

set ::lde_shard_gates {}
for {set shard 0} {$shard < 8} {incr shard} {
  set pin [[$block findInst u_shard$shard] findITerm clk]
  set gate [lde_driver_through_buffers [$pin getNet]]
  if {$gate eq "NULL" || ![string match ICG* [[$gate getMaster] getName]]} {
    utl::error FLW 951 "cts: no clock gate drives u_shard$shard/clk"
  }
  set clock_pin [$gate findITerm CLK]
  lappend ::lde_shard_gates [list $shard [$gate getName]]
  $clock_pin disconnect
}
puts "cts: [llength $::lde_shard_gates] shard clock gates taken off the tree"

set ::lde_phase_muxes {}
for {set phase 1} {$phase < 4} {incr phase} {
  set mux [$block findInst [format {u_clock_ctrl.g_phase\[%d\].u_mux.u_mux} $phase]]
  if {$mux eq "NULL"} {
    utl::error FLW 955 "cts: no clock mux for phase $phase"
  }
  lappend ::lde_phase_muxes [$mux getName]
  [$mux findITerm A1] disconnect
}
puts "cts: [llength $::lde_phase_muxes] phase muxes taken off the tree"

# Legalizing the tree
# The stock clock-tree step legalizes with the default reach of 100 rows, and two tree buffers that
# the builder put over a shard found no row within it (DPL-0036). The step's legalizations get the
# placement's reach instead (DETAIL_PLACEMENT_ARGS in config.mk, which the step no longer sees).
if {[info commands ::lde_detailed_placement_stock] eq ""} {
  rename ::detailed_placement ::lde_detailed_placement_stock
  proc ::detailed_placement {args} {
    ::lde_detailed_placement_stock -max_displacement {1000 700} {*}$args
  }
}
