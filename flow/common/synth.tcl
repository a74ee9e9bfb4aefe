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
# block writes every word, the coarse pass widens it to a single word, and its flops came out named
# by the bit of the widened word (exponent1[0][5] for the RTL's exponent1[1][0]). Every memory is
# mapped to flops before the first synth pass, after the steps of the coarse pass's memory script
# but its widening, so that each word keeps its own register, named as in the RTL.
rename synth orfs_synth
set lde_memories_mapped 0
proc synth {args} {
  if {!$::lde_memories_mapped} {
    yosys proc
    yosys opt_mem
    yosys opt_mem_priority
    yosys opt_mem_feedback
    yosys memory_bmux2rom
    yosys memory_dff
    yosys opt_clean
    yosys memory_share
    yosys memory_collect
    yosys memory_map
    yosys opt_clean
    set ::lde_memories_mapped 1
  }
  orfs_synth {*}$args
}

source $::env(SCRIPTS_DIR)/synth.tcl
