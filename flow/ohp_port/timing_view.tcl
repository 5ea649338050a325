# Port partition: timing view and parasitics of one corner, alone in its
# session, since with several corners loaded every view gets the slow
# clock-to-output

source [file join [file dirname [info script]] setup.tcl]
source [file join $flow_dir lib closure.tcl]
set corner $::env(VIEW_CORNER)
foreach lib [concat [cell_libraries [string toupper $corner]] [macro_libraries]] {
  read_liberty $lib
}
read_db [stage_file final odb]

set ::clock_tree_built 1
read_sdc [file join $build ohp_port.sdc]
source $platform/setRC.tcl

read_extracted [file join $build ohp_port_$corner.spef]
write_timing_model -library_name ohp_port_$corner [file join $build ohp_port_$corner.lib]
