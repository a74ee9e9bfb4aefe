# Flat timing of lde_engine with every lde_shard copy, in OpenSTA, for one mode at one corner.
# The settings come from the environment (mk/flat.mk). Exits non-zero on a failed check and on
# any input that can't be read.
set started [clock milliseconds]
set corner $::env(FLAT_CORNER)
set mode $::env(FLAT_MODE)
set root $::env(FLAT_ROOT)
set report_file $::env(FLAT_REPORT)
set require_spef $::env(FLAT_REQUIRE_SPEF)
set clocks_propagated [expr {$::env(FLAT_CLOCKS) eq "propagated"}]
set period_scale $::env(FLAT_PERIOD_SCALE)
set unannotated_limit $::env(FLAT_UNANNOTATED_LIMIT)
set failures {}

proc fail {message} {
  lappend ::failures $message
  puts "fail: $message"
}

proc stop {message} {
  puts "error: $message"
  puts "FLAT $::mode $::corner ERROR"
  exit 2
}

proc lap {what} {
  puts [format "time: %s at %.0f s" $what [expr {([clock milliseconds] - $::started) / 1000.0}]]
}

proc ns {seconds} {
  return [format %.3f [expr {$seconds * 1e9}]]
}

proc name {object} {
  return [get_full_name $object]
}

proc need_file {path} {
  if {![file readable $path]} {
    stop "cannot read $path"
  }
}

# One line for a path: slack, clocks, startpoint and endpoint
proc path_line {path_end} {
  set path [$path_end path]
  set start [[$path start_path] pin]
  set launch ?
  regexp {^\S+ \S+ \S+ (\S+) } [[$path start_path] tag] -> launch
  set capture [$path_end target_clk]
  set capture [expr {$capture eq "NULL" ? "none" : [get_name $capture]}]
  return [format "%9s  %-10s %-10s %s -> %s" [ns [$path_end slack]] $launch $capture [name $start] [name [$path_end pin]]]
}

# The worst paths of one kind, as lines, each in full in the report file
proc worst_paths {count delay args} {
  set path_ends [find_timing_paths -path_delay $delay -group_path_count $count -endpoint_path_count 1 \
    -sort_by_slack {*}$args]
  set path_ends [lrange [lsort -command compare_slack $path_ends] 0 [expr {$count - 1}]]
  set lines {}
  foreach path_end $path_ends {
    lappend lines [path_line $path_end]
  }
  if {[llength $path_ends]} {
    sta::redirect_file_append_begin $::report_file
    sta::report_path_ends $path_ends
    sta::redirect_file_end
  }
  return $lines
}

proc compare_slack {a b} {
  return [expr {[$a slack] < [$b slack] ? -1 : [$a slack] > [$b slack] ? 1 : 0}]
}

proc show {title lines} {
  puts "$title:"
  if {![llength $lines]} {
    puts "  none"
  }
  foreach line $lines {
    puts "  $line"
  }
}

suppress_msg 1212
set report [open $report_file w]
puts $report "Flat timing of lde_engine, mode $mode, corner $corner"
close $report

# Liberty
# Read as sign-off reads it: a clock gate whose enable or test enable is held at 1 would pass no
# rising edge in OpenSTA, because the condition of its falling-only arc disables the default arc.
# The gates' Liberty comes from a copy without that condition.
set liberty_copies $::env(FLAT_LIBERTY_COPIES)
file mkdir $liberty_copies
set gate_arcs 0
foreach liberty $::env(FLAT_LIBS) {
  need_file $liberty
  if {[file extension $liberty] eq ".lib"} {
    set channel [open $liberty]
    set text [read $channel]
    close $channel
    set count [regsub -all {(combinational_fall;\s*)when : "\(ENA\) \+ \(!ENA \* SE\)";} $text {\1} text]
    if {$count} {
      # Sessions run side by side, so each writes its own file and renames it into place
      set liberty [file join $liberty_copies [file tail $liberty]]
      set channel [open $liberty.[pid] w]
      puts -nonewline $channel $text
      close $channel
      file rename -force $liberty.[pid] $liberty
      incr gate_arcs $count
    }
  }
  read_liberty $liberty
}
puts "liberty: [llength $::env(FLAT_LIBS)] files for $corner, $gate_arcs clock-gate arcs opened"
lap liberty

