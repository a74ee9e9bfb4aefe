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

# Register names of unpacked arrays
# The front end reads an unpacked array such as exponent1[LANES] as a memory. Where one always
# block writes every word, the memory script widens it to a single word, and its flops came out
# named by the bit of the widened word (exponent1[0][5] for the RTL's exponent1[1][0]). The coarse
# section runs here as in the stock script, with the memory script's widening left out
# (memory_share -nowiden, no opt_mem_widen), and maps the memories to flops at its end, so that
# each word keeps its own register, named as in the RTL. Mapping them before the coarse section
# instead cost 1,700 cells in the shard (47,898 against 46,025).
rename synth orfs_synth
proc synth {args} {
  set run [lindex $args [expr {[lsearch -exact $args -run] + 1}]]
  if {$run ne ":fine" || [lsearch -exact $args -flatten] < 0} {
    return [orfs_synth {*}$args]
  }
  # The begin section, then the coarse section as the stock script runs it, with the memory
  # script's widening steps left out and the memories mapped at its end
  set stock [lreplace $args [lsearch -exact $args -run] [expr {[lsearch -exact $args -run] + 1}] -run :coarse]
  orfs_synth {*}$stock
  foreach command {
    proc check flatten opt_expr opt_clean check {opt -nodffe -nosdff} fsm opt wreduce peepopt
    opt_clean alumacc share opt
    opt_mem opt_mem_priority opt_mem_feedback memory_bmux2rom memory_dff opt_clean
    {memory_share -nowiden} opt_clean memory_collect memory_map opt_clean
  } {
    yosys {*}$command
  }
}

source $::env(SCRIPTS_DIR)/synth.tcl
