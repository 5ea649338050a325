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

# the trunk set on the global routes, ahead of where it belongs by what the
# extracted wires give back (setup.tcl)
set_mode shift
set delay_cells [balance_scan_pins [scene_name shift fast] $scan_delay_cell $scan_delay_step \
  [expr {$scan_pin_offset - $scan_route_shift}] $scan_rx_lead 3 {estimate_parasitics -global_routing}]
puts "scan_clk delay cells: [llength $delay_cells]"
set_mode [lindex $modes 0]

# Hold, too, waits for the extracted wires, where reg_clk's leaves and the
# trunk stand as sign-off sees them.
repair_limits_lifted $slew_margin $scan_enable_port $modes
repair_timing -setup -setup_margin $setup_margin
detailed_placement
check_placement -verbose
global_route -end_incremental
global_connect

estimate_parasitics -global_routing
record_closure global_route_repair 0
save_stage 13_grt
