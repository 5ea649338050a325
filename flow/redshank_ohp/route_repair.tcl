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

# Flat, the shift budgets count from a register near the partitions' leaves,
# which arrive 77 ps (SS) and 30 ps (FF) after the mean of the top's flops
# that the top's own constraints count from (r27). The outputs of the top's
# flops therefore must hold 80 ps longer in shift, and the partitions' own
# outputs 30 ps longer.
set_mode shift
set reference [at_mean_arrival scan_clk]
set_output_delay {*}$reference -min -80 [get_ports {mgmt_ack mgmt_rdata[*] mgmt_irq scan_out_32 scan_out_33}]
set partition_outputs [get_ports {ego* igo*}]
for {set chain 0} {$chain < 32} {incr chain} {
  lappend partition_outputs [get_ports scan_out_$chain]
}
set_output_delay {*}$reference -min -30 $partition_outputs
set_scene [scene_name [lindex $modes 0] [lindex $scene_corners 0]]
set_wire_rc -clock -layer $clock_wire_layer
set_dont_use $dont_use
source_hooks

set reports [file join $build reports]
file mkdir $reports
record_closure route_extracted 0 [congestion_markers $reports/route_drc.rpt]

# The kit's delay cells mend hold here too. With buffers alone, the 902
# endpoints under the margin took 7,624 of them (r23), 12% of the area.
# Sign-off read hold 5 ps worse than this stage at FF (r37: +3 ps here, -1.8
# ps at u_pm_slice3.hold_rec_even[30]), so the margin is 8 ps.
unset_dont_use [get_lib_cells $hold_cells]
repair_routed $extraction_rules $setup_margin 8
set_dont_use [get_lib_cells $hold_cells]
drt::check_drc -output_file $reports/route_drc.rpt
global_connect
save_stage 14_repair

read_extracted [stage_file 14_repair spef]
record_closure detail_route_repair 0 [congestion_markers $reports/route_drc.rpt]
