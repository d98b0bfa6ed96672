name,figure,value
tsdf_slice,bench_cycles,61070
tsdf_slice,bench_frame1_done_ns,11737
tsdf_slice,bench_last_done_ns,34321
tsdf_slice,bench_paging_read_cycles,11
tsdf_slice,bench_updates_per_kcycle,2176
tsdf_slice,cell_area_um2,5785.3
tsdf_slice,core_area_um2,30326.4
tsdf_slice,die_area_um2,31048.6
tsdf_slice,excepted_endpoints,0
tsdf_slice,exceptions,2
tsdf_slice,hold_slack_ns,0.016328
tsdf_slice,period_ns,1
tsdf_slice,power_mw,57.4344
tsdf_slice,setup_slack_ns,0.026393
tsdf_slice,synth_cells,29920
tsdf_slice,timed_endpoints,29238
tsdf_slice,wire_length_um,453055
