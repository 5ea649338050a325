name,figure,value
ohp_port,bench_egress_latency_cycles,9
ohp_port,bench_ingress_latency_cycles,9
ohp_port,bench_sim_time_ns,6798
ohp_port,bench_throughput_gbps,128
ohp_port,cell_area_um2,3800.38
ohp_port,core_area_um2,6595.99
ohp_port,die_area_um2,6805.78
ohp_port,excepted_endpoints,860
ohp_port,exceptions,12
ohp_port,hold_slack_ns,0.005216
ohp_port,max_delays_ns,0.3
ohp_port,period_ns,1
ohp_port,power_mw,10.8529
ohp_port,setup_slack_ns,0.029832
ohp_port,synth_cells,15601
ohp_port,timed_endpoints,30168
ohp_port,wire_length_um,163297
