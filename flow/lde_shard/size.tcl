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

# Outline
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

# Die and core on the placement grid
# The die is a whole number of 1.728 um steps wide (the M3, M5, M7 and site pitches) and of
# 2.16 um steps tall (eight rows), so that the engine can place every copy on its tracks.
set margin 1.08
set x_step 1.728
set y_step 2.16
set die_width [expr {round(($width + 2 * $margin) / $x_step) * $x_step}]
set die_height [expr {round(($height + 2 * $margin) / $y_step) * $y_step}]
set ::env(DIE_AREA) [format "0 0 %.3f %.3f" $die_width $die_height]
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $margin $margin \
  [expr {$die_width - $margin}] [expr {$die_height - $margin}]]

puts [format "lde_shard size: cells %.0f um2, SRAMs %.0f um2, taps about %.0f um2" \
  $cell_area $macro_area [expr {$taps * $tap_area}]]
puts [format "lde_shard size: die %.3f x %.3f um, core %s, %.1f%% of the core at start" \
  $die_width $die_height $::env(CORE_AREA) \
  [expr {100.0 * ($cell_area + $macro_area + $taps * $tap_area) / (($die_width - 2 * $margin) * ($die_height - 2 * $margin))}]]
