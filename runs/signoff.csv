name,figure,value
vcp,bench_cycles,24181
vcp,bench_random_throughput_pct,74.91
vcp,bench_throughput_pct,99.81
vcp,cell_area_um2,8540.82
vcp,core_area_um2,37895.8
vcp,die_area_um2,38329.2
vcp,excepted_endpoints,0
vcp,exceptions,2
vcp,hold_slack_ns,0.00374
vcp,period_ns,0.9
vcp,power_mw,97.47
vcp,setup_slack_ns,0.035449
vcp,synth_cells,46714
vcp,timed_endpoints,43792
vcp,wire_length_um,774461
