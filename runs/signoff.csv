name,figure,value
rp3mux,bench_dl_cycles_per_msg,3.8095
rp3mux,bench_dl_latency_cycles,14
rp3mux,bench_dl_latency_spread_cycles,0
rp3mux,bench_dl_lost_msgs,0
rp3mux,bench_ul_cycles_per_msg,3.8095
rp3mux,bench_ul_lost_msgs,0
rp3mux,cell_area_um2,944399
rp3mux,core_area_um2,3.5545e+06
rp3mux,die_area_um2,3.64453e+06
rp3mux,excepted_endpoints,40378
rp3mux,exceptions,11
rp3mux,hold_slack_ns,0.077656
rp3mux,max_delays_ns,48.138
rp3mux,period_ns,8.138
rp3mux,power_mw,43.5683
rp3mux,setup_slack_ns,0
rp3mux,synth_cells,28442
rp3mux,timed_endpoints,70251
rp3mux,wire_length_um,3.76038e+06
rp3mux_eco,bench_dl_cycles_per_msg,3.8095
rp3mux_eco,bench_dl_latency_cycles,14
rp3mux_eco,bench_dl_latency_spread_cycles,0
rp3mux_eco,bench_dl_lost_msgs,0
rp3mux_eco,bench_ul_cycles_per_msg,3.8095
rp3mux_eco,bench_ul_lost_msgs,0
rp3mux_eco,cell_area_um2,959803
rp3mux_eco,core_area_um2,3.5545e+06
rp3mux_eco,die_area_um2,3.64453e+06
rp3mux_eco,excepted_endpoints,40322
rp3mux_eco,exceptions,11
rp3mux_eco,hold_slack_ns,0.048198
rp3mux_eco,max_delays_ns,48.138
rp3mux_eco,period_ns,8.138
rp3mux_eco,power_mw,52.541
rp3mux_eco,setup_slack_ns,0
rp3mux_eco,synth_cells,28142
rp3mux_eco,timed_endpoints,72395
rp3mux_eco,wire_length_um,3.9234e+06
rp3mux_eco13,bench_dl_cycles_per_msg,3.8095
rp3mux_eco13,bench_dl_latency_cycles,14
rp3mux_eco13,bench_dl_latency_spread_cycles,0
rp3mux_eco13,bench_dl_lost_msgs,0
rp3mux_eco13,bench_ul_cycles_per_msg,3.8095
rp3mux_eco13,bench_ul_lost_msgs,0
rp3mux_eco13,cell_area_um2,955104
rp3mux_eco13,core_area_um2,3.5545e+06
rp3mux_eco13,die_area_um2,3.64453e+06
rp3mux_eco13,excepted_endpoints,40322
rp3mux_eco13,exceptions,11
rp3mux_eco13,hold_slack_ns,0.036867
rp3mux_eco13,max_delays_ns,48.138
rp3mux_eco13,period_ns,8.138
rp3mux_eco13,power_mw,52.4525
rp3mux_eco13,setup_slack_ns,0
rp3mux_eco13,synth_cells,28094
rp3mux_eco13,timed_endpoints,72395
rp3mux_eco13,wire_length_um,3.79736e+06
rp3mux_metal,bench_dl_cycles_per_msg,3.8095
rp3mux_metal,bench_dl_latency_cycles,14
rp3mux_metal,bench_dl_latency_spread_cycles,0
rp3mux_metal,bench_dl_lost_msgs,0
rp3mux_metal,bench_ul_cycles_per_msg,3.8095
rp3mux_metal,bench_ul_lost_msgs,0
rp3mux_metal,cell_area_um2,959803
rp3mux_metal,core_area_um2,3.5545e+06
rp3mux_metal,die_area_um2,3.64453e+06
rp3mux_metal,excepted_endpoints,40322
rp3mux_metal,exceptions,11
rp3mux_metal,hold_slack_ns,0.048198
rp3mux_metal,max_delays_ns,48.138
rp3mux_metal,period_ns,8.138
rp3mux_metal,power_mw,52.5411
rp3mux_metal,setup_slack_ns,0
rp3mux_metal,synth_cells,28094
rp3mux_metal,timed_endpoints,72395
rp3mux_metal,wire_length_um,3.92341e+06
rp3mux_metal14,bench_dl_cycles_per_msg,3.8095
rp3mux_metal14,bench_dl_latency_cycles,14
rp3mux_metal14,bench_dl_latency_spread_cycles,0
rp3mux_metal14,bench_dl_lost_msgs,0
rp3mux_metal14,bench_ul_cycles_per_msg,3.8095
rp3mux_metal14,bench_ul_lost_msgs,0
rp3mux_metal14,cell_area_um2,955104
rp3mux_metal14,core_area_um2,3.5545e+06
rp3mux_metal14,die_area_um2,3.64453e+06
rp3mux_metal14,excepted_endpoints,40322
rp3mux_metal14,exceptions,11
rp3mux_metal14,hold_slack_ns,0.036867
rp3mux_metal14,max_delays_ns,48.138
rp3mux_metal14,period_ns,8.138
rp3mux_metal14,power_mw,52.4524
rp3mux_metal14,setup_slack_ns,0
rp3mux_metal14,synth_cells,28602
rp3mux_metal14,timed_endpoints,72395
rp3mux_metal14,wire_length_um,3.79736e+06
