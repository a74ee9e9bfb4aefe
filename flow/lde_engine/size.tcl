# lde_engine size: two rows of four shards beside a central spine

source $::env(LDE_ROOT)/scripts/scan_swap.tcl

# Spine logic and shard outline
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set cell_area 0.0
set shard_width 0.0
set shard_height 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getName] eq "lde_shard"} {
    set shard_width [expr {[$master getWidth] / double($units)}]
    set shard_height [expr {[$master getHeight] / double($units)}]
  } elseif {![$master isBlock]} {
    set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / $units / $units}]
  }
}
if {$shard_width == 0.0} {
  utl::error FLW 931 "size: no lde_shard instance"
}

# Outline
# Channels between columns are 10 um, and 12 um in the middle, where the north pins come down to
# the spine. The spine is at least 40 um tall, holds the fill stream's 262 west pins at a 0.144 um
# pitch, and keeps its own logic under 50% of its area.
set margin 2.16
set channel 10.0
set middle_channel 12.0
set width [expr {4 * $shard_width + 2 * $channel + $middle_channel + 2 * $margin}]
set spine [expr {max(40.0, 262 * 0.144 + 4.0, $cell_area / 0.5 / ($width - 2 * $margin))}]
set height [expr {2 * $shard_height + $spine + 2 * $margin}]

# Die
# The outline is fixed at RTL freeze (Thrift-LDE specification, Floorplan): 777.6 x 388.8 um, on
# the placement grid (1.728 um steps across, 2.16 um up). It no longer follows the synthesized
# area. The floorplan stops when the shards, channels and spine computed above would not fit in it.
set die_width 777.6
set die_height 388.8
if {$width > $die_width + 1e-3 || $height > $die_height + 1e-3} {
  utl::error FLW 932 [format "size: shards, channels and spine need %.3f x %.3f um, more than the fixed %.3f x %.3f um" \
    $width $height $die_width $die_height]
}
set spine [expr {$die_height - 2 * $shard_height - 2 * $margin}]
set ::env(DIE_AREA) [format "0 0 %.3f %.3f" $die_width $die_height]
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $margin $margin \
  [expr {$die_width - $margin}] [expr {$die_height - $margin}]]
set ::lde_engine_geometry [dict create shard_width $shard_width shard_height $shard_height \
  channel $channel middle_channel $middle_channel spine $spine margin $margin]

puts [format "lde_engine size: spine logic %.0f um2, shard %.3f x %.3f um, spine %.1f um" \
  $cell_area $shard_width $shard_height $spine]
puts [format "lde_engine size: die %.3f x %.3f um (%.2f:1)" $die_width $die_height \
  [expr {$die_width / $die_height}]]
