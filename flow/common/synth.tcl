# Synthesis: the ORFS script, with clock gates inferred just before flop mapping

# Clock gates
# Flops that share an enable lose their feedback mux and get one ICG. Its test enable is tied low
# here and joined to scan_en when the scan flops go in (scripts/scan_swap.tcl).
yosys -import
rename dfflibmap orfs_dfflibmap
proc dfflibmap {args} {
  log_cmd clockgate -pos ICGx1_ASAP7_75t_R ENA:CLK:GCLK -tie_lo SE \
    -min_net_size $::env(LDE_CLOCK_GATE_MIN_FLOPS)
  orfs_dfflibmap {*}$args
}

# Flops kept apart
# opt_merge takes two flops with the same inputs for one flop, and opt_dff replaces a flop without
# reset that only ever loads a constant by that constant. The first turned the requantization
# selects (select_rq, select_q1 and select_q2, 24 flops) into one 10-stage shift register, and
# sign-off's comparison with the RTL, which pairs registers one by one, failed on every register
# behind them. Every opt runs with -keepdc, which leaves flops without an initial value to themselves.
rename opt orfs_opt
proc opt {args} {
  orfs_opt -keepdc {*}$args
}

# Register names of unpacked arrays
# The front end reads an unpacked array such as exponent1[LANES] as a memory. Where one always
# block writes every word, the memory script widens it to a single word, and its flops came out
# named by the bit of the widened word (exponent1[0][5] for the RTL's exponent1[1][0]). The coarse
# section runs here as in the stock script, with the memory script's widening left out
# (memory_share -nowiden, no opt_mem_widen), and maps the memories to flops at its end, so that
# each word keeps its own register, named as in the RTL. Mapping them before the coarse section
# instead cost 1,700 cells in the shard, measured before -keepdc (47,898 against 46,025).
# opt_mem is left out too. It drops a constant bit from every word (bit 0 of a carry-save carry),
# and memory_map then numbers the bits left from 0, so the flop named quad_carry2[0][0] held the
# RTL's quad_carry2[0][1]. The constant bits keep their flops (see -keepdc above).
rename synth orfs_synth
proc synth {args} {
  set run [lindex $args [expr {[lsearch -exact $args -run] + 1}]]
  if {$run eq "fine:"} {
    return [synth_fine {*}$args]
  }
  if {$run ne ":fine" || [lsearch -exact $args -flatten] < 0} {
    return [orfs_synth {*}$args]
  }
  # The begin section, then the coarse section as the stock script runs it, with the memory
  # script's widening steps left out and the memories mapped at its end
  set stock [lreplace $args [lsearch -exact $args -run] [expr {[lsearch -exact $args -run] + 1}] -run :coarse]
  orfs_synth {*}$stock
  foreach command {
    proc check flatten opt_expr opt_clean check {opt -keepdc -nodffe -nosdff} fsm {opt -keepdc}
    wreduce peepopt opt_clean alumacc share {opt -keepdc}
    opt_mem_priority opt_mem_feedback memory_bmux2rom memory_dff opt_clean
    {memory_share -nowiden} opt_clean memory_collect memory_map opt_clean
  } {
    yosys {*}$command
  }
}

# The fine section as the stock script runs it without ABC, with -keepdc on each opt
proc synth_fine {args} {
  if {[lsearch -exact $args -noabc] < 0} {
    error "synth.tcl: the fine section is replayed for -noabc only"
  }
  set techmap {techmap}
  if {[set at [lsearch -exact $args -extra-map]] >= 0} {
    set techmap [list techmap -map +/techmap.v -map [lindex $args [expr {$at + 1}]]]
  }
  foreach command [list {opt -fast -full -keepdc} memory_map {opt -full -keepdc} $techmap {opt -fast -keepdc}] {
    yosys {*}$command
  }
  set check [lreplace $args [lsearch -exact $args -run] [expr {[lsearch -exact $args -run] + 1}] -run check:]
  orfs_synth {*}$check
}

source $::env(SCRIPTS_DIR)/synth.tcl
