# Port partition: pin order

source [file join [file dirname [info script]] setup.tcl]
source [file join $flow_dir lib pins.tcl]
load_stage 2_floorplan

# memory edge: each pin at the height of the macro pin across the channel
set sizes [column_sizes]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
foreach {bus kind macro_bus} $fp::memory_pins {
  set master_name [dict get $fp::column $kind]
  set master [[ord::get_db] findMaster $master_name]
  set base [expr {$fp::column_offset + [fp::column_y $kind $sizes]}]
  foreach name [port_bits $bus] {
    set macro_pin [string map [list $bus $macro_bus] $name]
    set box [[$master findMTerm $macro_pin] getBBox]
    set y [expr {$base + ([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
    place_side_pin east $name $memory_layer $y
  }
}

# north: fabric words, then PM events and register access, rx nearest the sink context
set north [interleave igo_data egi_data]
lappend north {*}[expand_ports {
  {igo_valid igo_soc igo_chan igo_row igo_wpos}
  {egi_valid egi_soc egi_chan egi_row egi_wpos}
  {pme_req pme_rec pme_backlog pme_ack rga_reg_ready}
  {rga_tx_req rga_tx_wr rga_tx_addr rga_tx_ack rga_tx_ready}
}]
lappend north {*}[interleave rga_tx_wdata rga_tx_rdata]
lappend north {*}[expand_ports {{rga_rx_req rga_rx_wr rga_rx_addr rga_rx_ack rga_rx_ready}}]
lappend north {*}[interleave rga_rx_wdata rga_rx_rdata]
place_edge_pins north $north $edge_layers $core_margin [expr {$die_width - $core_margin}]

# south: framer words round the clock, reset and test pins in the middle
set data [interleave igi_data ego_data]
set half [expr {[llength $data] / 2}]
set south [lrange $data 0 [expr {$half - 1}]]
lappend south {*}[expand_ports {{scan_in scan_out test_mode scan_en rx_rst_n rx_clk tx_clk tx_rst_n}}]
lappend south {*}[lrange $data $half end]
lappend south {*}[expand_ports {
  {igi_valid igi_soc igi_chan igi_row igi_wpos}
  {ego_valid ego_soc ego_chan ego_row ego_wpos}
}]
place_edge_pins south $south $edge_layers $core_margin [expr {$die_width - $core_margin}]

set unplaced [unplaced_pins]
if {[llength $unplaced]} {
  error "pins without a place: $unplaced"
}

save_stage 4_pins
