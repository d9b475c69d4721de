name,figure,value
vcp,bench_accumulate_throughput_pct,92.99
vcp,bench_cycles,24159
vcp,bench_random_throughput_pct,77.31
vcp,bench_throughput_pct,99.86
vcp,cell_area_um2,8234.67
vcp,core_area_um2,37895.8
vcp,die_area_um2,38329.2
vcp,excepted_endpoints,0
vcp,exceptions,2
vcp,hold_slack_ns,0.010969
vcp,period_ns,0.9
vcp,power_mw,94.2996
vcp,setup_slack_ns,0.0415
vcp,standard_cell_power_mw,25.0972
vcp,synth_cells,47076
vcp,timed_endpoints,43822
vcp,wire_length_um,853486
vcp-eco,bench_accumulate_throughput_pct,92.99
vcp-eco,bench_cycles,24159
vcp-eco,bench_random_throughput_pct,77.31
vcp-eco,bench_throughput_pct,99.86
vcp-eco,cell_area_um2,8428.1
vcp-eco,core_area_um2,37895.8
vcp-eco,die_area_um2,38329.2
vcp-eco,excepted_endpoints,0
vcp-eco,exceptions,2
vcp-eco,hold_slack_ns,0.010203
vcp-eco,period_ns,0.9
vcp-eco,power_mw,98.7322
vcp-eco,setup_slack_ns,0.036509
vcp-eco,synth_cells,47045
vcp-eco,timed_endpoints,43790
vcp-eco,wire_length_um,810472
vcp_1g25,bench_accumulate_throughput_pct,92.99
vcp_1g25,bench_cycles,24159
vcp_1g25,bench_random_throughput_pct,77.31
vcp_1g25,bench_throughput_pct,99.86
vcp_1g25,cell_area_um2,8364.47
vcp_1g25,core_area_um2,37895.8
vcp_1g25,die_area_um2,38329.2
vcp_1g25,excepted_endpoints,0
vcp_1g25,exceptions,2
vcp_1g25,hold_slack_ns,0.009881
vcp_1g25,period_ns,0.8
vcp_1g25,power_mw,108.111
vcp_1g25,setup_slack_ns,0.019402
vcp_1g25,standard_cell_power_mw,30.2793
vcp_1g25,synth_cells,47160
vcp_1g25,timed_endpoints,43822
vcp_1g25,wire_length_um,925340
