# Top: settings of every stage

source [file join [file dirname [info script]] .. lib settings.tcl]

set top redshank_ohp
set signal_layers M2-M7
set clock_layers M4-M7
if {[info exists ::env(BLOCK_LEFS)]} {
  fp::follow_partition [lindex $::env(BLOCK_LEFS) 0]
}
lassign [fp::die] die_width die_height

# framer and fabric pins over their partition, on the partition pin's layer
# or on M7 above an M3 pin; management, reset and test pins on the west end
set edge_layer_for {M5 M5 M3 M7}
set west_layers {M4 M6}

# two chains in the reg_clk tree on scan_in_32/33 and scan_out_32/33
set scan_chains {
  reg_clk {32 33}
}
set scan_in_format scan_in_%d
set scan_out_format scan_out_%d
set scan_out_pattern {^scan_out_3[23]$}
set scan_enable_port scan_en

set macro_halo {1.08 0.54}
set place_density 0.60
set route_adjustment 0.25

# clock trees: skew within the 100 ps of a domain, with room for routing
set clock_max_skew 50
set scan_clock_port scan_clk

# slew limits keep 15% in hand for the wires that routing adds
set slew_margin 15

# repair margins after the trees
set setup_margin 5
set hold_margin 5

# no port of the top sits in a window as narrow as the partition's memory pins
set narrow_hold_ports {}

# scan_clk trunk: delay cells ahead of the port muxes' scan inputs. In shift,
# sign-off times the partitions' inputs and outputs against the mean clock
# arrival at the top's flops. The fast view's outputs take at least 146 ps
# from the partition's clock pin and its inputs hold for 71 ps after it, so
# the clock pins belong between 158 and 66 ps ahead of that mean at FF: with
# them 209 ps ahead the outputs failed hold by 40 ps (r20), and with the port
# leaves at the mean the inputs failed by 47 ps (r21). The early launch, the
# late capture (5% each way) and a reference register up to 20 ps past the
# mean take about 35 ps off each end, so the clock pins are aimed at 90 ps
# ahead, which still left outputs failing at 110 (r22), and the crossings into
# reg_clk's flops gain by it too. The partition's rx tree is 17 ps longer than
# its tx tree at FF (121 and 104 ps on average, about 30 ps apart at SS), so
# the rx pins are aimed that much further ahead, which keeps the rx leaves and
# the top's memory clock pins on the tx trees within the 100 ps skew in shift
# at SS. With both sides aimed alike, scan_clk spread 106 and 104 ps there
# (r48). On the global routes reg_clk's leaves arrive about 75 ps later at FF
# than on extracted wires (r21), so global route sets the trunk 70 ps further
# ahead, and the detailed route sets it again on extracted wires.
set scan_delay_cell BUFx2_ASAP7_75t_R
set scan_delay_step 14
set scan_pin_offset -90
set scan_rx_lead 17
set scan_route_shift 70
