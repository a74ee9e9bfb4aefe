# lde_engine after global placement: the spine segments of the scan chains in placement order
source $::env(LDE_ROOT)/scripts/scan_stitch.tcl
