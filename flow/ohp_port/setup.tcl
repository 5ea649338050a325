# Port partition: settings of every stage

source [file join [file dirname [info script]] .. lib settings.tcl]

set top ohp_port
set signal_layers M2-M6
set clock_layers M4-M6

# outline from the shared floorplan, core a few rows in
set die_width $fp::part_width
set die_height $fp::part_height
set core_margin 0.54

# pins: fabric and register side north, framer side south, memories east
set edge_layers {M5 M3}
set memory_layer M4

# four chains, two in each tree, on scan_in[k] and scan_out[k]
set scan_chains {
  rx_clk {0 1}
  tx_clk {2 3}
}
set scan_in_format {scan_in[%d]}
set scan_out_format {scan_out[%d]}
set scan_out_pattern {^scan_out\[}
set scan_enable_port scan_en

set place_density 0.70
set route_adjustment 0.25
