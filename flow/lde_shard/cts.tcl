# lde_shard clock tree, before the tree is built

# Clock wires
# The platform estimates clock wires at the signal average (51 ohm/um); the tree routes on M5
set_wire_rc -clock -layer M5

# SRAM clock pins
# The tree builder would put the SRAMs on a macro tree of their own, clocked well before the flops
# around them. Take them off the clock net here, and hang them on the register tree afterwards.
set block [ord::get_db_block]
set ::lde_sram_clocks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "fakeram_256x128"} continue
  set pin [$inst findITerm clk]
  lappend ::lde_sram_clocks [list [$inst getName] [[$pin getNet] getName]]
  $pin disconnect
}
puts "cts: [llength $::lde_sram_clocks] SRAM clock pins taken off the tree"
