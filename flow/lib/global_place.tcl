# Global placement, timed, with ideal clocks

source [file join [file dirname [info script]] .. $::env(LEVEL) setup.tcl]
source [file join $flow_dir lib report.tcl]
load_stage 6_scan

set_routing_layers -signal $signal_layers -clock $clock_layers
global_placement -timing_driven -density $place_density

global_connect
estimate_parasitics -placement
record_metrics global_place
save_stage 7_gpl
