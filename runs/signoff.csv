name,figure,value
ohp_port,bench_egress_latency_cycles,9
ohp_port,bench_ingress_latency_cycles,9
ohp_port,bench_sim_time_ns,6798
ohp_port,bench_throughput_gbps,128
ohp_port,cell_area_um2,3731.23
ohp_port,core_area_um2,6595.99
ohp_port,die_area_um2,6805.78
ohp_port,excepted_endpoints,860
ohp_port,exceptions,12
ohp_port,hold_slack_ns,0.005351
ohp_port,max_delays_ns,0.3
ohp_port,period_ns,1
ohp_port,power_mw,10.5103
ohp_port,setup_slack_ns,0.035627
ohp_port,synth_cells,15633
ohp_port,timed_endpoints,30184
ohp_port,wire_length_um,154434
redshank_ohp,bench_egress_latency_cycles,9
redshank_ohp,bench_ingress_latency_cycles,9
redshank_ohp,bench_sim_time_ns,6798
redshank_ohp,bench_throughput_gbps,128
redshank_ohp,cell_area_um2,4763.65
redshank_ohp,core_area_um2,121193
redshank_ohp,die_area_um2,125245
redshank_ohp,excepted_endpoints,4308
redshank_ohp,exceptions,20
redshank_ohp,hold_slack_ns,-0.201476
redshank_ohp,max_delays_ns,6.6
redshank_ohp,period_ns,1
redshank_ohp,power_mw,259.606
redshank_ohp,setup_slack_ns,-0.136806
redshank_ohp,synth_cells,22442
redshank_ohp,timed_endpoints,42130
redshank_ohp,wire_length_um,608076
