# Top: fillers in every gap of the rows after the repair on extracted wires; the taps stay

source [file join [file dirname [info script]] .. $::env(LEVEL) setup.tcl]
source [file join $flow_dir lib closure.tcl]
load_stage 14_repair

filler_placement $fill_cells
global_connect
check_placement -verbose

set reports [file join $build reports]
drt::check_drc -output_file $reports/fill_drc.rpt
save_stage 15_fill
