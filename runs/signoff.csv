name,figure,value
vcp,bench_accumulate_throughput_pct,86.92
vcp,bench_cycles,24163
vcp,bench_random_throughput_pct,75
vcp,bench_throughput_pct,99.86
vcp,cell_area_um2,8394.11
vcp,core_area_um2,37895.8
vcp,die_area_um2,38329.2
vcp,excepted_endpoints,0
vcp,exceptions,2
vcp,hold_slack_ns,0.010535
vcp,period_ns,0.9
vcp,power_mw,98.4061
vcp,setup_slack_ns,0.037543
vcp,synth_cells,46714
vcp,timed_endpoints,43790
vcp,wire_length_um,803938
