# Repair on the clock tree: setup at the slow corner, hold at both, in both modes

source [file join [file dirname [info script]] .. $::env(LEVEL) setup.tcl]
source [file join $flow_dir lib report.tcl]
source [file join $flow_dir lib closure.tcl]
load_scenes 11_cts

set_routing_layers -signal $signal_layers -clock $clock_layers
estimate_parasitics -placement
record_closure tree

repair_limits_lifted $slew_margin $scan_enable_port $modes
repair_timing -setup -setup_margin $setup_margin
repair_hold $hold_margin $narrow_hold_ports
detailed_placement
check_placement -verbose
global_connect

estimate_parasitics -placement
record_closure timing_repair
save_stage 12_repair
