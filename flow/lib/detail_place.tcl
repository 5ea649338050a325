# Repair on the placement, with ideal clocks, then legal sites

source [file join [file dirname [info script]] .. $::env(LEVEL) setup.tcl]
source [file join $flow_dir lib report.tcl]
source [file join $flow_dir lib scan.tcl]
source [file join $flow_dir lib ports.tcl]
load_stage 8_stitch

# sign-off asks for a buffer at every port; synthesis leaves the memory read
# data, the resets and some outputs without one
set buffered [buffer_bare_ports $port_buffer]
puts "port buffers: $buffered"

set_routing_layers -signal $signal_layers -clock $clock_layers
estimate_parasitics -placement
repair_design
repair_timing -setup
detailed_placement
check_placement -verbose
optimize_mirroring

global_connect
dict for {clock numbers} $scan_chains {
  foreach number $numbers {
    set length [trace_chain [format $scan_in_format $number] [format $scan_out_format $number]]
    puts "chain $number on $clock: $length flops after repair"
  }
}

estimate_parasitics -placement
record_metrics detail_place
save_stage 9_place
write_verilog [stage_file 9_place v]
