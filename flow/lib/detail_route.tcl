# Detailed route, then repair on extracted wires

source [file join [file dirname [info script]] .. $::env(LEVEL) setup.tcl]
source [file join $flow_dir lib report.tcl]
source [file join $flow_dir lib closure.tcl]
load_scenes 13_grt

set reports [file join $build reports]
file mkdir $reports
lassign [split $signal_layers -] bottom_layer top_layer
detailed_route -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
  -output_drc $reports/route_drc.rpt -verbose 1

read_extracted [stage_file 14_route spef]
record_closure detail_route 0 [congestion_markers $reports/route_drc.rpt]

repair_routed $extraction_rules $setup_margin $hold_margin
drt::check_drc -output_file $reports/route_drc.rpt
global_connect
save_stage 14_route

read_extracted [stage_file 14_route spef]
record_closure detail_route_repair 0 [congestion_markers $reports/route_drc.rpt]
