# Top: repair on the extracted wires, in a session of its own
#
# The SDC chooses the register that the port budgets count from (the one
# nearest the mean clock arrival) when it is read. The parasitics therefore
# come first, so that the choice is the one that sign-off makes on the same
# wires; read on bare wires, the choice stood up to 50 ps from the mean of
# reg_clk's leaves (r21).

source [file join [file dirname [info script]] setup.tcl]
source [file join $flow_dir lib report.tcl]
source [file join $flow_dir lib closure.tcl]

set libs {}
set read {}
foreach {corner grade} $scene_corners {
  dict set libs $corner [concat [cell_libraries $grade] [macro_libraries $grade]]
  foreach lib [dict get $libs $corner] {
    if {$lib ni $read} {
      read_liberty $lib
      lappend read $lib
    }
  }
}
read_db [stage_file 14_route odb]
foreach mode $modes {
  set_mode $mode
}
foreach mode $modes {
  dict for {corner files} $libs {
    define_scene ${mode}_$corner -mode $mode -liberty $files
  }
}
source $platform/setRC.tcl
read_spef [stage_file 14_route spef]
set ::clock_tree_built 1
foreach mode $modes {
  read_sdc -mode $mode [mode_sdc $mode]
}
set_scene [scene_name [lindex $modes 0] [lindex $scene_corners 0]]
set_wire_rc -clock -layer $clock_wire_layer
set_dont_use $dont_use
source_hooks

set reports [file join $build reports]
file mkdir $reports
record_closure route_extracted 0 [congestion_markers $reports/route_drc.rpt]

# The kit's delay cells mend hold here too. With buffers alone, the 902
# endpoints under the margin took 7,624 of them (r23), 12% of the area.
unset_dont_use [get_lib_cells $hold_cells]
repair_routed $extraction_rules $setup_margin $hold_margin
set_dont_use [get_lib_cells $hold_cells]
drt::check_drc -output_file $reports/route_drc.rpt
global_connect
save_stage 14_repair

read_extracted [stage_file 14_repair spef]
record_closure detail_route_repair 0 [congestion_markers $reports/route_drc.rpt]
