# Top: detailed route, and the scan_clk trunk set again on extracted wires

source [file join [file dirname [info script]] setup.tcl]
source [file join $flow_dir lib report.tcl]
source [file join $flow_dir lib closure.tcl]
source [file join [file dirname [info script]] clock.tcl]
source [file join [file dirname [info script]] trunk.tcl]
load_scenes 13_grt

set reports [file join $build reports]
file mkdir $reports
lassign [split $signal_layers -] bottom_layer top_layer
detailed_route -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
  -output_drc $reports/route_drc.rpt -verbose 1

read_extracted [stage_file 14_route spef]
record_closure detail_route 0 [congestion_markers $reports/route_drc.rpt]

# trunk delay cells to bring the partition clock pins to their place at FF,
# routed as an ECO: the nets that they cut lose their wires and route again
global_route -start_incremental
set_mode shift
set added [balance_scan_pins [scene_name shift fast] $scan_delay_cell $scan_delay_step $scan_pin_offset $scan_rx_lead 1 {}]
set_mode [lindex $modes 0]
puts "scan_clk delay cells on extracted wires: [llength $added]"
# A delay cell takes both scan inputs of a mux, which the tree may have fed
# from two leaves; the leaf buffer of the second is then left without a load
# (ten in r39) and goes.
set idle [remove_loadless_buffers clkbuf_*_scan_clk]
puts "scan_clk buffers left without a load and removed: [llength $idle]"
set block [ord::get_db_block]
foreach name $added {
  set inst [$block findInst $name]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
}
detailed_placement
check_placement -verbose
global_route -end_incremental
if {[llength $added] || [llength $idle]} {
  detailed_route -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
    -output_drc $reports/route_drc.rpt -verbose 1
}

global_connect
save_stage 14_route
read_extracted [stage_file 14_route spef]
