# Top: timing view of one mode and corner, alone in its session, since with
# several corners loaded every view gets the slow clock-to-output

source [file join [file dirname [info script]] setup.tcl]
source [file join $flow_dir lib closure.tcl]
set corner $::env(VIEW_CORNER)
set mode $::env(VIEW_MODE)
set grade [string toupper $corner]
foreach lib [concat [cell_libraries $grade] [macro_libraries $grade]] {
  read_liberty $lib
}
read_db [stage_file final odb]

set ::clock_tree_built 1
source $platform/setRC.tcl
read_spef [stage_file final spef]
read_sdc [file join $build redshank_ohp.$mode.sdc]
write_timing_model -library_name redshank_ohp_${mode}_$corner [file join $build redshank_ohp_${mode}_$corner.lib]
