name,figure,value
tsc,bench_frames_per_cycle,1
tsc,bench_latency_cycles,6
tsc,bench_tap_update_cycles,5
tsc,cell_area_um2,437912
tsc,core_area_um2,4.58893e+06
tsc,die_area_um2,4.68206e+06
tsc,excepted_endpoints,440
tsc,exceptions,18
tsc,hold_slack_ns,0.08457
tsc,max_delays_ns,10
tsc,period_ns,13.33
tsc,power_mw,83.1743
tsc,setup_slack_ns,1.02542
tsc,synth_cells,26330
tsc,timed_endpoints,23646
tsc,wire_length_um,3.36725e+06
tsc_100,bench_frames_per_cycle,1
tsc_100,bench_latency_cycles,6
tsc_100,bench_tap_update_cycles,5
tsc_100,cell_area_um2,436768
tsc_100,core_area_um2,4.58893e+06
tsc_100,die_area_um2,4.68206e+06
tsc_100,excepted_endpoints,440
tsc_100,exceptions,18
tsc_100,hold_slack_ns,0.095865
tsc_100,max_delays_ns,8
tsc_100,period_ns,10
tsc_100,power_mw,95.806
tsc_100,setup_slack_ns,0.109316
tsc_100,synth_cells,29426
tsc_100,timed_endpoints,23618
tsc_100,wire_length_um,3.38564e+06
tsc_eco,bench_frames_per_cycle,1
tsc_eco,bench_latency_cycles,6
tsc_eco,bench_tap_update_cycles,5
tsc_eco,cell_area_um2,438405
tsc_eco,cells_changed,136
tsc_eco,core_area_um2,4.58893e+06
tsc_eco,die_area_um2,4.68206e+06
tsc_eco,excepted_endpoints,440
tsc_eco,exceptions,18
tsc_eco,hold_slack_ns,0.085045
tsc_eco,max_delays_ns,10
tsc_eco,period_ns,13.33
tsc_eco,power_mw,83.8549
tsc_eco,setup_slack_ns,-0.309234
tsc_eco,synth_cells,26503
tsc_eco,timed_endpoints,23648
tsc_eco,wire_length_um,3.44382e+06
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
