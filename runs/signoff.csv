name,figure,value
mst,bench_lane_slots_per_ready_kcycle,1000
mst,cell_area_um2,7990.31
mst,core_area_um2,19102.4
mst,die_area_um2,20348.1
mst,excepted_endpoints,196
mst,exceptions,14
mst,hold_slack_ns,0.005713
mst,max_delays_ns,1
mst,period_ns,1
mst,power_mw,43.1959
mst,setup_slack_ns,0.042153
mst,synth_cells,46626
mst,timed_endpoints,46548
mst,wire_length_um,380374
mst_eco,bench_lane_slots_per_ready_kcycle,1000
mst_eco,cell_area_um2,7995.93
mst_eco,cells_moved_or_resized,0
mst_eco,core_area_um2,19102.4
mst_eco,die_area_um2,20348.1
mst_eco,excepted_endpoints,196
mst_eco,exceptions,14
mst_eco,hold_slack_ns,0.005492
mst_eco,max_delays_ns,1
mst_eco,period_ns,1
mst_eco,power_mw,43.211
mst_eco,setup_slack_ns,0.0379
mst_eco,synth_cells,46440
mst_eco,timed_endpoints,46564
mst_eco,wire_length_um,381158
