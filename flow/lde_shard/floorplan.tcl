# lde_shard floorplan: SRAM row and pins
# The spine edge is the south edge of the shard's own frame. The engine mirrors the lower row, so
# there it faces north.

set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_lx [expr {[$core xMin] / double($units)}]
set core_ly [expr {[$core yMin] / double($units)}]
set core_ux [expr {[$core xMax] / double($units)}]
set core_uy [expr {[$core yMax] / double($units)}]
set die [$block getDieArea]
set die_ux [expr {[$die xMax] / double($units)}]

# SRAMs
# Six SRAMs in name order make three pairs: page 0, page 1 and the W_UV slices. Each pair stands
# back to back with its neighbours along the north edge, its west SRAM mirrored so that the two
# pin edges face a shared 12 um channel, where the read and write registers go.
set srams {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram_256x128"} {
    lappend srams [$inst getName]
  }
}
set srams [lsort -dictionary $srams]
if {[llength $srams] != 6} {
  utl::error FLW 921 "floorplan: [llength $srams] SRAMs, the shard has 6"
}

set sram_width 16.72
set sram_height 84.0
set channel 12.0
set site_width 0.054
set row_height 0.27
set row_width [expr {6 * $sram_width + 3 * $channel}]
set x [expr {$core_lx + floor(($core_ux - $core_lx - $row_width) / 2.0 / $site_width) * $site_width}]
set y [expr {$core_ly + floor(($core_uy - $sram_height - $core_ly) / $row_height) * $row_height}]
foreach {west east} $srams {
  place_macro -macro_name $west -location [list $x $y] -orientation MY
  set x [expr {$x + $sram_width + $channel}]
  place_macro -macro_name $east -location [list $x $y] -orientation R0
  set x [expr {$x + $sram_width}]
}
foreach name $srams {
  [$block findInst $name] setPlacementStatus FIRM
}

# Pins
# All pins on the south edge, on M5. The clock pin sits at the middle, with the ring, reset and
# status pins beside it. The fill bus spreads to both sides, commands on the west half, the
# probability broadcast on the east half, and the scan ports at the two ends.
proc lde_bus {name width} {
  set bits {}
  for {set bit 0} {$bit < $width} {incr bit} {
    lappend bits "$name\[$bit\]"
  }
  return $bits
}

set west_pins [concat \
  [lde_bus scan_in 8] scan_en \
  [lrange [lde_bus fill_data 256] 0 127] fill_valid [lde_bus fill_target 3] [lde_bus fill_addr 8] \
  cmd_valid [lde_bus cmd_op 4] [lde_bus cmd_arg 16] \
  ring_in_valid [lde_bus ring_in_data 32] rst_n ring_first]
set east_pins [concat \
  busy ring_out_valid [lde_bus ring_out_data 32] \
  prob_valid [lde_bus prob_p 16] [lde_bus prob_r 16] \
  [lrange [lde_bus fill_data 256] 128 255] \
  [lde_bus scan_out 8]]

set placed_names [concat $west_pins clk $east_pins]
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[lsearch -exact $placed_names $name] < 0 && [[$bterm getNet] getSigType] eq "SIGNAL"} {
    utl::error FLW 922 "floorplan: port $name has no place on the spine edge"
  }
}

set track_offset 0.012
set track_pitch 0.048
set pin_count [llength $placed_names]
set pitch [expr {min(0.48, floor(($die_ux - 4.0) / $pin_count / $track_pitch) * $track_pitch)}]
set middle [expr {$track_offset + round(($die_ux / 2.0 - $track_offset) / $track_pitch) * $track_pitch}]
set pin_size {0.024 0.192}

place_pin -pin_name clk -layer M5 -location [list $middle 0] -pin_size $pin_size -force_to_die_boundary
set step 1
foreach name [lreverse $west_pins] {
  place_pin -pin_name $name -layer M5 -location [list [expr {$middle - $step * $pitch}] 0] \
    -pin_size $pin_size -force_to_die_boundary
  incr step
}
set step 1
foreach name $east_pins {
  place_pin -pin_name $name -layer M5 -location [list [expr {$middle + $step * $pitch}] 0] \
    -pin_size $pin_size -force_to_die_boundary
  incr step
}
puts [format "floorplan: %d SRAMs, %d pins on the south edge at %.3f um" [llength $srams] \
  [expr {$pin_count}] $pitch]
