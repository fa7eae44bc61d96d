# Repair after routing, run alone on the routed database

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_2_route.odb 5_1_grt.sdc
set_propagated_clock [all_clocks]

# Route with the arguments of the flow's detailed routing step
set ::all_args [list -output_drc $::env(REPORTS_DIR)/5_route_repair_drc.rpt \
  -output_maze $::env(RESULTS_DIR)/maze_repair.log -verbose 1 -drc_report_iter_step 5]
source $::env(MST_ROOT)/flow/eco_repair.tcl
write_db $::env(RESULTS_DIR)/5_2_route_repair.odb
