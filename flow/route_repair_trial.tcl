# Repair after routing, run alone on the routed database

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_2_route.odb 5_1_grt.sdc
set_propagated_clock [all_clocks]

# Extract the routed wires in a session of their own
# extract_parasitics rewrites every routed net's wire in place as ordered
# paths of several vias each. The detailed router reads such a path back with
# the segments after its second via on the wrong layer, which gave 577,338
# markers after the first quarter of pass 0 on R4, so the repair session
# loads the routed database untouched and reads the SPEF.
set ::env(MST_ECO_SPEF) $::env(RESULTS_DIR)/5_2_route_repair.spef
if {$::env(MST_ECO_STEP) eq "extract"} {
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $::env(MST_ECO_SPEF)
  exit
}

# Route with the arguments of the flow's detailed routing step
set ::all_args [list -output_drc $::env(REPORTS_DIR)/5_route_repair_drc.rpt \
  -output_maze $::env(RESULTS_DIR)/maze_repair.log]
append_env_var ::all_args dbProcessNode -db_process_node 1
append_env_var ::all_args OR_SEED -or_seed 1
append_env_var ::all_args OR_K -or_k 1
append_env_var ::all_args VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
append_env_var ::all_args VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
append_env_var ::all_args DISABLE_VIA_GEN -disable_via_gen 0
append_env_var ::all_args REPAIR_PDN_VIA_LAYER -repair_pdn_vias 1
append_env_var ::all_args DETAILED_ROUTE_END_ITERATION -droute_end_iter 1
lappend ::all_args -verbose 1 -drc_report_iter_step 5
source $::env(MST_ROOT)/flow/eco_repair.tcl
write_db $::env(RESULTS_DIR)/5_2_route_repair.odb
