# lde_engine power grid: rails and M5/M6 straps in the spine, M7 straps over the whole engine,
# M8 and M9 meshes fed from the bump pads

# Supply nets
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Core grid
# M9 straps pair up every 5 um, so that three or four of each net pass under every 16 um pad
define_pdn_grid -name engine -voltage_domains CORE -pins M9
add_pdn_stripe -grid engine -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid engine -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid engine -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid engine -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid engine -layer M7 -width 0.544 -spacing 0.544 -pitch 5.4 -offset 1.0
add_pdn_stripe -grid engine -layer M8 -width 1.6 -spacing 0.9 -pitch 5.0 -offset 1.0
add_pdn_stripe -grid engine -layer M9 -width 1.6 -spacing 0.9 -pitch 5.0 -offset 1.0
add_pdn_connect -grid engine -layers {M1 M2}
add_pdn_connect -grid engine -layers {M2 M5}
add_pdn_connect -grid engine -layers {M5 M6}
# pdngen's default V6 arrays break the deck's cut spacing
add_pdn_connect -grid engine -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid engine -layers {M7 M8}
# pdngen's default V8 arrays break the layout's wire rules
add_pdn_connect -grid engine -layers {M8 M9} -cut_pitch 0.114

# Shards
# Their supplies are M6 straps, which the engine's M7 straps cross. The halo is 0.5 um at the
# shards' south and north edges: with 1 um, most of the spine's M5 VSS straps stopped at 214.4 um,
# short of the last row's VSS rail at 214.92 um under the upper shards, which 6 vias fed over a
# shard's width (VSS 22.7% in lde_engine_signoff_1); with 0.5 um all reach it (102 vias).
define_pdn_grid -name shards -voltage_domains CORE -macro -cells lde_shard -halo {1.0 0.5 1.0 0.5}
add_pdn_connect -grid shards -layers {M6 M7} -cut_pitch 0.078
