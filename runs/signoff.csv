name,figure,value,run,commit
vcp,bench_accumulate_throughput_pct,92.99,r48,6cb4c0f
vcp,bench_cycles,24159,r48,6cb4c0f
vcp,bench_random_throughput_pct,77.31,r48,6cb4c0f
vcp,bench_throughput_pct,99.86,r48,6cb4c0f
vcp,cell_area_um2,8210.41,r48,6cb4c0f
vcp,core_area_um2,37895.8,r48,6cb4c0f
vcp,die_area_um2,38329.2,r48,6cb4c0f
vcp,excepted_endpoints,0,r48,6cb4c0f
vcp,exceptions,2,r48,6cb4c0f
vcp,hold_slack_ns,0.013004,r48,6cb4c0f
vcp,period_ns,0.9,r48,6cb4c0f
vcp,power_mw,94.2532,r48,6cb4c0f
vcp,setup_slack_ns,0.033843,r48,6cb4c0f
vcp,standard_cell_power_mw,25.06,r48,6cb4c0f
vcp,synth_cells,47076,r48,6cb4c0f
vcp,timed_endpoints,43822,r48,6cb4c0f
vcp,wire_length_um,853924,r48,6cb4c0f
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
vcp_1g25,bench_accumulate_throughput_pct,92.99,r48,6cb4c0f
vcp_1g25,bench_cycles,24159,r48,6cb4c0f
vcp_1g25,bench_random_throughput_pct,77.31,r48,6cb4c0f
vcp_1g25,bench_throughput_pct,99.86,r48,6cb4c0f
vcp_1g25,cell_area_um2,8331.08,r48,6cb4c0f
vcp_1g25,core_area_um2,37895.8,r48,6cb4c0f
vcp_1g25,die_area_um2,38329.2,r48,6cb4c0f
vcp_1g25,excepted_endpoints,0,r48,6cb4c0f
vcp_1g25,exceptions,2,r48,6cb4c0f
vcp_1g25,hold_slack_ns,0.011968,r48,6cb4c0f
vcp_1g25,period_ns,0.8,r48,6cb4c0f
vcp_1g25,power_mw,107.564,r48,6cb4c0f
vcp_1g25,setup_slack_ns,0.025081,r48,6cb4c0f
vcp_1g25,standard_cell_power_mw,29.7017,r48,6cb4c0f
vcp_1g25,synth_cells,47160,r48,6cb4c0f
vcp_1g25,timed_endpoints,43822,r48,6cb4c0f
vcp_1g25,wire_length_um,931349,r48,6cb4c0f
vcp_compact,bench_accumulate_throughput_pct,92.99,r48,6cb4c0f
vcp_compact,bench_cycles,24159,r48,6cb4c0f
vcp_compact,bench_random_throughput_pct,77.31,r48,6cb4c0f
vcp_compact,bench_throughput_pct,99.86,r48,6cb4c0f
vcp_compact,cell_area_um2,8214.33,r48,6cb4c0f
vcp_compact,core_area_um2,34022,r48,6cb4c0f
vcp_compact,die_area_um2,34461.5,r48,6cb4c0f
vcp_compact,excepted_endpoints,0,r48,6cb4c0f
vcp_compact,exceptions,2,r48,6cb4c0f
vcp_compact,hold_slack_ns,0.011811,r48,6cb4c0f
vcp_compact,period_ns,0.9,r48,6cb4c0f
vcp_compact,power_mw,94.7182,r48,6cb4c0f
vcp_compact,setup_slack_ns,0.03038,r48,6cb4c0f
vcp_compact,standard_cell_power_mw,25.7427,r48,6cb4c0f
vcp_compact,synth_cells,47076,r48,6cb4c0f
vcp_compact,timed_endpoints,43822,r48,6cb4c0f
vcp_compact,wire_length_um,808663,r48,6cb4c0f
