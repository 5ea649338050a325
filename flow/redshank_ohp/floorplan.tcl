# Top: die, rows and tracks of the strip

source [file join [file dirname [info script]] setup.tcl]

read_lefs
read_libraries
read_verilog $::env(NETLIST)
link_design $top
setup_timing

initialize_floorplan -die_area [list 0 0 $die_width $die_height] -core_area [fp::core] -site $site
source $platform/openRoad/make_tracks.tcl

save_stage 2_floorplan
