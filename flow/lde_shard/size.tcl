# lde_shard size, from the synthesized netlist with its scan flops

source $::env(LDE_ROOT)/scripts/scan_swap.tcl

# Area to place
# Cells (scan flops included), SRAMs and an estimate of the taps fill 53% of the core. The repair
# and the clock tree come on top of that.
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $units / $units}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

# Estimate
# The engine holds four columns of shards beside 10 um channels and two rows beside a 40 um
# spine. A shard 12.5 um wider than tall makes the engine 2:1. The core never gets narrower than
# the SRAM row (six SRAMs and three 12 um channels).
set utilization $::env(LDE_UTILIZATION)
set row_height 0.27
set tap_area [expr {0.108 * $row_height}]
set sram_row_width [expr {6 * 16.72 + 3 * 12.0}]
set core_area [expr {($cell_area + $macro_area) / $utilization}]
for {set pass 0} {$pass < 3} {incr pass} {
  set width [expr {max($sram_row_width + 4.0, (12.5 + sqrt(12.5 * 12.5 + 4.0 * $core_area)) / 2.0)}]
  set height [expr {$core_area / $width}]
  set taps [expr {($height / $row_height) * (ceil($width / 25.0) + 2)}]
  set core_area [expr {($cell_area + $macro_area + $taps * $tap_area) / $utilization}]
}

# Die and core
# The outline is fixed at RTL freeze (Thrift-LDE specification, Floorplan): 184.896 x 170.640 um,
# a whole number of 1.728 um steps across (the M3, M5, M7 and site pitches) and of 2.16 um steps
# up (eight rows), so that the engine can place every copy on its tracks. It no longer follows the
# synthesized area, so a late change of the netlist cannot move it. The estimate above only checks
# that the netlist still fits: the floorplan stops when it would fill more than 56% of the core at
# the start (53% at freeze), since the tree, repair and hold buffers come on top.
set margin 1.08
set die_width 184.896
set die_height 170.640
set start_limit 0.56
set ::env(DIE_AREA) [format "0 0 %.3f %.3f" $die_width $die_height]
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $margin $margin \
  [expr {$die_width - $margin}] [expr {$die_height - $margin}]]
set start [expr {($cell_area + $macro_area + $taps * $tap_area) / (($die_width - 2 * $margin) * ($die_height - 2 * $margin))}]

puts [format "lde_shard size: cells %.0f um2, SRAMs %.0f um2, taps about %.0f um2" \
  $cell_area $macro_area [expr {$taps * $tap_area}]]
puts [format "lde_shard size: fixed die %.3f x %.3f um, core %s, %.1f%% of the core at start (the netlist alone would ask for %.1f x %.1f um at %.0f%%)" \
  $die_width $die_height $::env(CORE_AREA) [expr {100.0 * $start}] \
  [expr {$width + 2 * $margin}] [expr {$height + 2 * $margin}] [expr {100.0 * $utilization}]]
if {$start > $start_limit} {
  utl::error FLW 930 [format "size: the netlist fills %.1f%% of the fixed core at the start (at most %.0f%%)" \
    [expr {100.0 * $start}] [expr {100.0 * $start_limit}]]
}
