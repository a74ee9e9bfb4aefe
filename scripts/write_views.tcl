# Timing views of a level for the level above: one Liberty model for the one corner loaded in
# this session, and the abstract LEF. Run through the ORFS 'run' target with CORNERS set to that
# corner alone, because with several corners loaded every model gets the slow clock-to-output.
source $::env(SCRIPTS_DIR)/util.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(LDE_VIEW_DB)
set corner $::env(CORNERS)
set stage [string index [file tail $::env(LDE_VIEW_DB)] 0]

# Constraints without port drivers, because write_timing_model adds the driver's delay to every arc
set ::lde_timing_views 1
if {$stage >= 4} {
  set ::clock_tree_built 1
}
read_sdc $::env(LDE_VIEW_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
set spef [file rootname $::env(LDE_VIEW_DB)].spef
if {[file exists $spef]} {
  read_spef $spef
} else {
  estimate_parasitics -placement
}
if {$stage >= 4} {
  set_propagated_clock [all_clocks]
}

# The model holds the block's own insertion delay, not the source latency
set_clock_latency -source 0 [all_clocks]
set design [[ord::get_db_block] getName]
write_timing_model -scene $corner -library_name ${design}_$corner \
  $::env(LDE_VIEW_DIR)/${design}_$corner.lib
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $::env(LDE_VIEW_DIR)/$design.lef
}
