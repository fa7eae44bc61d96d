name,figure,value
mst,bench_lane_slots_per_ready_kcycle,1000
mst,cell_area_um2,8511.54
mst,core_area_um2,19102.4
mst,die_area_um2,20348.1
mst,excepted_endpoints,196
mst,exceptions,14
mst,hold_slack_ns,0.007221
mst,max_delays_ns,1
mst,period_ns,1
mst,power_mw,43.7552
mst,setup_slack_ns,0.016469
mst,synth_cells,46626
mst,timed_endpoints,46548
mst,wire_length_um,368020
