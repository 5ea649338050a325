# Picture of a stage, drawn by OpenROAD from the stage's DEF

source [file join [file dirname [info script]] settings.tcl]
read_lefs
read_def $::env(PICTURE_DEF)
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Nets/*" visible [info exists ::env(PICTURE_NETS)]
if {[info exists ::env(PICTURE_AREA)]} {
  save_image -area $::env(PICTURE_AREA) -width $::env(PICTURE_WIDTH) $::env(PICTURE)
} else {
  save_image -width $::env(PICTURE_WIDTH) $::env(PICTURE)
}
