name,figure,value
tsc,bench_frames_per_cycle,1
tsc,bench_latency_cycles,6
tsc,bench_tap_update_cycles,5
tsc,cell_area_um2,401825
tsc,core_area_um2,4.58893e+06
tsc,die_area_um2,4.68206e+06
tsc,excepted_endpoints,436
tsc,exceptions,18
tsc,hold_slack_ns,0.083807
tsc,max_delays_ns,10
tsc,period_ns,13.33
tsc,power_mw,77.5536
tsc,setup_slack_ns,0.93676
tsc,synth_cells,24601
tsc,timed_endpoints,23402
tsc,wire_length_um,2.87294e+06
tsc_eco,bench_frames_per_cycle,1
tsc_eco,bench_latency_cycles,6
tsc_eco,bench_tap_update_cycles,5
tsc_eco,cell_area_um2,402337
tsc_eco,cells_changed,141
tsc_eco,core_area_um2,4.58893e+06
tsc_eco,die_area_um2,4.68206e+06
tsc_eco,excepted_endpoints,436
tsc_eco,exceptions,18
tsc_eco,hold_slack_ns,0.083923
tsc_eco,max_delays_ns,10
tsc_eco,period_ns,13.33
tsc_eco,power_mw,78.235
tsc_eco,setup_slack_ns,0.93676
tsc_eco,synth_cells,24601
tsc_eco,timed_endpoints,23402
tsc_eco,wire_length_um,2.94388e+06
