# Placed timing at the slow corner with ideal clocks, and a global route for congestion

source [file join [file dirname [info script]] .. $::env(LEVEL) setup.tcl]
source [file join $flow_dir lib report.tcl]
load_stage 9_place

set reports [file join $build reports]
file mkdir $reports
estimate_parasitics -placement
report_checks -path_delay max -group_path_count 20 -format end > $reports/setup_ends.rpt
write_worst_paths $reports/worst_paths.rpt 20
report_checks -path_delay max -group_path_count 5 -fields {fanout capacitance slew} -digits 1 > $reports/setup_paths.rpt
report_checks -path_delay min -group_path_count 5 -format end > $reports/hold_ends.rpt
check_setup -verbose > $reports/check_setup.rpt

set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers $route_adjustment
global_route -allow_congestion -verbose -congestion_report_file $reports/congestion.rpt
set congested [congestion_markers $reports/congestion.rpt]
estimate_parasitics -global_routing
record_metrics global_route $congested
report_checks -path_delay max -group_path_count 5 -fields {fanout capacitance slew} -digits 1 > $reports/setup_paths_routed.rpt
write_worst_paths $reports/worst_paths_routed.rpt 20
save_stage 10_route
