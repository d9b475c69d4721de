name,figure,value,run,commit
vcp,bench_accumulate_throughput_pct,92.99,r46,c697849
vcp,bench_cycles,24159,r46,c697849
vcp,bench_random_throughput_pct,77.31,r46,c697849
vcp,bench_throughput_pct,99.86,r46,c697849
vcp,cell_area_um2,8213.58,r46,c697849
vcp,core_area_um2,37895.8,r46,c697849
vcp,die_area_um2,38329.2,r46,c697849
vcp,excepted_endpoints,0,r46,c697849
vcp,exceptions,2,r46,c697849
vcp,hold_slack_ns,0.014397,r46,c697849
vcp,period_ns,0.9,r46,c697849
vcp,power_mw,94.2793,r46,c697849
vcp,setup_slack_ns,0.038614,r46,c697849
vcp,standard_cell_power_mw,25.0822,r46,c697849
vcp,synth_cells,47076,r46,c697849
vcp,timed_endpoints,43822,r46,c697849
vcp,wire_length_um,854111,r46,c697849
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
vcp_1g25,bench_accumulate_throughput_pct,92.99,r46,c697849
vcp_1g25,bench_cycles,24159,r46,c697849
vcp_1g25,bench_random_throughput_pct,77.31,r46,c697849
vcp_1g25,bench_throughput_pct,99.86,r46,c697849
vcp_1g25,cell_area_um2,8389.9,r46,c697849
vcp_1g25,core_area_um2,37895.8,r46,c697849
vcp_1g25,die_area_um2,38329.2,r46,c697849
vcp_1g25,excepted_endpoints,0,r46,c697849
vcp_1g25,exceptions,2,r46,c697849
vcp_1g25,hold_slack_ns,0.013452,r46,c697849
vcp_1g25,period_ns,0.8,r46,c697849
vcp_1g25,power_mw,107.961,r46,c697849
vcp_1g25,setup_slack_ns,0.026684,r46,c697849
vcp_1g25,standard_cell_power_mw,30.1175,r46,c697849
vcp_1g25,synth_cells,47160,r46,c697849
vcp_1g25,timed_endpoints,43822,r46,c697849
vcp_1g25,wire_length_um,928493,r46,c697849
vcp_compact,bench_accumulate_throughput_pct,92.99,r47,9137f77
vcp_compact,bench_cycles,24159,r47,9137f77
vcp_compact,bench_random_throughput_pct,77.31,r47,9137f77
vcp_compact,bench_throughput_pct,99.86,r47,9137f77
vcp_compact,cell_area_um2,8214.33,r47,9137f77
vcp_compact,core_area_um2,34022,r47,9137f77
vcp_compact,die_area_um2,34461.5,r47,9137f77
vcp_compact,excepted_endpoints,0,r47,9137f77
vcp_compact,exceptions,2,r47,9137f77
vcp_compact,hold_slack_ns,0.011811,r47,9137f77
vcp_compact,period_ns,0.9,r47,9137f77
vcp_compact,power_mw,94.7182,r47,9137f77
vcp_compact,setup_slack_ns,0.03038,r47,9137f77
vcp_compact,standard_cell_power_mw,25.7427,r47,9137f77
vcp_compact,synth_cells,47076,r47,9137f77
vcp_compact,timed_endpoints,43822,r47,9137f77
vcp_compact,wire_length_um,808663,r47,9137f77
