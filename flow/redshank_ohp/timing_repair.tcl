# Top: repair on the clock trees, setup and limits only

source [file join [file dirname [info script]] setup.tcl]
source [file join $flow_dir lib report.tcl]
source [file join $flow_dir lib closure.tcl]
load_scenes 11_cts

set_routing_layers -signal $signal_layers -clock $clock_layers
estimate_parasitics -placement
record_closure tree

# Hold waits for global route, where the scan_clk trunk is balanced on the
# routed wires. Repaired here, on estimated wires and an unbalanced trunk, it
# put 7% of the area into hold cells, mostly on shift paths into and out of
# the partitions that the balanced trunk then set right (r20).
repair_limits_lifted $slew_margin $scan_enable_port $modes
repair_setup_paths $setup_margin
detailed_placement
check_placement -verbose
global_connect

estimate_parasitics -placement
record_closure timing_repair
save_stage 12_repair
