name,figure,value
scd,bench_beats_per_kcycle,1000
scd,bench_busy_end_ns,59217
scd,bench_busy_start_ns,14655
scd,bench_idle_end_ns,96336
scd,bench_idle_start_ns,78946
scd,bench_latency_cycles,18
scd,cell_area_um2,637439
scd,core_area_um2,3.65532e+06
scd,die_area_um2,3.76316e+06
scd,excepted_endpoints,4064
scd,exceptions,12
scd,hold_slack_ns,0.101829
scd,max_delays_ns,8.695
scd,period_ns,8.695
scd,power_mw,48.2744
scd,setup_slack_ns,0.864339
scd,synth_cells,23148
scd,timed_endpoints,40282
scd,wire_length_um,2.65188e+06
scd-eco,bench_beats_per_kcycle,1000
scd-eco,bench_busy_end_ns,59217
scd-eco,bench_busy_start_ns,14655
scd-eco,bench_idle_end_ns,96336
scd-eco,bench_idle_start_ns,78946
scd-eco,bench_latency_cycles,18
scd-eco,cell_area_um2,637439
scd-eco,core_area_um2,3.65532e+06
scd-eco,die_area_um2,3.76316e+06
scd-eco,excepted_endpoints,4064
scd-eco,exceptions,12
scd-eco,hold_slack_ns,0.101829
scd-eco,max_delays_ns,8.695
scd-eco,period_ns,8.695
scd-eco,power_mw,48.2802
scd-eco,setup_slack_ns,0.864339
scd-eco,synth_cells,23084
scd-eco,timed_endpoints,40282
scd-eco,wire_length_um,2.65251e+06
