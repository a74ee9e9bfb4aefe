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

source $::env(SCRIPTS_DIR)/synth.tcl
