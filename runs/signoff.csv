name,figure,value
tpe_slice,bench_arrival_rate,1
tpe_slice,bench_completion_latency_cycles,8
tpe_slice,bench_release_latency_cycles,12
tpe_slice,cell_area_um2,3182.71
tpe_slice,core_area_um2,16910
tpe_slice,die_area_um2,16958.5
tpe_slice,excepted_endpoints,0
tpe_slice,exceptions,2
tpe_slice,hold_slack_ns,0.010166
tpe_slice,period_ns,1.25
tpe_slice,power_mw,38.6045
tpe_slice,setup_slack_ns,0.073252
tpe_slice,synth_cells,15822
tpe_slice,timed_endpoints,20374
tpe_slice,wire_length_um,196603
tpe_top,bench_arrival_rate,1
tpe_top,bench_completion_latency_cycles,8
tpe_top,bench_release_latency_cycles,12
tpe_top,cell_area_um2,3193.41
tpe_top,core_area_um2,17909.5
tpe_top,die_area_um2,88375.8
tpe_top,excepted_endpoints,1292
tpe_top,exceptions,8
tpe_top,hold_slack_ns,0.00858
tpe_top,max_delays_ns,1.25
tpe_top,period_ns,1.25
tpe_top,power_mw,156.222
tpe_top,setup_slack_ns,0.222119
tpe_top,synth_cells,12182
tpe_top,timed_endpoints,23150
tpe_top,wire_length_um,500777
