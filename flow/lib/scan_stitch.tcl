# Scan chains stitched by place, after the first global placement

source [file join [file dirname [info script]] .. $::env(LEVEL) setup.tcl]
source [file join $flow_dir lib scan.tcl]
load_stage 7_gpl

set chains [stitch_scan_chains $scan_chains $scan_in_format $scan_out_format 10.0 $scan_out_buffer]
set out [open [stage_file 8_stitch chains] w]
foreach chain $chains {
  lassign $chain number clock length first last
  puts $out "$number $clock $length $first $last"
  puts "chain $number on $clock: $length flops, $first to $last"
}
close $out

global_connect
save_stage 8_stitch
write_verilog [stage_file 8_stitch v]
