# Port partition: settings of every stage

source [file join [file dirname [info script]] .. lib settings.tcl]

set top ohp_port
set signal_layers M2-M6
set clock_layers M4-M6

# outline from the shared floorplan, core a few rows in
set die_width $fp::part_width
set die_height $fp::part_height
set core_margin $fp::part_margin

# pins: fabric and register side north, framer side south, memories east.
# The edge pins are all on M5: mirrored at the top, a partition's M3 pins
# would stand 6 nm off the top's M3 tracks wherever its M5 pins meet theirs.
set edge_layers {M5}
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

# clock trees: skew held well inside the 100 ps of a domain, for routing and derates
set clock_max_skew 50

# slew limits keep 15% in hand for the wires that routing adds
set slew_margin 15

# repair margins after the tree; hold keeps a few ps for the top's flat timing
set setup_margin 5
set hold_margin 5

# Memory outputs must hold 80 ps after the clock at FF and arrive 600 ps
# before the next at SS, a window that only buffers fit into.
set narrow_hold_ports {skc_ce skc_we skc_addr* skc_wdata* src_ce src_we src_addr* src_wdata* bwt_wen bwt_waddr* bwt_wdata* bwt_ren bwt_raddr*}
