# Port partition: abstract and timing view for the top

source [file join [file dirname [info script]] setup.tcl]
read_libraries
read_db [stage_file 9_place odb]

# the view counts no driving cell into its arcs, so the constraints go in without one
set in [open $::env(SDC)]
set kept {}
foreach line [split [read $in] \n] {
  if {![string match *set_driving_cell* $line]} {
    lappend kept $line
  }
}
close $in
set view_sdc [file join $build abstract.sdc]
set out [open $view_sdc w]
puts $out [join $kept \n]
close $out

read_sdc $view_sdc
source $platform/setRC.tcl
estimate_parasitics -placement
write_timing_model -library_name ohp_port_ss [file join $build ohp_port_ss.lib]
write_abstract_lef -bloat_occupied_layers [file join $build ohp_port.lef]
