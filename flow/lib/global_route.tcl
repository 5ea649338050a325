# Global route, and repair on its wires

source [file join [file dirname [info script]] .. $::env(LEVEL) setup.tcl]
source [file join $flow_dir lib report.tcl]
source [file join $flow_dir lib closure.tcl]
load_scenes 12_repair

set reports [file join $build reports]
file mkdir $reports
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers $route_adjustment
global_route -verbose -congestion_report_file $reports/congestion_route.rpt
estimate_parasitics -global_routing
record_closure global_route 0

global_route -start_incremental
repair_limits_lifted $slew_margin $scan_enable_port $modes
repair_timing -setup -setup_margin $setup_margin
repair_hold $hold_margin $narrow_hold_ports
detailed_placement
check_placement -verbose
global_route -end_incremental
global_connect

estimate_parasitics -global_routing
record_closure global_route_repair 0
save_stage 13_grt
