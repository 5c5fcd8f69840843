name,figure,value
scd,bench_beats_per_kcycle,1000
scd,bench_busy_end_ns,59183
scd,bench_busy_start_ns,14621
scd,bench_idle_end_ns,96301
scd,bench_idle_start_ns,78911
scd,bench_latency_cycles,18
scd,cell_area_um2,610212
scd,core_area_um2,3.65532e+06
scd,die_area_um2,3.76316e+06
scd,excepted_endpoints,4098
scd,exceptions,12
scd,hold_slack_ns,0.047449
scd,max_delays_ns,8.695
scd,period_ns,8.695
scd,power_mw,47.9092
scd,setup_slack_ns,1.48481
scd,synth_cells,23341
scd,timed_endpoints,40439
scd,wire_length_um,2.56075e+06
scd-130,bench_beats_per_kcycle,1000
scd-130,bench_busy_end_ns,59183
scd-130,bench_busy_start_ns,14621
scd-130,bench_idle_end_ns,96301
scd-130,bench_idle_start_ns,78911
scd-130,bench_latency_cycles,18
scd-130,cell_area_um2,610212
scd-130,core_area_um2,3.65532e+06
scd-130,die_area_um2,3.76316e+06
scd-130,excepted_endpoints,4098
scd-130,exceptions,12
scd-130,hold_slack_ns,0.047449
scd-130,max_delays_ns,7.692
scd-130,period_ns,7.692
scd-130,power_mw,53.9598
scd-130,setup_slack_ns,0.481807
scd-130,synth_cells,23341
scd-130,timed_endpoints,40439
scd-130,wire_length_um,2.56075e+06
scd-compact,bench_beats_per_kcycle,1000
scd-compact,bench_busy_end_ns,59183
scd-compact,bench_busy_start_ns,14621
scd-compact,bench_idle_end_ns,96301
scd-compact,bench_idle_start_ns,78911
scd-compact,bench_latency_cycles,18
scd-compact,cell_area_um2,598431
scd-compact,core_area_um2,3.22919e+06
scd-compact,die_area_um2,3.32774e+06
scd-compact,excepted_endpoints,4098
scd-compact,exceptions,12
scd-compact,hold_slack_ns,0.026407
scd-compact,max_delays_ns,8.695
scd-compact,period_ns,8.695
scd-compact,power_mw,47.4811
scd-compact,setup_slack_ns,1.36871
scd-compact,synth_cells,23341
scd-compact,timed_endpoints,40439
scd-compact,wire_length_um,2.43514e+06
scd-compact-130,bench_beats_per_kcycle,1000
scd-compact-130,bench_busy_end_ns,59183
scd-compact-130,bench_busy_start_ns,14621
scd-compact-130,bench_idle_end_ns,96301
scd-compact-130,bench_idle_start_ns,78911
scd-compact-130,bench_latency_cycles,18
scd-compact-130,cell_area_um2,598431
scd-compact-130,core_area_um2,3.22919e+06
scd-compact-130,die_area_um2,3.32774e+06
scd-compact-130,excepted_endpoints,4098
scd-compact-130,exceptions,12
scd-compact-130,hold_slack_ns,0.026407
scd-compact-130,max_delays_ns,7.692
scd-compact-130,period_ns,7.692
scd-compact-130,power_mw,53.497
scd-compact-130,setup_slack_ns,0.365707
scd-compact-130,synth_cells,23341
scd-compact-130,timed_endpoints,40439
scd-compact-130,wire_length_um,2.43514e+06
scd-compact-eco,bench_beats_per_kcycle,1000
scd-compact-eco,bench_busy_end_ns,59183
scd-compact-eco,bench_busy_start_ns,14621
scd-compact-eco,bench_idle_end_ns,96301
scd-compact-eco,bench_idle_start_ns,78911
scd-compact-eco,bench_latency_cycles,18
scd-compact-eco,cell_area_um2,600429
scd-compact-eco,core_area_um2,3.22778e+06
scd-compact-eco,die_area_um2,3.32774e+06
scd-compact-eco,excepted_endpoints,4064
scd-compact-eco,exceptions,12
scd-compact-eco,hold_slack_ns,0.039961
scd-compact-eco,max_delays_ns,8.695
scd-compact-eco,period_ns,8.695
scd-compact-eco,power_mw,47.4368
scd-compact-eco,setup_slack_ns,1.27135
scd-compact-eco,synth_cells,23278
scd-compact-eco,timed_endpoints,40282
scd-compact-eco,wire_length_um,2.44906e+06
scd-compact-eco-130,bench_beats_per_kcycle,1000
scd-compact-eco-130,bench_busy_end_ns,59183
scd-compact-eco-130,bench_busy_start_ns,14621
scd-compact-eco-130,bench_idle_end_ns,96301
scd-compact-eco-130,bench_idle_start_ns,78911
scd-compact-eco-130,bench_latency_cycles,18
scd-compact-eco-130,cell_area_um2,600429
scd-compact-eco-130,core_area_um2,3.22778e+06
scd-compact-eco-130,die_area_um2,3.32774e+06
scd-compact-eco-130,excepted_endpoints,4064
scd-compact-eco-130,exceptions,12
scd-compact-eco-130,hold_slack_ns,0.039961
scd-compact-eco-130,max_delays_ns,7.692
scd-compact-eco-130,period_ns,7.692
scd-compact-eco-130,power_mw,53.4431
scd-compact-eco-130,setup_slack_ns,0.268346
scd-compact-eco-130,synth_cells,23278
scd-compact-eco-130,timed_endpoints,40282
scd-compact-eco-130,wire_length_um,2.44906e+06
scd-compact-fulldeck,bench_beats_per_kcycle,1000
scd-compact-fulldeck,bench_busy_end_ns,59183
scd-compact-fulldeck,bench_busy_start_ns,14621
scd-compact-fulldeck,bench_idle_end_ns,96301
scd-compact-fulldeck,bench_idle_start_ns,78911
scd-compact-fulldeck,bench_latency_cycles,18
scd-compact-fulldeck,cell_area_um2,598431
scd-compact-fulldeck,core_area_um2,3.22919e+06
scd-compact-fulldeck,die_area_um2,3.32774e+06
scd-compact-fulldeck,excepted_endpoints,4098
scd-compact-fulldeck,exceptions,12
scd-compact-fulldeck,hold_slack_ns,0.026407
scd-compact-fulldeck,max_delays_ns,8.695
scd-compact-fulldeck,period_ns,8.695
scd-compact-fulldeck,power_mw,47.4811
scd-compact-fulldeck,setup_slack_ns,1.36871
scd-compact-fulldeck,synth_cells,23341
scd-compact-fulldeck,timed_endpoints,40439
scd-compact-fulldeck,wire_length_um,2.43514e+06
scd-eco,bench_beats_per_kcycle,1000
scd-eco,bench_busy_end_ns,59183
scd-eco,bench_busy_start_ns,14621
scd-eco,bench_idle_end_ns,96301
scd-eco,bench_idle_start_ns,78911
scd-eco,bench_latency_cycles,18
scd-eco,cell_area_um2,602305
scd-eco,core_area_um2,3.65532e+06
scd-eco,die_area_um2,3.76316e+06
scd-eco,excepted_endpoints,4064
scd-eco,exceptions,12
scd-eco,hold_slack_ns,0.052555
scd-eco,max_delays_ns,8.695
scd-eco,period_ns,8.695
scd-eco,power_mw,47.2068
scd-eco,setup_slack_ns,1.4274
scd-eco,synth_cells,23278
scd-eco,timed_endpoints,40282
scd-eco,wire_length_um,2.57706e+06
scd-eco-130,bench_beats_per_kcycle,1000
scd-eco-130,bench_busy_end_ns,59183
scd-eco-130,bench_busy_start_ns,14621
scd-eco-130,bench_idle_end_ns,96301
scd-eco-130,bench_idle_start_ns,78911
scd-eco-130,bench_latency_cycles,18
scd-eco-130,cell_area_um2,602305
scd-eco-130,core_area_um2,3.65532e+06
scd-eco-130,die_area_um2,3.76316e+06
scd-eco-130,excepted_endpoints,4064
scd-eco-130,exceptions,12
scd-eco-130,hold_slack_ns,0.052555
scd-eco-130,max_delays_ns,7.692
scd-eco-130,period_ns,7.692
scd-eco-130,power_mw,53.1717
scd-eco-130,setup_slack_ns,0.424404
scd-eco-130,synth_cells,23278
scd-eco-130,timed_endpoints,40282
scd-eco-130,wire_length_um,2.57706e+06
scd-fulldeck,bench_beats_per_kcycle,1000
scd-fulldeck,bench_busy_end_ns,59183
scd-fulldeck,bench_busy_start_ns,14621
scd-fulldeck,bench_idle_end_ns,96301
scd-fulldeck,bench_idle_start_ns,78911
scd-fulldeck,bench_latency_cycles,18
scd-fulldeck,cell_area_um2,610212
scd-fulldeck,core_area_um2,3.65532e+06
scd-fulldeck,die_area_um2,3.76316e+06
scd-fulldeck,excepted_endpoints,4098
scd-fulldeck,exceptions,12
scd-fulldeck,hold_slack_ns,0.047449
scd-fulldeck,max_delays_ns,8.695
scd-fulldeck,period_ns,8.695
scd-fulldeck,power_mw,47.9092
scd-fulldeck,setup_slack_ns,1.48481
scd-fulldeck,synth_cells,23341
scd-fulldeck,timed_endpoints,40439
scd-fulldeck,wire_length_um,2.56075e+06
scd-w16,bench_beats_per_kcycle,1000
scd-w16,bench_busy_end_ns,59183
scd-w16,bench_busy_start_ns,14621
scd-w16,bench_idle_end_ns,96301
scd-w16,bench_idle_start_ns,78911
scd-w16,bench_latency_cycles,18
scd-w16,cell_area_um2,594176
scd-w16,core_area_um2,3.73082e+06
scd-w16,die_area_um2,3.83515e+06
scd-w16,excepted_endpoints,4096
scd-w16,exceptions,12
scd-w16,hold_slack_ns,0.035102
scd-w16,max_delays_ns,8.695
scd-w16,period_ns,8.695
scd-w16,power_mw,51.4723
scd-w16,setup_slack_ns,1.39765
scd-w16,synth_cells,22739
scd-w16,timed_endpoints,40561
scd-w16,wire_length_um,2.24245e+06
scd-w16-130,bench_beats_per_kcycle,1000
scd-w16-130,bench_busy_end_ns,59183
scd-w16-130,bench_busy_start_ns,14621
scd-w16-130,bench_idle_end_ns,96301
scd-w16-130,bench_idle_start_ns,78911
scd-w16-130,bench_latency_cycles,18
scd-w16-130,cell_area_um2,594176
scd-w16-130,core_area_um2,3.73082e+06
scd-w16-130,die_area_um2,3.83515e+06
scd-w16-130,excepted_endpoints,4096
scd-w16-130,exceptions,12
scd-w16-130,hold_slack_ns,0.035102
scd-w16-130,max_delays_ns,7.692
scd-w16-130,period_ns,7.692
scd-w16-130,power_mw,57.9823
scd-w16-130,setup_slack_ns,0.394654
scd-w16-130,synth_cells,22739
scd-w16-130,timed_endpoints,40561
scd-w16-130,wire_length_um,2.24245e+06
scd-w16-eco,bench_beats_per_kcycle,1000
scd-w16-eco,bench_busy_end_ns,59183
scd-w16-eco,bench_busy_start_ns,14621
scd-w16-eco,bench_idle_end_ns,96301
scd-w16-eco,bench_idle_start_ns,78911
scd-w16-eco,bench_latency_cycles,18
scd-w16-eco,cell_area_um2,596636
scd-w16-eco,core_area_um2,3.73082e+06
scd-w16-eco,die_area_um2,3.83515e+06
scd-w16-eco,excepted_endpoints,4062
scd-w16-eco,exceptions,12
scd-w16-eco,hold_slack_ns,0.031784
scd-w16-eco,max_delays_ns,8.695
scd-w16-eco,period_ns,8.695
scd-w16-eco,power_mw,51.5071
scd-w16-eco,setup_slack_ns,1.36379
scd-w16-eco,synth_cells,22807
scd-w16-eco,timed_endpoints,40404
scd-w16-eco,wire_length_um,2.2709e+06
scd-w16-eco-130,bench_beats_per_kcycle,1000
scd-w16-eco-130,bench_busy_end_ns,59183
scd-w16-eco-130,bench_busy_start_ns,14621
scd-w16-eco-130,bench_idle_end_ns,96301
scd-w16-eco-130,bench_idle_start_ns,78911
scd-w16-eco-130,bench_latency_cycles,18
scd-w16-eco-130,cell_area_um2,596636
scd-w16-eco-130,core_area_um2,3.73082e+06
scd-w16-eco-130,die_area_um2,3.83515e+06
scd-w16-eco-130,excepted_endpoints,4062
scd-w16-eco-130,exceptions,12
scd-w16-eco-130,hold_slack_ns,0.031784
scd-w16-eco-130,max_delays_ns,7.692
scd-w16-eco-130,period_ns,7.692
scd-w16-eco-130,power_mw,58.0186
scd-w16-eco-130,setup_slack_ns,0.360791
scd-w16-eco-130,synth_cells,22807
scd-w16-eco-130,timed_endpoints,40404
scd-w16-eco-130,wire_length_um,2.2709e+06
scd-w16-fulldeck,bench_beats_per_kcycle,1000
scd-w16-fulldeck,bench_busy_end_ns,59183
scd-w16-fulldeck,bench_busy_start_ns,14621
scd-w16-fulldeck,bench_idle_end_ns,96301
scd-w16-fulldeck,bench_idle_start_ns,78911
scd-w16-fulldeck,bench_latency_cycles,18
scd-w16-fulldeck,cell_area_um2,594176
scd-w16-fulldeck,core_area_um2,3.73082e+06
scd-w16-fulldeck,die_area_um2,3.83515e+06
scd-w16-fulldeck,excepted_endpoints,4096
scd-w16-fulldeck,exceptions,12
scd-w16-fulldeck,hold_slack_ns,0.035102
scd-w16-fulldeck,max_delays_ns,8.695
scd-w16-fulldeck,period_ns,8.695
scd-w16-fulldeck,power_mw,51.4723
scd-w16-fulldeck,setup_slack_ns,1.39765
scd-w16-fulldeck,synth_cells,22739
scd-w16-fulldeck,timed_endpoints,40561
scd-w16-fulldeck,wire_length_um,2.24245e+06
