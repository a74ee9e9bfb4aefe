# lde_engine scan port wires, before the tree is built (ENGINE_SCAN_WIRES=1)

# Scan ports down the middle channel
# The scan ports stand on the north edge over the middle channel, and their chains begin and end
# at the west end of the spine and on the shard pins. The flow's repair buffered these nets along
# their Steiner trees, which run along the north edge over the top row of shards, where no
# repeater can stand: on lde_engine_route_10 the router kept those 190 to 260 um pieces on M6 and
# M7, scan_in[4] reached its first register 58 ps late in the functional mode, scan_out[0] missed
# its budget by 15 ps, and six repeater inputs saw up to 455 ps of slew (320 allowed). Each scan
# net loses those buffers and gets repeaters every 80 um along the path that the floorplan gives
# it, down the middle channel and along the spine.
set ::lde_scan_wire_pitch 80.0
set ::lde_scan_wire_master BUFx8_ASAP7_75t_R

proc lde_scan_wire_buffer {name x y} {
  # A placed repeater at x, y (database units), with its supplies and an output net
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $::lde_scan_wire_master] $name]
  if {$inst eq "NULL"} {
    utl::error FLW 970 "scan wires: cannot create repeater $name (name taken)"
  }
  $inst setLocation [expr {int($x)}] [expr {int($y)}]
  $inst setPlacementStatus PLACED
  [$inst findITerm VDD] connect [$block findNet VDD]
  [$inst findITerm VSS] connect [$block findNet VSS]
  set net [odb::dbNet_create $block ${name}_net]
  [$inst findITerm Y] connect $net
  lappend ::lde_scan_wire_repeaters $inst
  return $inst
}

proc lde_scan_wire_is_buffer {inst} {
  return [string match BUF* [[$inst getMaster] getName]]
}

proc lde_scan_wire_strip_input {bterm} {
  # The buffer tree between an input port and its loads goes; returns the loads, now on the
  # port's net
  set net [$bterm getNet]
  set nets [list $net]
  set buffers {}
  set loads {}
  for {set index 0} {$index < [llength $nets]} {incr index} {
    foreach iterm [[lindex $nets $index] getITerms] {
      if {[$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      if {[lde_scan_wire_is_buffer $inst]} {
        lappend buffers $inst
        lappend nets [[$inst findITerm Y] getNet]
      } else {
        lappend loads $iterm
      }
    }
  }
  foreach load $loads {
    $load disconnect
    $load connect $net
  }
  foreach buffer $buffers {
    odb::dbInst_destroy $buffer
  }
  foreach buffer_net [lrange $nets 1 end] {
    odb::dbNet_destroy $buffer_net
  }
  return $loads
}

proc lde_scan_wire_strip_output {bterm} {
  # Buffers between an output port and its driver go; returns the driver, now on the port's net
  set net [$bterm getNet]
  while {1} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      utl::error FLW 971 "scan wires: [$bterm getName] has no driver"
    }
    set inst [$driver getInst]
    if {![lde_scan_wire_is_buffer $inst] || [llength [$net getITerms]] != 1} {
      return $driver
    }
    set input [[$inst findITerm A] getNet]
    odb::dbInst_destroy $inst
    $bterm disconnect
    odb::dbNet_destroy $net
    $bterm connect $input
    set net $input
  }
}

proc lde_scan_wire_points {path pitch} {
  # Points every pitch along a Manhattan path, from a small step after its start
  set points {}
  set next [expr {$pitch / 16.0}]
  set walked 0.0
  for {set index 0} {$index + 3 < [llength $path]} {incr index 2} {
    lassign [lrange $path $index [expr {$index + 3}]] x0 y0 x1 y1
    set length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
    while {$next <= $walked + $length} {
      set fraction [expr {($next - $walked) / $length}]
      lappend points [expr {$x0 + $fraction * ($x1 - $x0)}] [expr {$y0 + $fraction * ($y1 - $y0)}]
      set next [expr {$next + $pitch}]
    }
    set walked [expr {$walked + $length}]
  }
  # No repeater within a quarter pitch of the far end
  if {[llength $points] >= 2} {
    lassign [lrange $path end-1 end] x_end y_end
    lassign [lrange $points end-1 end] x y
    if {abs($x - $x_end) + abs($y - $y_end) < $pitch / 4.0} {
      set points [lrange $points 0 end-2]
    }
  }
  return $points
}

set block [ord::get_db_block]
set units [expr {double([$block getDbUnitsPerMicron])}]
set middle_shard [$block findInst u_shard0]
set east_shard [$block findInst u_shard7]
set channel_x [expr {([[$middle_shard getBBox] xMax] + [[$east_shard getBBox] xMin]) / 2.0}]
set spine_y [expr {([[$middle_shard getBBox] yMin] + [[[$block findInst u_shard3] getBBox] yMax]) / 2.0}]
set core [$block getCoreArea]
set top_y [expr {[$core yMax] - 1.0 * $units}]
set pitch [expr {$::lde_scan_wire_pitch * $units}]
set repeaters 0
set ::lde_scan_wire_repeaters {}

foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {![regexp {^scan_(in|out)\[(\d+)\]$} $name -> direction chain]} continue
  set box [$bterm getBBox]
  set port_x [expr {([$box xMin] + [$box xMax]) / 2.0}]

  if {$direction eq "in"} {
    set loads [lde_scan_wire_strip_input $bterm]
    if {[llength $loads] != 1} {
      utl::error FLW 972 "scan wires: $name has [llength $loads] loads, one expected"
    }
    set sink [lindex $loads 0]
    lassign [$sink getAvgXY] found far_x far_y
    set path [list $port_x $top_y $channel_x $top_y $channel_x $spine_y $far_x $spine_y $far_x $far_y]
  } else {
    set driver [lde_scan_wire_strip_output $bterm]
    lassign [$driver getAvgXY] found far_x far_y
    set path [list $far_x $far_y $far_x $spine_y $channel_x $spine_y $channel_x $top_y $port_x $top_y]
  }

  set index 0
  foreach {x y} [lde_scan_wire_points $path $pitch] {
    set buffer [lde_scan_wire_buffer scan_wire_${direction}${chain}_$index $x $y]
    if {$direction eq "in"} {
      [$buffer findITerm A] connect [$sink getNet]
      $sink disconnect
      $sink connect [[$buffer findITerm Y] getNet]
    } else {
      set net [$bterm getNet]
      [$buffer findITerm A] connect $net
      $bterm disconnect
      $bterm connect [[$buffer findITerm Y] getNet]
    }
    incr index
    incr repeaters
  }
  set length [expr {0.0}]
  for {set i 0} {$i + 3 < [llength $path]} {incr i 2} {
    lassign [lrange $path $i [expr {$i + 3}]] x0 y0 x1 y1
    set length [expr {$length + abs($x1 - $x0) + abs($y1 - $y0)}]
  }
  puts [format "scan wires: %s, %d repeaters over %.0f um" $name $index [expr {$length / $units}]]
}
# The repeaters are held from the later repairs once they are joined, so that the nets keep this
# path; the repairs may still buffer the pieces between them. With the nets held too, the pieces
# of 80 um behind BUFx4 repeaters left scan_out[4] at -142 ps on the global route.
foreach inst $::lde_scan_wire_repeaters {
  $inst setDoNotTouch 1
}
puts "scan wires: $repeaters repeaters on the scan ports' nets"
