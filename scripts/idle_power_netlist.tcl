# Gate-level netlist of a level's database for the idle power simulation, without the cells that
# have no logic (taps, fill and decap). Run in openroad with LDE_DB and LDE_NETLIST.

read_db $::env(LDE_DB)

set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    set signals 0
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] ni {POWER GROUND}} {
        incr signals
      }
    }
    if {$signals == 0} {
      lappend physical [$master getName]
    }
  }
}
write_verilog -remove_cells $physical $::env(LDE_NETLIST)
puts "idle_power_netlist: [file tail $::env(LDE_DB)] written to [file tail $::env(LDE_NETLIST)]"
