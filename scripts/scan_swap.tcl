# Scan insertion on the database: DFFHQN flops become SDFH scan flops, every scan enable joins
# scan_en, and the flops are linked into 8 chains in name order. scripts/scan_stitch.tcl orders
# the chains by placement later. SDFH has only QN, as DFFHQN, so the functional nets stay as
# they are and the chains invert at every flop.

set block [ord::get_db_block]
set db [ord::get_db]
set chain_count 8

# Scan enable
set scan_en [$block findNet scan_en]
if {$scan_en eq "NULL"} {
  utl::error FLW 901 "scan_swap: no scan_en net"
}

# Constant nets, from the netlist's tie cells
set tie_nets {}
foreach inst [$block getInsts] {
  if {[string match TIELO* [[$inst getMaster] getName]]} {
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
        dict set tie_nets [[$iterm getNet] getName] 1
      }
    }
  }
}

# Clock gates that synthesis inferred carry a tied-low test enable
set gates_joined 0
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} continue
  set se [$inst findITerm SE]
  set net [$se getNet]
  if {$net eq "NULL" || [dict exists $tie_nets [$net getName]]} {
    $se disconnect
    $se connect $scan_en
    incr gates_joined
  }
}

# Flop swap
set flops {}
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {[regexp {^DFFHQNx([0-9])_ASAP7_75t_(S?[LR])$} $master_name -> drive vt]} {
    lappend flops [list [$inst getName] $inst "SDFHx${drive}_ASAP7_75t_$vt"]
  }
}
set flops [lsort -dictionary -index 0 $flops]

set swapped {}
foreach flop $flops {
  lassign $flop name inst scan_master_name
  set scan_master [$db findMaster $scan_master_name]
  if {$scan_master eq "NULL"} {
    utl::error FLW 902 "scan_swap: no master $scan_master_name"
  }
  set nets {}
  foreach pin {D CLK QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set scan_inst [odb::dbInst_create $block $scan_master $name]
  foreach pin {D CLK QN} {
    if {[dict get $nets $pin] ne "NULL"} {
      [$scan_inst findITerm $pin] connect [dict get $nets $pin]
    }
  }
  [$scan_inst findITerm SE] connect $scan_en
  lappend swapped $scan_inst
}

# A flop whose QN is read by nothing still needs a net for the next flop's scan input
foreach scan_inst $swapped {
  set qn [$scan_inst findITerm QN]
  if {[$qn getNet] eq "NULL"} {
    set net [odb::dbNet_create $block "[$scan_inst getName]_scan_qn"]
    $qn connect $net
  }
}

puts "scan_swap: [llength $swapped] flops swapped, $gates_joined clock gates joined to scan_en"
set ::lde_scan_flops $swapped
source [file join [file dirname [info script]] scan_stitch.tcl]
