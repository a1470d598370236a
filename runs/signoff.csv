name,figure,value
mcf_station,bench_trigger_latency,56
mcf_station,bench_window_cycles,20
mcf_station,cell_area_um2,459981
mcf_station,core_area_um2,1.32141e+06
mcf_station,die_area_um2,1.34575e+06
mcf_station,excepted_endpoints,0
mcf_station,exceptions,4
mcf_station,hold_slack_ns,0.06889
mcf_station,period_ns,9.98
mcf_station,power_mw,17.1062
mcf_station,setup_slack_ns,0.712335
mcf_station,synth_cells,17671
mcf_station,timed_endpoints,28442
mcf_station,wire_length_um,1.45706e+06
mcf_top,bench_trigger_latency,56
mcf_top,bench_window_cycles,20
mcf_top,cell_area_um2,375280
mcf_top,core_area_um2,6.12069e+06
mcf_top,die_area_um2,6.16292e+06
mcf_top,excepted_endpoints,366
mcf_top,exceptions,16
mcf_top,hold_slack_ns,0.079295
mcf_top,max_delays_ns,9
mcf_top,period_ns,9.98
mcf_top,power_mw,81.4165
mcf_top,setup_slack_ns,0.939078
mcf_top,synth_cells,12904
mcf_top,timed_endpoints,20967
mcf_top,wire_length_um,1.8417e+06
