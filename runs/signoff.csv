name,figure,value
lce,bench_hw_ready_low_in_line_cycles,0
lce,bench_mr_ready_low_in_line_cycles,1
lce,bench_raw_read_cycles_per_line,4
lce,bench_raw_write_cycles_per_line,4
lce,bench_read_cycles_per_line,4
lce,bench_read_latency_cycles,10
lce,bench_workload_end_ns,2865.62
lce,bench_write_cycles_per_line,4
lce,cell_area_um2,7772.25
lce,core_area_um2,18895.1
lce,die_area_um2,19530.8
lce,excepted_endpoints,126
lce,exceptions,12
lce,hold_slack_ns,0.009773
lce,max_delays_ns,11.25
lce,period_ns,1.25
lce,power_mw,46.2714
lce,setup_slack_ns,0.156967
lce,synth_cells,46861
lce,timed_endpoints,39340
lce,wire_length_um,344155
lce_900,bench_hw_ready_low_in_line_cycles,0
lce_900,bench_mr_ready_low_in_line_cycles,1
lce_900,bench_raw_read_cycles_per_line,4
lce_900,bench_raw_write_cycles_per_line,4
lce_900,bench_read_cycles_per_line,4
lce_900,bench_read_latency_cycles,10
lce_900,bench_workload_end_ns,2563.72
lce_900,bench_write_cycles_per_line,4
lce_900,cell_area_um2,7772.25
lce_900,core_area_um2,18895.1
lce_900,die_area_um2,19530.8
lce_900,excepted_endpoints,126
lce_900,exceptions,12
lce_900,hold_slack_ns,0.009773
lce_900,max_delays_ns,11.111
lce_900,period_ns,1.111
lce_900,power_mw,51.958
lce_900,setup_slack_ns,0.017967
lce_900,synth_cells,46861
lce_900,timed_endpoints,39340
lce_900,wire_length_um,344155
