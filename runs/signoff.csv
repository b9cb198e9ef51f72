name,figure,value
tsc,bench_frames_per_cycle,1
tsc,bench_latency_cycles,6
tsc,bench_tap_update_cycles,7
tsc,cell_area_um2,423640
tsc,core_area_um2,4.58893e+06
tsc,die_area_um2,4.68206e+06
tsc,excepted_endpoints,880
tsc,exceptions,20
tsc,hold_slack_ns,0.08277
tsc,max_delays_ns,10
tsc,multicycles,3
tsc,period_ns,13.33
tsc,power_mw,76.093
tsc,setup_slack_ns,1.1322
tsc,synth_cells,25870
tsc,timed_endpoints,21246
tsc,wire_length_um,3.20462e+06
tsc_100,bench_frames_per_cycle,1
tsc_100,bench_latency_cycles,6
tsc_100,bench_tap_update_cycles,7
tsc_100,cell_area_um2,426597
tsc_100,core_area_um2,4.58893e+06
tsc_100,die_area_um2,4.68206e+06
tsc_100,excepted_endpoints,892
tsc_100,exceptions,20
tsc_100,hold_slack_ns,0.061103
tsc_100,max_delays_ns,8
tsc_100,multicycles,3
tsc_100,period_ns,10
tsc_100,power_mw,93.1793
tsc_100,setup_slack_ns,0.202768
tsc_100,synth_cells,28179
tsc_100,timed_endpoints,21266
tsc_100,wire_length_um,3.52629e+06
tsc_eco,bench_frames_per_cycle,1
tsc_eco,bench_latency_cycles,6
tsc_eco,bench_tap_update_cycles,7
tsc_eco,cell_area_um2,424370
tsc_eco,cells_changed,141
tsc_eco,core_area_um2,4.58893e+06
tsc_eco,die_area_um2,4.68206e+06
tsc_eco,excepted_endpoints,880
tsc_eco,exceptions,20
tsc_eco,hold_slack_ns,0.067013
tsc_eco,max_delays_ns,10
tsc_eco,multicycles,3
tsc_eco,period_ns,13.33
tsc_eco,power_mw,76.9474
tsc_eco,setup_slack_ns,0.909891
tsc_eco,synth_cells,26149
tsc_eco,timed_endpoints,21248
tsc_eco,wire_length_um,3.29173e+06
tsc_m1,bench_frames_per_cycle,1
tsc_m1,bench_latency_cycles,6
tsc_m1,bench_tap_update_cycles,7
tsc_m1,cell_area_um2,423640
tsc_m1,cells_changed,0
tsc_m1,core_area_um2,4.58893e+06
tsc_m1,die_area_um2,4.68206e+06
tsc_m1,excepted_endpoints,880
tsc_m1,exceptions,20
tsc_m1,hold_slack_ns,0.06694
tsc_m1,max_delays_ns,10
tsc_m1,multicycles,3
tsc_m1,period_ns,13.33
tsc_m1,power_mw,76.1056
tsc_m1,setup_slack_ns,0.910109
tsc_m1,synth_cells,26149
tsc_m1,timed_endpoints,21248
tsc_m1,wire_length_um,3.21023e+06
