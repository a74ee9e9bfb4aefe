# lde_shard power grid: M1 and M2 rails, M5 and M6 straps, supplies exposed on M6

# Supply nets
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Core grid
# The M6 straps are the shard's supply pins, where the engine's M7 straps land, 5.4 um apart.
# The M5 straps lie at half that pitch, 2.7 um, so that each M1/M2 rail reaches a via stack every
# 2.7 um on each supply: with stacks 5.4 um apart, three layouts with different clock-buffer
# spreading read 0.435% to 0.464% on VDD against the shard's 0.4% share, the drop being in the
# rails between stacks at strong clock buffers (lde_shard_route_1, lde_shard_signoff_2 and _3).
define_pdn_grid -name shard -voltage_domains CORE -pins M6
add_pdn_stripe -grid shard -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid shard -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid shard -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 0.3
add_pdn_stripe -grid shard -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_connect -grid shard -layers {M1 M2}
add_pdn_connect -grid shard -layers {M2 M5}
add_pdn_connect -grid shard -layers {M5 M6}

# SRAMs
# Their supply pins are M4 bars across the whole macro; the core's M5 straps pass over them
set sram_masters {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    lappend sram_masters [$master getName]
  }
}
define_pdn_grid -name sram -voltage_domains CORE -macro -cells [lsort -unique $sram_masters] \
  -halo {1.0 1.0 1.0 1.0}
add_pdn_connect -grid sram -layers {M4 M5}
