# Constraint, placement and grid checks of a level, for CI. Run through the ORFS 'run' target of
# the level with LDE_DB, LDE_SDC and LDE_CHECKS (some of: constraints placement grid) set. Fails
# on an unconstrained endpoint, a constraint that matches nothing, an illegal or unfixed macro, an
# illegal cell placement and a supply net that is not connected. The grid is checked on the
# floorplan's database, before placement moves cells off their rows.

source $::env(SCRIPTS_DIR)/util.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(LDE_DB)
set block [ord::get_db_block]
set checks $::env(LDE_CHECKS)
set failures {}

# Constraints
# Every warning of the SDC reader counts as an error, so that a name that matches nothing fails:
# OpenSTA only warns about it. check_setup lists unconstrained endpoints, unclocked registers,
# loops and clock faults, and must list nothing.
proc check_constraints {} {
  utl::teeStringBegin
  read_sdc $::env(LDE_SDC)
  set sdc_log [utl::teeStringEnd]
  set sdc_warnings [regexp -all -line {^\[WARNING} $sdc_log]
  if {$sdc_warnings > 0} {
    lappend ::failures "$sdc_warnings warnings while reading $::env(LDE_SDC)"
  }
  source $::env(PLATFORM_DIR)/setRC.tcl
  estimate_parasitics -placement

  utl::teeStringBegin
  check_setup -verbose -unconstrained_endpoints -multiple_clock -no_clock -loops -generated_clocks
  set setup_log [string trim [utl::teeStringEnd]]
  if {$setup_log ne ""} {
    lappend ::failures "check_setup reports [llength [split $setup_log \n]] lines"
  }
}

# Placement
# Macros fixed, inside the core, on the manufacturing grid and apart from each other. Cells are
# checked once detailed placement has legalized them; after global placement they overlap. The
# SLVT share of the cells is checked too.
proc check_macros {block} {
  set core [$block getCoreArea]
  set grid [[[ord::get_db] getTech] getManufacturingGrid]
  set macros {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend macros $inst
    }
  }
  foreach inst $macros {
    set name [$inst getName]
    set box [$inst getBBox]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED FIXED COVER}} {
      lappend ::failures "macro $name is [$inst getPlacementStatus]"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
        [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      lappend ::failures "macro $name leaves the core"
    }
    lassign [$inst getOrigin] x y
    if {$x % $grid || $y % $grid} {
      lappend ::failures "macro $name is off the manufacturing grid"
    }
    foreach other $macros {
      if {$other eq $inst} continue
      set obox [$other getBBox]
      if {[$obox xMax] > [$box xMin] && [$obox xMin] < [$box xMax] &&
          [$obox yMax] > [$box yMin] && [$obox yMin] < [$box yMax]} {
        lappend ::failures "macros $name and [$other getName] overlap"
      }
    }
  }
  if {![string match "3_3_*" [file tail $::env(LDE_DB)]]} {
    if {[catch {check_placement -verbose} message]} {
      lappend ::failures "check_placement: $message"
    }
  }

  # SLVT at most 32% of the standard cells, taps aside
  set cells 0
  set slvt 0
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[[$inst getMaster] isBlock] || [string match TAPCELL* $master]} continue
    incr cells
    if {[string match *_ASAP7_75t_SL $master]} {
      incr slvt
    }
  }
  set share [expr {100.0 * $slvt / max($cells, 1)}]
  puts [format "ci_checks: %d cells, %.1f%% SLVT" $cells $share]
  if {$share > 32.0} {
    lappend ::failures [format "SLVT is %.1f%% of the cells, above 32%%" $share]
  }
}

# Supply nets
proc check_grid {} {
  foreach net {VDD VSS} {
    utl::teeStringBegin
    set status [catch {check_power_grid -net $net} message]
    set grid_log [utl::teeStringEnd]
    set unconnected [regexp -all -line {^\[WARNING PSM} $grid_log]
    if {$status || $unconnected} {
      lappend ::failures "check_power_grid $net: $unconnected unconnected objects $message"
    }
  }
}

if {"constraints" in $checks} {
  check_constraints
}
if {"placement" in $checks} {
  check_macros $block
}
if {"grid" in $checks} {
  check_grid
}

if {[llength $failures]} {
  foreach failure $failures {
    puts "FAIL $failure"
  }
  utl::error FLW 950 "ci_checks: [llength $failures] failures"
}
puts "ci_checks: $checks clean"
