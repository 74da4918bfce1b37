name,figure,value
rau,bench_lanes,16
rau,bench_masked_step_cycles,256
rau,bench_step_cycles,16384
rau,cell_area_um2,9948.71
rau,core_area_um2,40631.3
rau,die_area_um2,41559.5
rau,excepted_endpoints,0
rau,exceptions,3
rau,hold_slack_ns,0.00689
rau,period_ns,0.943
rau,power_mw,25.5879
rau,setup_slack_ns,0.056425
rau,step_time_ratio,1
rau,synth_cells,51007
rau,timed_endpoints,75401
rau,wire_length_um,412522
