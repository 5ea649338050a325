# Top: abstract for the chip, and the constraints of its timing views

source [file join [file dirname [info script]] setup.tcl]
read_libraries
read_db [stage_file final odb]
write_abstract_lef -bloat_occupied_layers [file join $build redshank_ohp.lef]

# The chip drives the pins itself, so the views' constraints go without the
# outside driving cell, which a view would count into its arcs.
foreach mode {func shift} {
  set in [open [dict get [list func $::env(SDC) shift $::env(SHIFT_SDC)] $mode]]
  set kept {}
  foreach line [split [read $in] \n] {
    if {![string match *set_driving_cell* $line]} {
      lappend kept $line
    }
  }
  close $in
  set out [open [file join $build redshank_ohp.$mode.sdc] w]
  puts -nonewline $out [join $kept \n]
  close $out
}
