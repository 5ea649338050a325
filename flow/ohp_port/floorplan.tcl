# Port partition: outline, rows, tracks and taps

source [file join [file dirname [info script]] setup.tcl]

read_lefs
read_libraries
read_verilog $::env(NETLIST)
link_design $top
setup_timing

set core [list $core_margin $core_margin [expr {$die_width - $core_margin}] [expr {$die_height - $core_margin}]]
initialize_floorplan -die_area [list 0 0 $die_width $die_height] -core_area $core -site $site
source $platform/openRoad/make_tracks.tcl

tapcell -distance $tap_distance -tapcell_master $tap_master -endcap_master $tap_master

save_stage 2_floorplan
