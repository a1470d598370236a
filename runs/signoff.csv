name,figure,value
mcf_station,bench_full_queue_last_trailer_windows,64
mcf_station,bench_trigger_latency,56
mcf_station,bench_window_cycles,20
mcf_station,cell_area_um2,457833
mcf_station,core_area_um2,1.32141e+06
mcf_station,die_area_um2,1.34575e+06
mcf_station,excepted_endpoints,0
mcf_station,exceptions,4
mcf_station,hold_slack_ns,0.081846
mcf_station,period_ns,9.98
mcf_station,power_mw,14.04
mcf_station,setup_slack_ns,1.08957
mcf_station,synth_cells,17261
mcf_station,timed_endpoints,28470
mcf_station,wire_length_um,1.42085e+06
mcf_top,bench_full_queue_last_trailer_windows,64
mcf_top,bench_trigger_latency,56
mcf_top,bench_window_cycles,20
mcf_top,cell_area_um2,360842
mcf_top,core_area_um2,6.12069e+06
mcf_top,die_area_um2,6.16292e+06
mcf_top,excepted_endpoints,386
mcf_top,exceptions,16
mcf_top,hold_slack_ns,0.029867
mcf_top,max_delays_ns,9
mcf_top,period_ns,9.98
mcf_top,power_mw,69.0387
mcf_top,setup_slack_ns,0.975574
mcf_top,synth_cells,13001
mcf_top,timed_endpoints,21279
mcf_top,wire_length_um,1.94534e+06
