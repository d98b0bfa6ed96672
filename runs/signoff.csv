name,figure,value
tsdf_slice,bench_cycles,48188
tsdf_slice,bench_frame1_done_ns,7429
tsdf_slice,bench_last_done_ns,21439
tsdf_slice,bench_paging_read_cycles,11
tsdf_slice,bench_updates_per_kcycle,3508
tsdf_slice,cell_area_um2,5785.3
tsdf_slice,core_area_um2,30326.4
tsdf_slice,die_area_um2,31048.6
tsdf_slice,excepted_endpoints,0
tsdf_slice,exceptions,2
tsdf_slice,hold_slack_ns,0.016328
tsdf_slice,period_ns,1
tsdf_slice,power_mw,58.3631
tsdf_slice,setup_slack_ns,0.026393
tsdf_slice,synth_cells,29920
tsdf_slice,timed_endpoints,29337
tsdf_slice,wire_length_um,453055
tsdf_top,bench_cycles,48188
tsdf_top,bench_frame1_done_ns,7429
tsdf_top,bench_last_done_ns,21439
tsdf_top,bench_paging_read_cycles,11
tsdf_top,bench_updates_per_kcycle,3508
tsdf_top,cell_area_um2,10802.4
tsdf_top,core_area_um2,172253
tsdf_top,die_area_um2,176146
tsdf_top,die_aspect,2.2
tsdf_top,excepted_endpoints,20
tsdf_top,exceptions,3
tsdf_top,hold_slack_ns,0.007849
tsdf_top,period_ns,1
tsdf_top,power_mw,263.855
tsdf_top,setup_slack_ns,0.01058
tsdf_top,synth_cells,52787
tsdf_top,timed_endpoints,49626
tsdf_top,wire_length_um,1.00214e+06
tsdf_top_corridor,bench_cycles,48188
tsdf_top_corridor,bench_frame1_done_ns,7429
tsdf_top_corridor,bench_last_done_ns,21439
tsdf_top_corridor,bench_paging_read_cycles,11
tsdf_top_corridor,bench_updates_per_kcycle,3508
tsdf_top_corridor,cell_area_um2,10802.4
tsdf_top_corridor,core_area_um2,172253
tsdf_top_corridor,die_area_um2,176146
tsdf_top_corridor,die_aspect,2.2
tsdf_top_corridor,excepted_endpoints,20
tsdf_top_corridor,exceptions,3
tsdf_top_corridor,hold_slack_ns,0.002077
tsdf_top_corridor,period_ns,1
tsdf_top_corridor,power_mw,263.855
tsdf_top_corridor,setup_slack_ns,0.01058
tsdf_top_corridor,synth_cells,52787
tsdf_top_corridor,timed_endpoints,49626
tsdf_top_corridor,wire_length_um,1.00216e+06
