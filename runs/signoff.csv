name,figure,value
tpe_slice,bench_arrival_rate,1
tpe_slice,bench_completion_latency_cycles,8
tpe_slice,bench_release_latency_cycles,12
tpe_slice,cell_area_um2,3141.63
tpe_slice,core_area_um2,16910
tpe_slice,die_area_um2,16958.5
tpe_slice,excepted_endpoints,0
tpe_slice,exceptions,2
tpe_slice,hold_slack_ns,0.005763
tpe_slice,period_ns,1.25
tpe_slice,power_mw,24.32
tpe_slice,setup_slack_ns,0.05816
tpe_slice,synth_cells,15561
tpe_slice,timed_endpoints,20608
tpe_slice,wire_length_um,211041
tpe_slice_1ghz,bench_arrival_rate,1
tpe_slice_1ghz,bench_completion_latency_cycles,8
tpe_slice_1ghz,bench_release_latency_cycles,12
tpe_slice_1ghz,cell_area_um2,3141.63
tpe_slice_1ghz,core_area_um2,16910
tpe_slice_1ghz,die_area_um2,16958.5
tpe_slice_1ghz,excepted_endpoints,0
tpe_slice_1ghz,exceptions,2
tpe_slice_1ghz,hold_slack_ns,0.005763
tpe_slice_1ghz,period_ns,1
tpe_slice_1ghz,power_mw,30.0424
tpe_slice_1ghz,setup_slack_ns,0.055296
tpe_slice_1ghz,synth_cells,15561
tpe_slice_1ghz,timed_endpoints,20608
tpe_slice_1ghz,wire_length_um,211041
tpe_slice_eco2,bench_arrival_rate,1
tpe_slice_eco2,bench_completion_latency_cycles,8
tpe_slice_eco2,bench_release_latency_cycles,12
tpe_slice_eco2,cell_area_um2,3092.1
tpe_slice_eco2,core_area_um2,16910
tpe_slice_eco2,die_area_um2,16958.5
tpe_slice_eco2,excepted_endpoints,0
tpe_slice_eco2,exceptions,2
tpe_slice_eco2,hold_slack_ns,0.005955
tpe_slice_eco2,period_ns,1.25
tpe_slice_eco2,power_mw,24.4245
tpe_slice_eco2,setup_slack_ns,0.078091
tpe_slice_eco2,synth_cells,15144
tpe_slice_eco2,timed_endpoints,20516
tpe_slice_eco2,wire_length_um,208339
tpe_top,bench_arrival_rate,1
tpe_top,bench_completion_latency_cycles,8
tpe_top,bench_release_latency_cycles,12
tpe_top,cell_area_um2,3094.91
tpe_top,core_area_um2,17884.5
tpe_top,die_area_um2,88375.8
tpe_top,excepted_endpoints,1292
tpe_top,exceptions,8
tpe_top,hold_slack_ns,0.009962
tpe_top,max_delays_ns,1.25
tpe_top,period_ns,1.25
tpe_top,power_mw,99.1522
tpe_top,setup_slack_ns,0.270878
tpe_top,synth_cells,12232
tpe_top,timed_endpoints,23150
tpe_top,wire_length_um,496694
tpe_top_1ghz,bench_arrival_rate,1
tpe_top_1ghz,bench_completion_latency_cycles,8
tpe_top_1ghz,bench_release_latency_cycles,12
tpe_top_1ghz,cell_area_um2,3094.91
tpe_top_1ghz,core_area_um2,17884.5
tpe_top_1ghz,die_area_um2,88375.8
tpe_top_1ghz,excepted_endpoints,1292
tpe_top_1ghz,exceptions,8
tpe_top_1ghz,hold_slack_ns,0.009962
tpe_top_1ghz,max_delays_ns,1
tpe_top_1ghz,period_ns,1
tpe_top_1ghz,power_mw,122.435
tpe_top_1ghz,setup_slack_ns,0.120878
tpe_top_1ghz,synth_cells,12232
tpe_top_1ghz,timed_endpoints,23150
tpe_top_1ghz,wire_length_um,496694
tpe_top_eco2,bench_arrival_rate,1
tpe_top_eco2,bench_completion_latency_cycles,8
tpe_top_eco2,bench_release_latency_cycles,12
tpe_top_eco2,cell_area_um2,3092.86
tpe_top_eco2,core_area_um2,17884.5
tpe_top_eco2,die_area_um2,88375.8
tpe_top_eco2,excepted_endpoints,1292
tpe_top_eco2,exceptions,8
tpe_top_eco2,hold_slack_ns,0.007921
tpe_top_eco2,max_delays_ns,1.25
tpe_top_eco2,period_ns,1.25
tpe_top_eco2,power_mw,99.623
tpe_top_eco2,setup_slack_ns,0.21028
tpe_top_eco2,synth_cells,12213
tpe_top_eco2,timed_endpoints,23150
tpe_top_eco2,wire_length_um,501755
