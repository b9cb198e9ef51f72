name,figure,value
tsc,bench_frames_per_cycle,1
tsc,bench_latency_cycles,6
tsc,bench_tap_update_cycles,5
tsc,cell_area_um2,401676
tsc,core_area_um2,4.58893e+06
tsc,die_area_um2,4.68206e+06
tsc,excepted_endpoints,432
tsc,exceptions,18
tsc,hold_slack_ns,0.103642
tsc,max_delays_ns,10
tsc,period_ns,13.33
tsc,power_mw,77.7892
tsc,setup_slack_ns,1.18216
tsc,synth_cells,24601
tsc,timed_endpoints,23610
tsc,wire_length_um,2.9726e+06
tsc_100,bench_frames_per_cycle,1
tsc_100,bench_latency_cycles,6
tsc_100,bench_tap_update_cycles,5
tsc_100,cell_area_um2,421724
tsc_100,core_area_um2,4.58893e+06
tsc_100,die_area_um2,4.68206e+06
tsc_100,excepted_endpoints,440
tsc_100,exceptions,18
tsc_100,hold_slack_ns,0.083814
tsc_100,max_delays_ns,8
tsc_100,period_ns,10
tsc_100,power_mw,97.4105
tsc_100,setup_slack_ns,0.208432
tsc_100,synth_cells,26187
tsc_100,timed_endpoints,23674
tsc_100,wire_length_um,3.35995e+06
tsc_eco,bench_frames_per_cycle,1
tsc_eco,bench_latency_cycles,6
tsc_eco,bench_tap_update_cycles,5
tsc_eco,cell_area_um2,402197
tsc_eco,cells_changed,130
tsc_eco,core_area_um2,4.58893e+06
tsc_eco,die_area_um2,4.68206e+06
tsc_eco,excepted_endpoints,432
tsc_eco,exceptions,18
tsc_eco,hold_slack_ns,0.103642
tsc_eco,max_delays_ns,10
tsc_eco,period_ns,13.33
tsc_eco,power_mw,78.4564
tsc_eco,setup_slack_ns,0.66344
tsc_eco,synth_cells,24750
tsc_eco,timed_endpoints,23612
tsc_eco,wire_length_um,3.04699e+06
tsc_m1,bench_frames_per_cycle,1
tsc_m1,bench_latency_cycles,6
tsc_m1,bench_tap_update_cycles,5
tsc_m1,cell_area_um2,401676
tsc_m1,cells_changed,0
tsc_m1,core_area_um2,4.58893e+06
tsc_m1,die_area_um2,4.68206e+06
tsc_m1,excepted_endpoints,432
tsc_m1,exceptions,18
tsc_m1,hold_slack_ns,0.103642
tsc_m1,max_delays_ns,10
tsc_m1,period_ns,13.33
tsc_m1,power_mw,77.8005
tsc_m1,setup_slack_ns,0.665206
tsc_m1,synth_cells,24750
tsc_m1,timed_endpoints,23612
tsc_m1,wire_length_um,2.97745e+06