# Netlists
# The shard's netlist defines lde_shard, so every copy in the engine's netlist is the full shard
need_file $::env(FLAT_SHARD_NETLIST)
need_file $::env(FLAT_ENGINE_NETLIST)
read_verilog $::env(FLAT_SHARD_NETLIST)
read_verilog $::env(FLAT_ENGINE_NETLIST)
link_design -no_black_boxes lde_engine
set copies [lmap cell [get_cells -filter "ref_name == lde_shard" *] {name $cell}]
puts "netlists: $::env(FLAT_ENGINE_NETLIST) with [llength $copies] copies of $::env(FLAT_SHARD_NETLIST)"
puts "cells: [expr {[llength [get_cells -hierarchical *]] - [llength $copies]}]"
if {[llength [get_cells -hierarchical -filter "ref_name =~ ICG*" *]] && !$gate_arcs} {
  stop "the netlist has clock gates and no Liberty file gave their conditional arc"
}
lap netlists

# Parasitics
# One extraction of the shard serves every copy
set spef_read {}
set spef_missing {}
set spef_sources [list {} $::env(FLAT_ENGINE_SPEF)]
foreach copy $copies {
  if {[lsearch -exact $::env(FLAT_SHARD_COPIES) $copy] >= 0} {
    lappend spef_sources $copy $::env(FLAT_SHARD_SPEF)
  } else {
    lappend spef_missing $copy
  }
}
foreach {copy spef} $spef_sources {
  if {![file readable $spef]} {
    lappend spef_missing [expr {$copy eq "" ? "lde_engine" : $copy}]
    continue
  }
  if {$copy eq ""} {
    read_spef $spef
  } else {
    read_spef -path $copy $spef
  }
  lappend spef_read [expr {$copy eq "" ? "lde_engine" : $copy}]
  puts "parasitics: $spef[expr {$copy eq "" ? "" : " for $copy"}]"
}
foreach level $spef_missing {
  if {$require_spef} {
    fail "no parasitics for $level"
  } else {
    puts "note: no parasitics for $level (FLAT_REQUIRE_SPEF=0, development only)"
  }
}
lap parasitics

# Annotation
# Count the drivers without parasitics whose nets have loads, by level. A driver with no load
# (a spare output) has no wire to extract.
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated_total] ||
    ![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial_total]} {
  stop "report_parasitic_annotation gave no counts"
}
set unannotated {}
set unloaded 0
foreach line [split $annotation "\n"] {
  if {![regexp {^\s+(\S+)\s*$} $line -> pin_name]} {
    continue
  }
  set pin [get_pins -quiet $pin_name]
  if {$pin ne ""} {
    set net [get_nets -quiet -of_objects $pin]
  } elseif {[get_ports -quiet $pin_name] ne ""} {
    set net [get_nets -quiet $pin_name]
  } else {
    stop "report_parasitic_annotation named $pin_name, which is no pin or port"
  }
  if {$net eq "" || $net eq "NULL" || ![llength [sta::net_load_pins $net]]} {
    incr unloaded
    continue
  }
  set level [expr {[regexp {^(u_shard\d+)/} $pin_name -> copy] ? $copy : "lde_engine"}]
  dict lappend unannotated $level $pin_name
}
set unannotated_loaded 0
dict for {level pins} $unannotated {
  incr unannotated_loaded [llength $pins]
  puts "unannotated: $level [llength $pins] loaded nets, first [lindex $pins 0]"
}
puts "annotation: $unannotated_total unannotated drivers ($unloaded without load),\
  $partial_total partially annotated, limit $unannotated_limit loaded"
if {[llength $spef_read] && $unannotated_loaded + $partial_total > $unannotated_limit} {
  if {$require_spef} {
    fail "$unannotated_loaded loaded nets without parasitics and $partial_total partly annotated, limit $unannotated_limit"
  }
}

