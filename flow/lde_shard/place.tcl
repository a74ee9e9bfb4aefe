# lde_shard after global placement: scan chains in placement order
source $::env(LDE_ROOT)/scripts/scan_stitch.tcl
