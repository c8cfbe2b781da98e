name,figure,value
rp3mux,bench_dl_cycles_per_msg,3.8095
rp3mux,bench_dl_latency_cycles,14
rp3mux,bench_dl_latency_spread_cycles,0
rp3mux,bench_dl_lost_msgs,0
rp3mux,bench_ul_cycles_per_msg,3.8095
rp3mux,bench_ul_lost_msgs,0
rp3mux,cell_area_um2,914087
rp3mux,core_area_um2,3.56964e+06
rp3mux,die_area_um2,3.65982e+06
rp3mux,excepted_endpoints,40422
rp3mux,exceptions,11
rp3mux,hold_slack_ns,0.045353
rp3mux,max_delays_ns,48.138
rp3mux,period_ns,8.138
rp3mux,power_mw,49.5407
rp3mux,setup_slack_ns,0
rp3mux,synth_cells,28590
rp3mux,timed_endpoints,73037
rp3mux,wire_length_um,3.6628e+06
