name,figure,value
tsc,bench_frames_per_cycle,1
tsc,bench_latency_cycles,6
tsc,bench_tap_update_cycles,5
tsc,cell_area_um2,401631
tsc,core_area_um2,4.58893e+06
tsc,die_area_um2,4.68178e+06
tsc,excepted_endpoints,432
tsc,exceptions,18
tsc,hold_slack_ns,0.081174
tsc,max_delays_ns,10
tsc,period_ns,13.33
tsc,power_mw,109.819
tsc,setup_slack_ns,1.26256
tsc,synth_cells,24681
tsc,timed_endpoints,23370
tsc,wire_length_um,2.91655e+06
tsc_eco,bench_frames_per_cycle,1
tsc_eco,bench_latency_cycles,6
tsc_eco,bench_tap_update_cycles,5
tsc_eco,cell_area_um2,402236
tsc_eco,cells_changed,150
tsc_eco,core_area_um2,4.58893e+06
tsc_eco,die_area_um2,4.68178e+06
tsc_eco,excepted_endpoints,432
tsc_eco,exceptions,18
tsc_eco,hold_slack_ns,0.081178
tsc_eco,max_delays_ns,10
tsc_eco,period_ns,13.33
tsc_eco,power_mw,110.538
tsc_eco,setup_slack_ns,1.26256
tsc_eco,synth_cells,24681
tsc_eco,timed_endpoints,23370
tsc_eco,wire_length_um,2.99008e+06
