name,figure,value
lce,bench_raw_read_cycles_per_line,4
lce,bench_raw_write_cycles_per_line,4
lce,bench_read_cycles_per_line,4
lce,bench_read_latency_cycles,10
lce,bench_write_cycles_per_line,4
lce,cell_area_um2,8005.82
lce,core_area_um2,18895.1
lce,die_area_um2,19530.8
lce,excepted_endpoints,62
lce,exceptions,12
lce,hold_slack_ns,0.007302
lce,max_delays_ns,11.25
lce,period_ns,1.25
lce,power_mw,47.1787
lce,setup_slack_ns,0.085208
lce,synth_cells,48418
lce,timed_endpoints,41296
lce,wire_length_um,350400
