name,figure,value
vcp,bench_accumulate_throughput_pct,86.92
vcp,bench_cycles,24163
vcp,bench_random_throughput_pct,75
vcp,bench_throughput_pct,99.86
vcp,cell_area_um2,8415.56
vcp,core_area_um2,37895.8
vcp,die_area_um2,38329.2
vcp,excepted_endpoints,0
vcp,exceptions,2
vcp,hold_slack_ns,0.002744
vcp,period_ns,0.9
vcp,power_mw,97.26
vcp,setup_slack_ns,0.038605
vcp,synth_cells,46714
vcp,timed_endpoints,43792
vcp,wire_length_um,770539
