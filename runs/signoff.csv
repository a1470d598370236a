name,figure,value
mcf_station,bench_trigger_latency,56
mcf_station,bench_window_cycles,20
mcf_station,cell_area_um2,464018
mcf_station,core_area_um2,1.32141e+06
mcf_station,die_area_um2,1.34575e+06
mcf_station,excepted_endpoints,0
mcf_station,exceptions,4
mcf_station,hold_slack_ns,0.058793
mcf_station,period_ns,9.98
mcf_station,power_mw,17.2362
mcf_station,setup_slack_ns,0.774095
mcf_station,synth_cells,17769
mcf_station,timed_endpoints,28442
mcf_station,wire_length_um,1.46736e+06
