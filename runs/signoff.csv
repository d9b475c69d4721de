name,figure,value,run,commit
vcp,bench_accumulate_throughput_pct,92.99,r39,dcfa5ba
vcp,bench_cycles,24159,r39,dcfa5ba
vcp,bench_random_throughput_pct,77.31,r39,dcfa5ba
vcp,bench_throughput_pct,99.86,r39,dcfa5ba
vcp,cell_area_um2,8234.67,r39,dcfa5ba
vcp,core_area_um2,37895.8,r39,dcfa5ba
vcp,die_area_um2,38329.2,r39,dcfa5ba
vcp,excepted_endpoints,0,r39,dcfa5ba
vcp,exceptions,2,r39,dcfa5ba
vcp,hold_slack_ns,0.010969,r39,dcfa5ba
vcp,period_ns,0.9,r39,dcfa5ba
vcp,power_mw,94.2996,r39,dcfa5ba
vcp,setup_slack_ns,0.0415,r39,dcfa5ba
vcp,standard_cell_power_mw,25.0972,r39,dcfa5ba
vcp,synth_cells,47076,r39,dcfa5ba
vcp,timed_endpoints,43822,r39,dcfa5ba
vcp,wire_length_um,853486,r39,dcfa5ba
vcp-eco,bench_accumulate_throughput_pct,92.99,r27,e3dd170
vcp-eco,bench_cycles,24159,r27,e3dd170
vcp-eco,bench_random_throughput_pct,77.31,r27,e3dd170
vcp-eco,bench_throughput_pct,99.86,r27,e3dd170
vcp-eco,cell_area_um2,8428.1,r27,e3dd170
vcp-eco,core_area_um2,37895.8,r27,e3dd170
vcp-eco,die_area_um2,38329.2,r27,e3dd170
vcp-eco,excepted_endpoints,0,r27,e3dd170
vcp-eco,exceptions,2,r27,e3dd170
vcp-eco,hold_slack_ns,0.010203,r27,e3dd170
vcp-eco,period_ns,0.9,r27,e3dd170
vcp-eco,power_mw,98.7322,r27,e3dd170
vcp-eco,setup_slack_ns,0.036509,r27,e3dd170
vcp-eco,synth_cells,47045,r27,e3dd170
vcp-eco,timed_endpoints,43790,r27,e3dd170
vcp-eco,wire_length_um,810472,r27,e3dd170
vcp_1g25,bench_accumulate_throughput_pct,92.99,r39,dcfa5ba
vcp_1g25,bench_cycles,24159,r39,dcfa5ba
vcp_1g25,bench_random_throughput_pct,77.31,r39,dcfa5ba
vcp_1g25,bench_throughput_pct,99.86,r39,dcfa5ba
vcp_1g25,cell_area_um2,8364.47,r39,dcfa5ba
vcp_1g25,core_area_um2,37895.8,r39,dcfa5ba
vcp_1g25,die_area_um2,38329.2,r39,dcfa5ba
vcp_1g25,excepted_endpoints,0,r39,dcfa5ba
vcp_1g25,exceptions,2,r39,dcfa5ba
vcp_1g25,hold_slack_ns,0.009881,r39,dcfa5ba
vcp_1g25,period_ns,0.8,r39,dcfa5ba
vcp_1g25,power_mw,108.111,r39,dcfa5ba
vcp_1g25,setup_slack_ns,0.019402,r39,dcfa5ba
vcp_1g25,standard_cell_power_mw,30.2793,r39,dcfa5ba
vcp_1g25,synth_cells,47160,r39,dcfa5ba
vcp_1g25,timed_endpoints,43822,r39,dcfa5ba
vcp_1g25,wire_length_um,925340,r39,dcfa5ba
