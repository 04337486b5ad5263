name,figure,value
capim_td-base,batches_per_kcycle_per_lane,932
capim_td-base,bench_batches_per_kcycle,2796
capim_td-base,bench_first_batch_cycles,12
capim_td-base,bench_lanes,3
capim_td-base,cell_area_um2,20697.1
capim_td-base,core_area_um2,43268.3
capim_td-base,die_area_um2,45109.8
capim_td-base,excepted_endpoints,252
capim_td-base,exceptions,18
capim_td-base,hold_slack_ns,-0.006628
capim_td-base,max_delays_ns,1.0666
capim_td-base,period_ns,1.0666
capim_td-base,power_mw,156.765
capim_td-base,setup_slack_ns,-0.047479
capim_td-base,synth_cells,121585
capim_td-base,timed_endpoints,98824
capim_td-base,wire_length_um,1.4537e+06
