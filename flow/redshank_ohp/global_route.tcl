# Top: global route, the scan_clk trunk evened out on its wires, and repair

source [file join [file dirname [info script]] .. $::env(LEVEL) setup.tcl]
source [file join $flow_dir lib report.tcl]
source [file join $flow_dir lib closure.tcl]
source [file join [file dirname [info script]] clock.tcl]
source [file join [file dirname [info script]] trunk.tcl]
load_scenes 12_repair

set reports [file join $build reports]
file mkdir $reports
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers $route_adjustment
global_route -verbose -congestion_report_file $reports/congestion_route.rpt
estimate_parasitics -global_routing
record_closure global_route 0

global_route -start_incremental

# The trees were balanced on estimated wires, and the routes of reg_clk come
# out about 100 ps slower than those of the port trees. In shift that puts the
# top's flops behind the partitions' and fails hold on every crossing between
# them, so the port muxes' scan inputs wait for reg_clk's leaves.
set scan_delay_cell BUFx2_ASAP7_75t_R
set scan_delay_step 24
set scan_leaf_lead 15
set_mode shift
set delay_cells [balance_scan_leaves [scene_name shift slow] $scan_delay_cell $scan_delay_step $scan_leaf_lead]
puts "scan_clk delay cells: $delay_cells"
set_mode [lindex $modes 0]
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
