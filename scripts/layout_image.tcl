# Rectangles of a database for scripts/layout_image.py: die, macros, cells by kind, signal pins and
# the supply straps of the named layers. Run in openroad with LDE_DB and LDE_RECTS set.
read_db $::env(LDE_DB)
set block [ord::get_db_block]
set units [expr {double([$block getDbUnitsPerMicron])}]
set out [open $::env(LDE_RECTS) w]

proc lde_rect {out kind box units} {
  puts $out [format "%s %.3f %.3f %.3f %.3f" $kind [expr {[$box xMin] / $units}] \
    [expr {[$box yMin] / $units}] [expr {[$box xMax] / $units}] [expr {[$box yMax] / $units}]]
}

lde_rect $out die [$block getDieArea] $units
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[$master isBlock]} {
    set kind macro
  } elseif {[string match TAPCELL* $name] || [string match FILL* $name] || [string match DECAP* $name]} {
    set kind tap
  } elseif {[string match SDF* $name] || [string match DFF* $name] || [string match DLL* $name]} {
    set kind flop
  } elseif {[string match ICG* $name] || [string match "clkbuf*" [$inst getName]]} {
    set kind clock
  } else {
    set kind cell
  }
  if {[$inst isPlaced]} {
    lde_rect $out $kind [$inst getBBox] $units
  }
}
foreach bterm [$block getBTerms] {
  if {[[$bterm getNet] getSigType] in {POWER GROUND}} continue
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      lde_rect $out pin $box $units
    }
  }
}
set strap_layers [split [expr {[info exists ::env(LDE_STRAPS)] ? $::env(LDE_STRAPS) : "M6"}] " "]
foreach net [$block getNets] {
  if {![$net isSpecial]} continue
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} continue
      set layer [[$box getTechLayer] getName]
      if {[lsearch -exact $strap_layers $layer] >= 0} {
        lde_rect $out "strap_$layer" $box $units
      }
    }
  }
}
close $out
