name,figure,value
rau,bench_lanes,16
rau,bench_masked_step_cycles,256
rau,bench_step_cycles,16384
rau,cell_area_um2,10065.2
rau,core_area_um2,40631.3
rau,die_area_um2,41559.5
rau,excepted_endpoints,0
rau,exceptions,3
rau,hold_slack_ns,0.010032
rau,period_ns,0.943
rau,power_mw,25.5259
rau,setup_slack_ns,0.066704
rau,step_time_ratio,1
rau,synth_cells,51442
rau,timed_endpoints,75819
rau,wire_length_um,422332
rau_1200,bench_lanes,16
rau_1200,bench_masked_step_cycles,256
rau_1200,bench_step_cycles,16384
rau_1200,cell_area_um2,10177.6
rau_1200,core_area_um2,40631.3
rau_1200,die_area_um2,41559.5
rau_1200,excepted_endpoints,0
rau_1200,exceptions,3
rau_1200,hold_slack_ns,0.005868
rau_1200,period_ns,0.833
rau_1200,power_mw,27.9257
rau_1200,setup_slack_ns,0.024018
rau_1200,step_time_ratio,1
rau_1200,synth_cells,51304
rau_1200,timed_endpoints,75826
rau_1200,wire_length_um,420023
rau_compact,bench_lanes,16
rau_compact,bench_masked_step_cycles,256
rau_compact,bench_step_cycles,16384
rau_compact,cell_area_um2,10105.3
rau_compact,core_area_um2,32310.1
rau_compact,die_area_um2,33138.2
rau_compact,excepted_endpoints,0
rau_compact,exceptions,3
rau_compact,hold_slack_ns,0.00795
rau_compact,period_ns,0.943
rau_compact,power_mw,25.3636
rau_compact,setup_slack_ns,0.067552
rau_compact,step_time_ratio,1
rau_compact,synth_cells,51497
rau_compact,timed_endpoints,76021
rau_compact,wire_length_um,449922
rau_eco,bench_lanes,16
rau_eco,bench_masked_step_cycles,256
rau_eco,bench_step_cycles,16384
rau_eco,cell_area_um2,10070.3
rau_eco,core_area_um2,40631.3
rau_eco,die_area_um2,41559.5
rau_eco,eco_cells_changed,61
rau_eco,excepted_endpoints,0
rau_eco,exceptions,3
rau_eco,hold_slack_ns,0.010025
rau_eco,period_ns,0.943
rau_eco,power_mw,25.5287
rau_eco,setup_slack_ns,0.066693
rau_eco,step_time_ratio,1
rau_eco,synth_cells,51595
rau_eco,timed_endpoints,75826
rau_eco,wire_length_um,423114
