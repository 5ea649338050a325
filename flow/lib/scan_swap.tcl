# Scan flop swap, once the floorplan and grid stand

source [file join [file dirname [info script]] .. $::env(LEVEL) setup.tcl]
source [file join $flow_dir lib scan.tcl]
load_stage 5_pdn

set swapped [swap_scan_flops $scan_enable_port]
puts "scan flops: $swapped"
set left [instances_of DFF*]
if {[llength $left]} {
  error "[llength $left] flops without a scan twin, such as [[lindex $left 0] getName]"
}

global_connect
save_stage 6_scan