# Constraints
# The engine's mode constraints name only ports, clocks and lib cells, so they read the same on the
# flat netlist. From the shard's constraints only the SRAM derates apply inside the shard: its
# clocks, port budgets, drivers and loads belong to its ports, which are inside the flat design.
set ::clock_tree_built $clocks_propagated
if {$period_scale != 1} {
  # Tightened clocks for a failing run: every period and edge is scaled
  rename create_clock create_clock_as_written
  proc create_clock {args} {
    foreach key {-period -waveform} {
      set index [lsearch -exact $args $key]
      if {$index >= 0} {
        set scaled [lmap value [lindex $args $index+1] {expr {$value * $::period_scale}}]
        lset args $index+1 $scaled
      }
    }
    uplevel 1 [list create_clock_as_written {*}$args]
  }
}
# The engine's constraints name a few pins of the shards, which are endpoints at the engine's own
# level (the shard is a macro there) and hierarchical pins in the flat netlist, where no path
# ends. An exception -to such pins is applied -through them here, which selects the same paths:
# read as written, OpenSTA dropped the functional mode's false path into the shards' scan inputs
# with a warning (1551, 'not a valid endpoint') and timed those hops at 943 ps
# (lde_engine_flat_3).
set ::through_translations 0
rename set_false_path set_false_path_as_written
proc set_false_path {args} {
  set index [lsearch -exact $args -to]
  if {$index >= 0} {
    set objects [lindex $args $index+1]
    set hierarchical 0
    foreach object $objects {
      if {![catch {get_property $object is_hierarchical} value] && $value} {
        incr hierarchical
      }
    }
    if {$hierarchical && $hierarchical == [llength $objects]} {
      lset args $index -through
      incr ::through_translations
      puts "constraints: set_false_path -to $hierarchical hierarchical pins applied -through them"
    }
  }
  # OpenSTA reads each calling frame's command as a list to name the constraint's file and line,
  # so this command is written without an argument expansion
  uplevel 1 [linsert $args 0 set_false_path_as_written]
}
need_file $::env(FLAT_ENGINE_SDC)
need_file $::env(FLAT_SHARD_SDC)
set here [pwd]
cd $root
sta::redirect_string_begin
set status [catch {source $::env(FLAT_ENGINE_SDC)} message]
set sdc_output [sta::redirect_string_end]
cd $here
rename set_false_path {}
rename set_false_path_as_written set_false_path
puts -nonewline $sdc_output
if {$status} {
  stop "$::env(FLAT_ENGINE_SDC): $message"
}
# Any warning while the constraints are read means a constraint that does not apply as written
foreach line [split $sdc_output "\n"] {
  if {[regexp -nocase {not found|matches nothing|no match} $line]} {
    fail "$::env(FLAT_ENGINE_SDC) names an object that the flat netlist does not have: $line"
  } elseif {[regexp {^Warning} $line]} {
    fail "$::env(FLAT_ENGINE_SDC) does not apply as written: $line"
  }
}
puts "constraints: $::env(FLAT_ENGINE_SDC)[expr {$period_scale != 1 ? ", periods scaled by $period_scale" : ""}]"

