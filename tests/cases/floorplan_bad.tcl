# A floorplan that breaks the targets: a channel wider than 12 um, a memory
# column raised into the top band and above its partition's edge, partition
# signals on M7, and a scan chain that crosses from the rx tree to the tx tree.

set fp::channel 14.4
set fp::column_offset 8.0
if {$::env(LEVEL) eq "ohp_port"} {
  set signal_layers M2-M7
  set scan_chains {
    rx_clk {0 1 2}
    tx_clk {3}
  }
}
