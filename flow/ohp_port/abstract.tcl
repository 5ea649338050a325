# Port partition: abstract for the top, and the constraints of its timing views

source [file join [file dirname [info script]] setup.tcl]
read_libraries
read_db [stage_file final odb]
write_abstract_lef -bloat_occupied_layers [file join $build ohp_port.lef]

# A view would count the driving cell into its arcs, and the top drives the
# pins itself, so the view's constraints go without one.
set in [open $::env(SDC)]
set kept {}
foreach line [split [read $in] \n] {
  if {![string match *set_driving_cell* $line]} {
    lappend kept $line
  }
}
close $in
set out [open [file join $build ohp_port.sdc] w]
puts -nonewline $out [join $kept \n]
close $out
