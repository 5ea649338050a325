# Clock trees on the placed design, and the scan enable's buffer tree

source [file join [file dirname [info script]] .. $::env(LEVEL) setup.tcl]
source [file join $flow_dir lib report.tcl]
source [file join $flow_dir lib closure.tcl]
load_stage 9_place

set_routing_layers -signal $signal_layers -clock $clock_layers
set_wire_rc -clock -layer $clock_wire_layer
estimate_parasitics -placement

clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer {*}[clock_tree_options $clock_max_skew]
set_propagated_clock [all_clocks]

repair_limits_lifted $slew_margin $scan_enable_port {}

detailed_placement
check_placement -verbose
global_connect

set reports [file join $build reports]
file mkdir $reports
report_cts -out_file $reports/cts.rpt
estimate_parasitics -placement
report_clock_skew -digits 1 > $reports/clock_skew.rpt
report_clock_latency -digits 1 > $reports/clock_latency.rpt

# port budgets follow the tree from here on
set ::clock_tree_built 1
read_sdc $::env(SDC)
estimate_parasitics -placement
report_clock_arrivals

set scan_tree [buffer_tree $scan_enable_port]
puts "scan enable tree: [dict get $scan_tree buffers] buffers in [dict get $scan_tree levels] levels, at most [dict get $scan_tree fanout] loads a net"

record_metrics clock_tree
save_stage 11_cts
