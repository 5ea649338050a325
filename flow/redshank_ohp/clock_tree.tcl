# Top: the 17 functional trees from the clock muxes, then the scan_clk trunk

source [file join [file dirname [info script]] setup.tcl]
source [file join $flow_dir lib report.tcl]
source [file join $flow_dir lib closure.tcl]
source [file join [file dirname [info script]] clock.tcl]

# both modes at the slow corner, with ideal clocks until the trees stand
set slow_libs [concat [cell_libraries SS] [macro_libraries SS]]
foreach lib $slow_libs {
  read_liberty $lib
}
read_db [stage_file 9_place odb]
foreach mode $modes {
  set_mode $mode
  define_scene [scene_name $mode slow] -mode $mode -liberty $slow_libs
  read_sdc -mode $mode [mode_sdc $mode]
}
set_mode func
source $platform/setRC.tcl
set_dont_use $dont_use
source_hooks

set block [ord::get_db_block]
set_routing_layers -signal $signal_layers -clock $clock_layers
set_wire_rc -clock -layer $clock_wire_layer
estimate_parasitics -placement

# Placement repair buffered scan_clk like a data net. Those buffers go, so
# that the trunk is built as one tree.
set scan_net [[$block findBTerm $scan_clock_port] getNet]
set placement_buffers [scan_clock_buffers $scan_net]
if {[llength $placement_buffers]} {
  remove_buffers {*}$placement_buffers
}
puts "scan_clk buffers from placement removed: [llength $placement_buffers]"

# The tree builder would put the PM banks on one macro tree with the
# partitions and clock them far ahead of the reg_clk flops. They are taken
# off reg_clk for the build and joined to the register tree after it.
set banks [detach_clock_pins fakeram7_256x256 clk]

clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer {*}[clock_tree_options $clock_max_skew]

foreach {inst net} $banks {
  set leaf [nearest_leaf_net $net [$inst findITerm clk]]
  [$inst findITerm clk] connect $leaf
  puts "[$inst getName] clocked from [$leaf getName]"
}
even_clock_trees $clock_max_skew

# The trunk from the south pin to the 17 muxes, built in shift mode, where
# the trees behind the muxes count into its balance, so that their leaves
# and not their roots arrive together.
set_mode shift
set scan_net [[$block findBTerm $scan_clock_port] getNet]
clock_tree_synthesis -clk_nets [list [$scan_net getName]] -buf_list $clock_buffers -root_buf $clock_root_buffer \
  {*}[clock_tree_options $clock_max_skew]
foreach mode $modes {
  set_mode $mode
  set_propagated_clock [all_clocks]
}
set_mode func

# The top's chains end far from their pins at the west end, and the scan-out
# buffers, kept by dont_touch like every port buffer, drove the whole wire
# (scan_out_33 read 1.6 ns of slew in r19). They move beside their pins, and
# repair buffers the wire from the last flop instead.
foreach bterm [$block getBTerms] {
  if {![regexp $scan_out_pattern [$bterm getName]]} {
    continue
  }
  foreach iterm [[$bterm getNet] getITerms] {
    if {[$iterm isOutputSignal]} {
      lassign [box_centre [$bterm getBBox]] x y
      [$iterm getInst] setLocation $x $y
      puts "[[$iterm getInst] getName] moved beside [$bterm getName]"
    }
  }
}

repair_limits_lifted $slew_margin $scan_enable_port $modes

detailed_placement
check_placement -verbose
global_connect

set reports [file join $build reports]
file mkdir $reports
report_cts -out_file $reports/cts.rpt
estimate_parasitics -placement
foreach mode $modes {
  set_mode $mode
  report_clock_skew -digits 1 > $reports/clock_skew_$mode.rpt
  report_clock_latency -digits 1 > $reports/clock_latency_$mode.rpt
}
set_mode func

# port budgets follow the trees from here on
set ::clock_tree_built 1
foreach mode $modes {
  read_sdc -mode $mode [mode_sdc $mode]
}
estimate_parasitics -placement
report_clock_arrivals $modes
report_macro_arrivals $modes

set scan_tree [buffer_tree $scan_enable_port]
puts "scan enable tree: [dict get $scan_tree buffers] buffers in [dict get $scan_tree levels] levels, at most [dict get $scan_tree fanout] loads a net"

record_metrics clock_tree
save_stage 11_cts