set channel [open $::env(FLAT_SHARD_SDC)]
set derates 0
foreach line [split [read $channel] "\n"] {
  if {[regexp {^\s*set_timing_derate\s.*\[get_lib_cells\s} $line]} {
    eval $line
    incr derates
  }
}
close $channel
puts "constraints: $derates lib-cell derates from $::env(FLAT_SHARD_SDC)"
lap constraints

# Analysis as in sign-off: clocks through the built tree, on-chip variation, and recovery,
# removal and clock-gating checks
if {$clocks_propagated} {
  foreach clock [all_clocks] {
    if {![$clock is_virtual]} {
      set_propagated_clock $clock
    }
  }
} else {
  puts "note: ideal clocks (FLAT_CLOCKS=$::env(FLAT_CLOCKS), development only)"
}
sta::set_analysis_type_cmd on_chip_variation
sta::set_recovery_removal_checks_enabled 1
sta::set_gated_clk_checks_enabled 1
set clock_names [lmap clock [all_clocks] {get_name $clock}]
puts "clocks: $clock_names"

# Endpoints without a check and registers without a clock. The rest of check_setup (port delays,
# loops) concerns each level's own constraints and is judged at each level.
sta::redirect_string_begin
check_setup -verbose -unconstrained_endpoints -no_clock
set setup_output [sta::redirect_string_end]
foreach line [split $setup_output "\n"] {
  if {[regexp {^Warning: There (?:is|are) (\d+) (.*)\.$} $line -> count what]} {
    fail "check_setup: $count $what"
  } elseif {[regexp {^Warning: } $line]} {
    fail "check_setup: $line"
  }
}
if {[string trim $setup_output] ne ""} {
  sta::redirect_file_append_begin $report_file
  puts "check_setup"
  puts $setup_output
  sta::redirect_file_end
}
lap check_setup

# Slack, total negative slack and violating endpoints
set setup_wns [sta::worst_slack_cmd max]
set hold_wns [sta::worst_slack_cmd min]
set setup_tns [sta::total_negative_slack_cmd max]
set hold_tns [sta::total_negative_slack_cmd min]
set setup_violations [sta::endpoint_violation_count max]
set hold_violations [sta::endpoint_violation_count min]
puts "setup: worst [ns $setup_wns] ns, total [ns $setup_tns] ns, $setup_violations violating endpoints"
puts "hold: worst [ns $hold_wns] ns, total [ns $hold_tns] ns, $hold_violations violating endpoints"
if {$setup_wns < 0 || $setup_violations} {
  fail "setup: worst [ns $setup_wns] ns at $setup_violations endpoints"
}
if {$hold_wns < 0 || $hold_violations} {
  fail "hold: worst [ns $hold_wns] ns at $hold_violations endpoints"
}
lap slack
puts "paths: slack (ns), launch clock, capture clock, startpoint -> endpoint"
show "worst setup" [worst_paths 5 max]
show "worst hold" [worst_paths 5 min]
lap "worst paths"

# Paths across the shard boundary: engine to shard, shard to engine and shard to shard
set boundary [get_pins [lmap copy $copies {string cat $copy /*}]]
foreach delay {max min} {
  set check [expr {$delay eq "max" ? "setup" : "hold"}]
  set classes [dict create "engine to shard" {} "shard to engine" {} "shard to shard" {}]
  foreach path_end [find_timing_paths -path_delay $delay -through $boundary -group_path_count 200 \
                      -endpoint_path_count 1 -sort_by_slack] {
    set from [regexp {^u_shard\d+/} [name [[[$path_end path] start_path] pin]]]
    set to [regexp {^u_shard\d+/} [name [$path_end pin]]]
    set class [expr {$from && $to ? "shard to shard" : $from ? "shard to engine" : "engine to shard"}]
    if {[llength [dict get $classes $class]] < 5} {
      dict lappend classes $class [path_line $path_end]
    }
  }
  dict for {class lines} $classes {
    show "$class, $check" $lines
  }
}
lap "boundary paths"

# Paths between clocks
# In shift these are the hops between the phases of the test clock
if {[llength $clock_names] > 1} {
  set lines {}
  foreach launch $clock_names {
    foreach capture $clock_names {
      if {$launch eq $capture} {
        continue
      }
      foreach delay {min max} {
        set worst [worst_paths 1 $delay -from [get_clocks $launch] -to [get_clocks $capture]]
        if {[llength $worst]} {
          lappend lines "[expr {$delay eq "min" ? "hold " : "setup"}] [lindex $worst 0]"
        }
      }
    }
  }
  show "between clocks" $lines
  lap "paths between clocks"
}

# Lockup latches where a chain changes phase: the worst path into each and out of each. Each
# must be timed both ways in shift. In the other modes the scan inputs' checks depend on D, so a
# latch can have no timed path out of it.
# A search frees the paths of the one before, so each is turned into lines at once.
set latches [get_cells -hierarchical -filter "ref_name =~ DLL*" *]
if {[llength $latches]} {
  set latch_names [lmap latch $latches {name $latch}]
  set inputs [get_pins [lmap latch $latch_names {string cat $latch /D}]]
  set outputs [get_pins [lmap latch $latch_names {string cat $latch /Q}]]
  set worst [dict create]
  foreach delay {min max} {
    set check [expr {$delay eq "min" ? "hold " : "setup"}]
    foreach path_end [find_timing_paths -path_delay $delay -to $inputs -group_path_count [llength $latches] \
                        -endpoint_path_count 1 -sort_by_slack] {
      set key "[name [[$path_end pin] instance]] into $check"
      if {![dict exists $worst $key]} {
        dict set worst $key [path_line $path_end]
      }
    }
    # A path out of a transparent latch starts at an earlier register, so the latch is found on it
    foreach path_end [find_timing_paths -path_delay $delay -through $outputs \
                        -group_path_count [expr {4 * [llength $latches]}] -endpoint_path_count 1 -sort_by_slack] {
      foreach pin [[$path_end path] pins] {
        set latch [name [$pin instance]]
        if {[lsearch -exact $latch_names $latch] >= 0 && [$pin port_name] eq "Q"} {
          break
        }
      }
      set key "$latch out $check"
      if {![dict exists $worst $key]} {
        dict set worst $key [path_line $path_end]
      }
    }
  }
  set lines {}
  foreach latch $latch_names {
    foreach side {into out} {
      foreach check {"hold " setup} {
        if {![dict exists $worst "$latch $side $check"]} {
          if {$mode eq "shift"} {
            fail "lockup latch $latch: no timed path $side of it ([string trim $check])"
          } else {
            lappend lines "$side $check none  $latch"
          }
          continue
        }
        lappend lines "$side $check [dict get $worst "$latch $side $check"]"
      }
    }
  }
  show "lockup latches ([llength $latches]), worst path into and out of each" $lines
  lap "lockup latches"
}

# Run time and memory
set memory ?
if {![catch {open /proc/self/status} channel]} {
  regexp {VmHWM:\s+(\d+) kB} [read $channel] -> memory
  close $channel
  set memory [format %.1f [expr {$memory / 1048576.0}]]
}
puts "run: [format %.0f [expr {([clock milliseconds] - $started) / 1000.0}]] s, peak memory $memory GB"

# A run with development settings never passes
set verdict [expr {[llength $failures] ? "FAIL" : $require_spef && $clocks_propagated ? "PASS" : "DEVELOPMENT"}]
puts "FLAT $mode $corner setup_wns [ns $setup_wns] hold_wns [ns $hold_wns] $verdict"
exit [expr {[llength $failures] ? 1 : 0}]
