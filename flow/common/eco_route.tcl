# ECO: routing of the changed nets, in a session of its own

source $::env(SCRIPTS_DIR)/util.tcl
set_thread_count $::env(NUM_CORES)

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
  read_lef $lef
}
read_def $::env(LDE_ECO_HELD_DEF)
source_env_var_if_exists FASTROUTE_TCL

global_route -verbose

set drt_args {}
append_env_var drt_args dbProcessNode -db_process_node 1
append_env_var drt_args OR_SEED -or_seed 1
append_env_var drt_args OR_K -or_k 1
append_env_var drt_args VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
append_env_var drt_args VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
append_env_var drt_args DISABLE_VIA_GEN -disable_via_gen 0
append_env_var drt_args REPAIR_PDN_VIA_LAYER -repair_pdn_vias 1
append_env_var drt_args DETAILED_ROUTE_END_ITERATION -droute_end_iter 1
detailed_route -output_drc $::env(LDE_ECO_DRC_REPORT) -verbose 1 {*}$drt_args
puts "eco_route: [drt::detailed_route_num_drvs] routing violations"

write_def $::env(LDE_ECO_ROUTED_DEF)
