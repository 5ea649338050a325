# Top: pin order, framer and fabric pins straight over their partition's own pins

source [file join [file dirname [info script]] setup.tcl]
source [file join $flow_dir lib pins.tcl]
load_stage 3_macros

set block [ord::get_db_block]

proc centre_x {box} {
  return [expr {([$box xMin] + [$box xMax]) / 2.0 / [[ord::get_db_tech] getDbUnitsPerMicron]}]
}

proc pin_layer {iterm} {
  foreach mpin [[$iterm getMTerm] getMPins] {
    foreach box [$mpin getGeometry] {
      return [[$box getTechLayer] getName]
    }
  }
  return {}
}

# management, reset and test pins on the west end, scan_clk mid-south.
# reg_clk enters at the height of the top band, in line with its mux at
# mid-strip: from the south-west corner (r25) its wire to the mux ran 150 um
# further, and its last registers missed the insertion limit at SS.
set west [expand_ports [list {reg_rst_n mgmt_req mgmt_wr mgmt_addr mgmt_wdata mgmt_tick mgmt_ack mgmt_rdata mgmt_irq test_mode scan_en}]]
set core [fp::core]
place_side_pins west $west $west_layers [lindex $core 1] [fp::band_y]
place_side_pin west reg_clk M6 [expr {[fp::band_y] + $fp::band / 2}]
place_edge_pin south scan_clk M5 [expr {$die_width / 2}]

# the top's own chains at the south of the west end
set chains [expand_ports {{scan_in_32 scan_out_32 scan_in_33 scan_out_33}}]
place_edge_pins south $chains {M5} [lindex $core 0] [expr {[lindex $core 0] + $fp::west_end}]

# port clocks at their muxes, beside the partition's clock pins
foreach name [unplaced_pins] {
  if {![regexp {^(rx|tx)_clk_[0-9]+$} $name]} {
    continue
  }
  foreach iterm [[[$block findBTerm $name] getNet] getITerms] {
    set mux [$iterm getInst]
    place_edge_pin south $name M5 [centre_x [$mux getBBox]]
    break
  }
}

# every other pin straight over or under the partition pin that it joins
foreach name [unplaced_pins] {
  set net [[$block findBTerm $name] getNet]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[[$inst getMaster] getName] ne "ohp_port"} {
      continue
    }
    set box [$iterm getBBox]
    set part [$inst getBBox]
    set edge [expr {[$box yMin] - [$part yMin] < [$part yMax] - [$box yMax] ? "south" : "north"}]
    set layer [dict get $edge_layer_for [pin_layer $iterm]]
    place_edge_pin $edge $name $layer [centre_x $box]
    break
  }
}

set unplaced [unplaced_pins]
if {[llength $unplaced]} {
  error "pins without a place: [lrange $unplaced 0 9] ([llength $unplaced])"
}

save_stage 4_pins
