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
