# Netlist and parasitics of one level for flat timing, one SPEF for each corner.
# FLAT_DB names the database, FLAT_OUT the folder, FLAT_CORNERS the corner names and FLAT_RULES
# the extraction rules.
set db $::env(FLAT_DB)
set out $::env(FLAT_OUT)
set corners $::env(FLAT_CORNERS)
read_db $db
set block [ord::get_db_block]
set level [$block getName]
file mkdir $out

# Netlist
# Taps, fill and decaps have no signal pin and no Liberty cell, so they stay out
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    set signals 0
    foreach terminal [$master getMTerms] {
      if {[$terminal getSigType] ni {POWER GROUND}} {
        incr signals
      }
    }
    if {$signals == 0} {
      lappend physical [$master getName]
    }
  }
}
write_verilog -remove_cells $physical $out/$level.v
puts "netlist $out/$level.v from $db"

# Routed nets
set routed 0
foreach net [$block getNets] {
  if {[$net getWire] ne "NULL"} {
    incr routed
  }
}
puts "routed nets in $db: $routed"

# Placement estimate
# Only while the levels are not routed yet: a database without wires gets the flow's estimate
# from placement when FLAT_ESTIMATE is 1, and fails otherwise.
if {$routed == 0} {
  if {![info exists ::env(FLAT_ESTIMATE)] || $::env(FLAT_ESTIMATE) != 1} {
    utl::error FLW 950 "extract_spef: $db has no routed net"
  }
  foreach liberty $::env(FLAT_ESTIMATE_LIBS) {
    read_liberty $liberty
  }
  source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
  foreach corner $corners {
    estimate_parasitics -placement -spef_file $out/${level}_$corner.spef
    puts "estimated parasitics $out/${level}_$corner.spef"
  }
  exit
}

# Via resistance
# The rules hold none, and the database keeps whatever the flow set. These are the platform's
# values in ohms a cut, with V9 as V8, since the kit gives V9 none.
set cut_ohms {V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3 V9 6.3}
dict for {name ohms} $cut_ohms {
  [[ord::get_db_tech] findLayer $name] setResistance $ohms
}

# Extraction
# ASAP7 ships one set of rules, so the slow corner's maximum RC and the fast corner's minimum RC
# are the same extraction, written once for each corner.
define_process_corner -ext_model_index 0 nominal
extract_parasitics -ext_model_file $::env(FLAT_RULES)
foreach corner $corners {
  write_spef $out/${level}_$corner.spef
  if {[catch {exec grep -m1 -c {^\*D_NET} $out/${level}_$corner.spef}]} {
    utl::error FLW 951 "extract_spef: $out/${level}_$corner.spef holds no net"
  }
  puts "extracted parasitics $out/${level}_$corner.spef"
}
