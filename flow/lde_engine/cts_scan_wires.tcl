# lde_engine clock tree with the scan ports' repeaters built first (ENGINE_SCAN_WIRES=1)
source $::env(LDE_ROOT)/flow/lde_engine/scan_wires.tcl
source $::env(LDE_ROOT)/flow/lde_engine/cts.tcl
