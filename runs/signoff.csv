name,figure,value
rp3mux,bench_dl_cycles_per_msg,3.8095
rp3mux,bench_dl_latency_cycles,14
rp3mux,bench_dl_latency_spread_cycles,0
rp3mux,bench_dl_lost_msgs,0
rp3mux,bench_ul_cycles_per_msg,3.8095
rp3mux,bench_ul_lost_msgs,0
rp3mux,cell_area_um2,956265
rp3mux,core_area_um2,3.56964e+06
rp3mux,die_area_um2,3.65982e+06
rp3mux,excepted_endpoints,40742
rp3mux,exceptions,11
rp3mux,hold_slack_ns,0.04909
rp3mux,max_delays_ns,48.138
rp3mux,period_ns,8.138
rp3mux,power_mw,44.3105
rp3mux,setup_slack_ns,0
rp3mux,synth_cells,29401
rp3mux,timed_endpoints,70897
rp3mux,wire_length_um,3.94376e+06
rp3mux_deep,bench_dl_cycles_per_msg,3.8095
rp3mux_deep,bench_dl_latency_cycles,14
rp3mux_deep,bench_dl_latency_spread_cycles,0
rp3mux_deep,bench_dl_lost_msgs,0
rp3mux_deep,bench_ul_cycles_per_msg,3.8095
rp3mux_deep,bench_ul_lost_msgs,0
rp3mux_deep,cell_area_um2,974687
rp3mux_deep,core_area_um2,4.88732e+06
rp3mux_deep,die_area_um2,4.99276e+06
rp3mux_deep,excepted_endpoints,40822
rp3mux_deep,exceptions,11
rp3mux_deep,hold_slack_ns,0.043303
rp3mux_deep,max_delays_ns,48.138
rp3mux_deep,period_ns,8.138
rp3mux_deep,power_mw,49.557
rp3mux_deep,setup_slack_ns,0
rp3mux_deep,synth_cells,29472
rp3mux_deep,timed_endpoints,71061
rp3mux_deep,wire_length_um,4.23183e+06
rp3mux_deep_eco21,bench_dl_cycles_per_msg,3.8095
rp3mux_deep_eco21,bench_dl_latency_cycles,14
rp3mux_deep_eco21,bench_dl_latency_spread_cycles,0
rp3mux_deep_eco21,bench_dl_lost_msgs,0
rp3mux_deep_eco21,bench_ul_cycles_per_msg,3.8095
rp3mux_deep_eco21,bench_ul_lost_msgs,0
rp3mux_deep_eco21,cell_area_um2,962927
rp3mux_deep_eco21,core_area_um2,4.88732e+06
rp3mux_deep_eco21,die_area_um2,4.99276e+06
rp3mux_deep_eco21,excepted_endpoints,40466
rp3mux_deep_eco21,exceptions,11
rp3mux_deep_eco21,hold_slack_ns,0.048241
rp3mux_deep_eco21,max_delays_ns,48.138
rp3mux_deep_eco21,period_ns,8.138
rp3mux_deep_eco21,power_mw,47.7342
rp3mux_deep_eco21,setup_slack_ns,0
rp3mux_deep_eco21,synth_cells,29092
rp3mux_deep_eco21,timed_endpoints,70423
rp3mux_deep_eco21,wire_length_um,4.12343e+06
rp3mux_deep_metal15,bench_dl_cycles_per_msg,3.8095
rp3mux_deep_metal15,bench_dl_latency_cycles,14
rp3mux_deep_metal15,bench_dl_latency_spread_cycles,0
rp3mux_deep_metal15,bench_dl_lost_msgs,0
rp3mux_deep_metal15,bench_ul_cycles_per_msg,3.8095
rp3mux_deep_metal15,bench_ul_lost_msgs,0
rp3mux_deep_metal15,cell_area_um2,955276
rp3mux_deep_metal15,core_area_um2,4.88732e+06
rp3mux_deep_metal15,die_area_um2,4.99276e+06
rp3mux_deep_metal15,excepted_endpoints,40458
rp3mux_deep_metal15,exceptions,11
rp3mux_deep_metal15,hold_slack_ns,0.04779
rp3mux_deep_metal15,max_delays_ns,48.138
rp3mux_deep_metal15,period_ns,8.138
rp3mux_deep_metal15,power_mw,47.581
rp3mux_deep_metal15,setup_slack_ns,0
rp3mux_deep_metal15,synth_cells,28513
rp3mux_deep_metal15,timed_endpoints,70415
rp3mux_deep_metal15,wire_length_um,3.97274e+06
rp3mux_eco15,bench_dl_cycles_per_msg,3.8095
rp3mux_eco15,bench_dl_latency_cycles,14
rp3mux_eco15,bench_dl_latency_spread_cycles,0
rp3mux_eco15,bench_dl_lost_msgs,0
rp3mux_eco15,bench_ul_cycles_per_msg,3.8095
rp3mux_eco15,bench_ul_lost_msgs,0
rp3mux_eco15,cell_area_um2,951306
rp3mux_eco15,core_area_um2,3.5545e+06
rp3mux_eco15,die_area_um2,3.64453e+06
rp3mux_eco15,excepted_endpoints,40386
rp3mux_eco15,exceptions,11
rp3mux_eco15,hold_slack_ns,0.077535
rp3mux_eco15,max_delays_ns,48.138
rp3mux_eco15,period_ns,8.138
rp3mux_eco15,power_mw,43.6816
rp3mux_eco15,setup_slack_ns,0
rp3mux_eco15,synth_cells,29501
rp3mux_eco15,timed_endpoints,70259
rp3mux_eco15,wire_length_um,3.86787e+06
rp3mux_metal15,bench_dl_cycles_per_msg,3.8095
rp3mux_metal15,bench_dl_latency_cycles,14
rp3mux_metal15,bench_dl_latency_spread_cycles,0
rp3mux_metal15,bench_dl_lost_msgs,0
rp3mux_metal15,bench_ul_cycles_per_msg,3.8095
rp3mux_metal15,bench_ul_lost_msgs,0
rp3mux_metal15,cell_area_um2,944399
rp3mux_metal15,core_area_um2,3.5545e+06
rp3mux_metal15,die_area_um2,3.64453e+06
rp3mux_metal15,excepted_endpoints,40378
rp3mux_metal15,exceptions,11
rp3mux_metal15,hold_slack_ns,0.077656
rp3mux_metal15,max_delays_ns,48.138
rp3mux_metal15,period_ns,8.138
rp3mux_metal15,power_mw,43.5684
rp3mux_metal15,setup_slack_ns,0
rp3mux_metal15,synth_cells,28438
rp3mux_metal15,timed_endpoints,70251
rp3mux_metal15,wire_length_um,3.76038e+06
