name,figure,value
jenc,bench_coeff_per_kcycle,4000
jenc,bench_stream_end_ns,42102
jenc,bench_stream_start_ns,19367
jenc,bench_tlast_latency_cycles,50
jenc,cell_area_um2,2384.72
jenc,core_area_um2,70691.3
jenc,die_area_um2,89454.2
jenc,excepted_endpoints,403
jenc,exceptions,16
jenc,hold_slack_ns,0.003872
jenc,max_delays_ns,10.908
jenc,period_ns,0.908
jenc,power_mw,94.3084
jenc,setup_slack_ns,0.029949
jenc,synth_cells,9977
jenc,timed_endpoints,25032
jenc,wire_length_um,227075
jenc_lane,bench_coeff_per_kcycle,4000
jenc_lane,bench_stream_end_ns,42102
jenc_lane,bench_stream_start_ns,19367
jenc_lane,bench_tlast_latency_cycles,50
jenc_lane,cell_area_um2,2705.52
jenc_lane,core_area_um2,12774.3
jenc_lane,die_area_um2,13034.7
jenc_lane,excepted_endpoints,0
jenc_lane,exceptions,2
jenc_lane,hold_slack_ns,0.014121
jenc_lane,period_ns,0.908
jenc_lane,power_mw,19.9625
jenc_lane,setup_slack_ns,0.058374
jenc_lane,synth_cells,10477
jenc_lane,timed_endpoints,25094
jenc_lane,wire_length_um,113509
