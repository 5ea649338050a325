# Final database, DEF and netlist, with timing reports on extracted wires

source [file join [file dirname [info script]] .. $::env(LEVEL) setup.tcl]
source [file join $flow_dir lib report.tcl]
source [file join $flow_dir lib closure.tcl]
load_scenes 15_fill

# A net that bears a port's name without being the port's own net would read
# as the port's net in a netlist or SPEF written beside the DEF, and sign-off
# then joins the two. Such nets are renamed first.
set block [ord::get_db_block]
foreach bterm [$block getBTerms] {
  set net [$block findNet [$bterm getName]]
  if {$net ne "NULL" && $net ne [$bterm getNet]} {
    $net rename [string map {[ _ ] {}} [$bterm getName]]_inner
  }
}

# written ahead of extraction, which drops the router's patches
save_stage final
write_verilog -remove_cells [concat $fill_cells $tap_master] [stage_file final v]

# what the stream merges into the DEF, for the GDS step
set out [open [stage_file final stream] w]
set block_lefs [expr {[info exists ::env(BLOCK_LEFS)] ? $::env(BLOCK_LEFS) : {}}]
foreach lef [concat [list $tech_lef] $cell_lefs $macro_lefs $block_lefs] {
  puts $out "lef [file normalize $lef]"
}
foreach gds $cell_gds {
  puts $out "gds $gds"
}
if {[info exists ::env(BLOCK_GDS)]} {
  foreach gds $::env(BLOCK_GDS) {
    puts $out "block [file normalize $gds]"
  }
}
puts $out "allow_empty $gds_allow_empty"
puts $out "tech $layer_map_tech"
close $out

set reports [file join $build reports]
file mkdir $reports
read_extracted [stage_file final spef]
foreach mode $modes {
  set_mode $mode
  foreach {corner grade} $scene_corners {
    set scene [scene_name $mode $corner]
    report_checks -path_delay max -scenes $scene -group_path_count 5 -fields {slew cap fanout} -digits 1 > $reports/final_${scene}_setup.rpt
    report_checks -path_delay min -scenes $scene -group_path_count 5 -fields {slew cap fanout} -digits 1 > $reports/final_${scene}_hold.rpt
  }
  check_setup -verbose > $reports/final_${mode}_check_setup.rpt
}
set_mode [lindex $modes 0]
report_clock_skew -digits 1 > $reports/final_clock_skew.rpt
write_worst_paths $reports/final_worst_paths.rpt 20
drt::check_drc -output_file $reports/final_drc.rpt
record_closure final 0 [congestion_markers $reports/final_drc.rpt]

# limits as sign-off reads them, with scan_en's nets timed too
foreach mode $modes {
  set_mode $mode
  unset_case_analysis [get_ports $scan_enable_port]
}
report_check_types -max_slew -max_capacitance -violators -digits 1 > $reports/final_limits.rpt
