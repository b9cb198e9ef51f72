name,figure,value
tsc,bench_frames_per_cycle,1
tsc,bench_latency_cycles,6
tsc,bench_tap_update_cycles,5
tsc,cell_area_um2,406004
tsc,core_area_um2,4.58893e+06
tsc,die_area_um2,4.68206e+06
tsc,excepted_endpoints,440
tsc,exceptions,18
tsc,hold_slack_ns,0.091701
tsc,max_delays_ns,10
tsc,period_ns,13.33
tsc,power_mw,77.3402
tsc,setup_slack_ns,0.597068
tsc,synth_cells,24601
tsc,timed_endpoints,23562
tsc,wire_length_um,2.94641e+06
tsc_eco,bench_frames_per_cycle,1
tsc_eco,bench_latency_cycles,6
tsc_eco,bench_tap_update_cycles,5
tsc_eco,cell_area_um2,406515
tsc_eco,cells_changed,128
tsc_eco,core_area_um2,4.58893e+06
tsc_eco,die_area_um2,4.68206e+06
tsc_eco,excepted_endpoints,440
tsc_eco,exceptions,18
tsc_eco,hold_slack_ns,0.092562
tsc_eco,max_delays_ns,10
tsc_eco,period_ns,13.33
tsc_eco,power_mw,77.9972
tsc_eco,setup_slack_ns,0.597219
tsc_eco,synth_cells,24741
tsc_eco,timed_endpoints,23564
tsc_eco,wire_length_um,3.02055e+06
tsc_m1,bench_frames_per_cycle,1
tsc_m1,bench_latency_cycles,6
tsc_m1,bench_tap_update_cycles,5
tsc_m1,cell_area_um2,406004
tsc_m1,cells_changed,0
tsc_m1,core_area_um2,4.58893e+06
tsc_m1,die_area_um2,4.68206e+06
tsc_m1,excepted_endpoints,440
tsc_m1,exceptions,18
tsc_m1,hold_slack_ns,0.092811
tsc_m1,max_delays_ns,10
tsc_m1,period_ns,13.33
tsc_m1,power_mw,77.3515
tsc_m1,setup_slack_ns,0.597155
tsc_m1,synth_cells,24741
tsc_m1,timed_endpoints,23564
tsc_m1,wire_length_um,2.95056e+06
