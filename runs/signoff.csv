name,figure,value
vbe_part,bench_pixels_per_cycle,4
vbe_part,bench_window_end_ns,7973.1
vbe_part,bench_window_start_ns,1123.2
vbe_part,cell_area_um2,8036.9
vbe_part,core_area_um2,28529.7
vbe_part,die_area_um2,29268.4
vbe_part,excepted_endpoints,0
vbe_part,exceptions,4
vbe_part,hold_slack_ns,0.002216
vbe_part,period_ns,0.8417
vbe_part,power_mw,59.5306
vbe_part,setup_slack_ns,0.023504
vbe_part,synth_cells,48246
vbe_part,timed_endpoints,43226
vbe_part,wire_length_um,259562
vbe_part_r2,bench_pixels_per_cycle,4
vbe_part_r2,bench_window_end_ns,7973.1
vbe_part_r2,bench_window_start_ns,1123.2
vbe_part_r2,cell_area_um2,7636.87
vbe_part_r2,core_area_um2,27665.1
vbe_part_r2,die_area_um2,28393.9
vbe_part_r2,excepted_endpoints,0
vbe_part_r2,exceptions,4
vbe_part_r2,hold_slack_ns,0.00606
vbe_part_r2,period_ns,0.8417
vbe_part_r2,power_mw,58.3009
vbe_part_r2,setup_slack_ns,0.026418
vbe_part_r2,synth_cells,48246
vbe_part_r2,timed_endpoints,43232
vbe_part_r2,wire_length_um,258465
vbe_top,bench_pixels_per_cycle,4
vbe_top,bench_window_end_ns,7973.1
vbe_top,bench_window_start_ns,1123.2
vbe_top,cell_area_um2,6537.12
vbe_top,core_area_um2,172568
vbe_top,die_area_um2,175115
vbe_top,excepted_endpoints,3666
vbe_top,exceptions,19
vbe_top,hold_slack_ns,0.001866
vbe_top,max_delays_ns,13.3417
vbe_top,period_ns,0.8417
vbe_top,power_mw,268.562
vbe_top,setup_slack_ns,0.010601
vbe_top,synth_cells,29014
vbe_top,timed_endpoints,40835
vbe_top,wire_length_um,342253
vbe_top_eco1,bench_pixels_per_cycle,4
vbe_top_eco1,bench_window_end_ns,7973.1
vbe_top_eco1,bench_window_start_ns,1123.2
vbe_top_eco1,cell_area_um2,6567.12
vbe_top_eco1,core_area_um2,172568
vbe_top_eco1,die_area_um2,175115
vbe_top_eco1,excepted_endpoints,3698
vbe_top_eco1,exceptions,19
vbe_top_eco1,hold_slack_ns,0.002487
vbe_top_eco1,max_delays_ns,13.3417
vbe_top_eco1,period_ns,0.8417
vbe_top_eco1,power_mw,268.646
vbe_top_eco1,setup_slack_ns,0.010596
vbe_top_eco1,synth_cells,28598
vbe_top_eco1,timed_endpoints,40963
vbe_top_eco1,wire_length_um,346163
vbe_top_r2,bench_pixels_per_cycle,4
vbe_top_r2,bench_tready_after_core_reset_ps,13367
vbe_top_r2,bench_tready_after_fabric_reset_ps,23079
vbe_top_r2,bench_window_end_ns,7973.1
vbe_top_r2,bench_window_start_ns,1123.2
vbe_top_r2,cell_area_um2,6006.17
vbe_top_r2,core_area_um2,167956
vbe_top_r2,die_area_um2,170492
vbe_top_r2,excepted_endpoints,3698
vbe_top_r2,exceptions,19
vbe_top_r2,hold_slack_ns,0.001734
vbe_top_r2,max_delays_ns,13.3417
vbe_top_r2,period_ns,0.8417
vbe_top_r2,power_mw,263.09
vbe_top_r2,setup_slack_ns,-0.006706
vbe_top_r2,synth_cells,28806
vbe_top_r2,timed_endpoints,41034
vbe_top_r2,wire_length_um,343360
