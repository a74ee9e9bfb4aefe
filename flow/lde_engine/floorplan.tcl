# lde_engine floorplan: shards around the spine, and pins
# Shard positions follow the ring, so that every hop joins neighbours and the ring ends at the
# spine centre, where the softmax sits. The lower row is mirrored, so that every shard's pin edge
# faces the spine.

set block [ord::get_db_block]
dict with ::lde_engine_geometry {}
set die [$block getDieArea]
set units [expr {double([$block getDbUnitsPerMicron])}]
set die_width [expr {[$die xMax] / $units}]
set die_height [expr {[$die yMax] / $units}]

# Shards
# Shard origins on a 0.144 um step, so that their M3 and M5 pins land on the engine's tracks, and
# on whole rows. The channels round down, so that none grows past its width.
set x_step 0.144
set y_step 0.27
set core [$block getCoreArea]
set core_lx [expr {[$core xMin] / $units}]
set core_ly [expr {[$core yMin] / $units}]
set core_uy [expr {[$core yMax] / $units}]
set columns {}
set x [expr {ceil($core_lx / $x_step - 1e-9) * $x_step}]
for {set column 0} {$column < 4} {incr column} {
  lappend columns $x
  set gap [expr {$column == 1 ? $middle_channel : $channel}]
  set x [expr {$x + $shard_width + floor($gap / $x_step + 1e-9) * $x_step}]
}
set lower_y $core_ly
set upper_y [expr {$core_ly + floor(($core_uy - $shard_height - $core_ly) / $y_step + 1e-9) * $y_step}]
set spine [expr {$upper_y - $lower_y - $shard_height}]

set upper_row {u_shard1 u_shard0 u_shard7 u_shard6}
set lower_row {u_shard2 u_shard3 u_shard4 u_shard5}
foreach column {0 1 2 3} {
  place_macro -macro_name [lindex $upper_row $column] \
    -location [list [lindex $columns $column] $upper_y] -orientation R0
  place_macro -macro_name [lindex $lower_row $column] \
    -location [list [lindex $columns $column] $lower_y] -orientation MX
}
foreach name [concat $upper_row $lower_row] {
  [$block findInst $name] setPlacementStatus FIRM
}

# Pins
proc lde_bus {name width} {
  set bits {}
  for {set bit 0} {$bit < $width} {incr bit} {
    lappend bits "$name\[$bit\]"
  }
  return $bits
}

# Pins in a row along one edge, centred on a point of that edge, each on a track of its layer
proc lde_pin_row {names edge layer centre pitch offset track} {
  set count [llength $names]
  set first [expr {$centre - ($count - 1) * $pitch / 2.0}]
  set index 0
  foreach name $names {
    set along [expr {$offset + round(($first + $index * $pitch - $offset) / $track) * $track}]
    switch $edge {
      west { set location [list 0 $along] ; set size {0.192 0.024} }
      east { set location [list $::lde_die_width $along] ; set size {0.192 0.024} }
      north { set location [list $along $::lde_die_height] ; set size {0.024 0.192} }
    }
    place_pin -pin_name $name -layer $layer -location $location -pin_size $size -force_to_die_boundary
    incr index
  }
}
set ::lde_die_width $die_width
set ::lde_die_height $die_height
set spine_centre [expr {$lower_y + $shard_height + $spine / 2.0}]
set channel_centre [expr {[lindex $columns 1] + $shard_width + $middle_channel / 2.0}]

# Fill and query stream on the west edge, output stream on the east edge, across the spine
set fill_pins [concat s_axis_tvalid s_axis_tready [lde_bus s_axis_tuser 4] s_axis_tlast \
  [lde_bus s_axis_tdata 256]]
lde_pin_row $fill_pins west M4 $spine_centre 0.144 0.012 0.048
set output_pins [concat m_axis_tvalid m_axis_tready m_axis_tlast [lde_bus m_axis_tdata 128]]
lde_pin_row $output_pins east M4 $spine_centre 0.144 0.012 0.048

# Clocks, resets, AHB-Lite and scan on the north edge over the middle channel, clocks in the middle
set north_pins [concat \
  [lde_bus scan_in 8] [lde_bus scan_out 8] scan_mode scan_en \
  ahb_hsel [lde_bus ahb_haddr 12] [lde_bus ahb_htrans 2] ahb_hwrite [lde_bus ahb_hsize 3] \
  [lde_bus ahb_hburst 3] [lde_bus ahb_hprot 4] ahb_hready hresetn \
  scan_clk0 scan_clk1 hclk clk scan_clk2 scan_clk3 \
  rst_n ahb_hreadyout ahb_hresp ahb_irq [lde_bus ahb_hrdata 32] [lde_bus ahb_hwdata 32]]
lde_pin_row $north_pins north M5 $channel_centre 0.096 0.012 0.048

set placed_names [concat $fill_pins $output_pins $north_pins]
foreach bterm [$block getBTerms] {
  if {[lsearch -exact $placed_names [$bterm getName]] < 0} {
    utl::error FLW 932 "floorplan: port [$bterm getName] has no place"
  }
}
puts [format "floorplan: 8 shards, spine %.1f um at y %.1f, %d pins" $spine $spine_centre \
  [llength $placed_names]]
