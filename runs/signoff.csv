name,figure,value
rau,bench_lanes,16
rau,bench_masked_step_cycles,256
rau,bench_step_cycles,16384
rau,cell_area_um2,10049.5
rau,core_area_um2,40631.3
rau,die_area_um2,41559.5
rau,excepted_endpoints,0
rau,exceptions,3
rau,hold_slack_ns,0.009459
rau,period_ns,0.943
rau,power_mw,28.3281
rau,setup_slack_ns,0.057096
rau,step_time_ratio,1
rau,synth_cells,50842
rau,timed_endpoints,75266
rau,wire_length_um,391176
