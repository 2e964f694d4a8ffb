name,figure,value
tpe_slice,bench_arrival_rate,1
tpe_slice,bench_completion_latency_cycles,8
tpe_slice,bench_release_latency_cycles,12
tpe_slice,cell_area_um2,3150.39
tpe_slice,core_area_um2,16910
tpe_slice,die_area_um2,16958.5
tpe_slice,excepted_endpoints,0
tpe_slice,exceptions,2
tpe_slice,hold_slack_ns,0.010364
tpe_slice,period_ns,1.25
tpe_slice,power_mw,38.6061
tpe_slice,setup_slack_ns,0.059441
tpe_slice,synth_cells,15914
tpe_slice,timed_endpoints,20374
tpe_slice,wire_length_um,196314
tpe_slice_eco1,bench_arrival_rate,1
tpe_slice_eco1,bench_completion_latency_cycles,8
tpe_slice_eco1,bench_release_latency_cycles,12
tpe_slice_eco1,cell_area_um2,3150.67
tpe_slice_eco1,core_area_um2,16910
tpe_slice_eco1,die_area_um2,16958.5
tpe_slice_eco1,excepted_endpoints,0
tpe_slice_eco1,exceptions,2
tpe_slice_eco1,hold_slack_ns,0.010601
tpe_slice_eco1,period_ns,1.25
tpe_slice_eco1,power_mw,38.6068
tpe_slice_eco1,setup_slack_ns,0.050345
tpe_slice_eco1,synth_cells,15822
tpe_slice_eco1,timed_endpoints,20374
tpe_slice_eco1,wire_length_um,196471
tpe_top,bench_arrival_rate,1
tpe_top,bench_completion_latency_cycles,8
tpe_top,bench_release_latency_cycles,12
tpe_top,cell_area_um2,3352.26
tpe_top,core_area_um2,17909.5
tpe_top,die_area_um2,88375.8
tpe_top,excepted_endpoints,1292
tpe_top,exceptions,8
tpe_top,hold_slack_ns,0.009585
tpe_top,max_delays_ns,1.25
tpe_top,period_ns,1.25
tpe_top,power_mw,156.293
tpe_top,setup_slack_ns,0.164638
tpe_top,synth_cells,12196
tpe_top,timed_endpoints,23150
tpe_top,wire_length_um,498528
tpe_top_eco1,bench_arrival_rate,1
tpe_top_eco1,bench_completion_latency_cycles,8
tpe_top_eco1,bench_release_latency_cycles,12
tpe_top_eco1,cell_area_um2,3352.34
tpe_top_eco1,core_area_um2,17909.5
tpe_top_eco1,die_area_um2,88375.8
tpe_top_eco1,excepted_endpoints,1292
tpe_top_eco1,exceptions,8
tpe_top_eco1,hold_slack_ns,0.009585
tpe_top_eco1,max_delays_ns,1.25
tpe_top_eco1,period_ns,1.25
tpe_top_eco1,power_mw,156.296
tpe_top_eco1,setup_slack_ns,0.164638
tpe_top_eco1,synth_cells,12183
tpe_top_eco1,timed_endpoints,23150
tpe_top_eco1,wire_length_um,498552
