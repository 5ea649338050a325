# redshank_ohp, functional mode (ps, fF)

set ports {0 1 2 3 4 5 6 7}

# Clocks
foreach p $ports {
  create_clock -name rx_clk_$p -period 1000 [get_ports rx_clk_$p]
  create_clock -name tx_clk_$p -period 1000 [get_ports tx_clk_$p]
}
create_clock -name reg_clk -period 4000 [get_ports reg_clk]
set_clock_uncertainty -setup 30 [get_clocks {rx_clk_* tx_clk_*}]
set_clock_uncertainty -hold 10 [get_clocks {rx_clk_* tx_clk_*}]
set_clock_uncertainty -setup 120 [get_clocks reg_clk]
set_clock_uncertainty -hold 10 [get_clocks reg_clk]

# Test pins
# test_mode is low in functional use, which makes the 17 clock muxes pass the functional clocks and enables the memories.
set_case_analysis 0 [get_ports test_mode]
# scan_en is low in functional use, which makes every flop load its data input and every clock gate follow its enable.
set_case_analysis 0 [get_ports scan_en]
# scan_clk is held low in functional use, and the clock muxes keep it out of every tree as well.
set_case_analysis 0 [get_ports scan_clk]

# Variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05
set memories [get_lib_cells {*/fakeram_256x128 */fakeram7_128x64 */fakeregfile_128x64 */fakeram7_256x256}]
set_timing_derate -early -cell_delay 0.90 $memories
set_timing_derate -late -cell_delay 1.10 $memories

# Outside drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]
# Every output ends on kit cell inputs outside, which take at most 320 ps.
set_max_transition 320 [all_outputs]

source /opt/signoff/sdc.tcl

# Framer and fabric ports
foreach p $ports {
  set rx [at_mean_arrival rx_clk_$p]
  set tx [at_mean_arrival tx_clk_$p]
  set framer_in [get_ports "igi${p}_valid igi${p}_soc igi${p}_chan\[*\] igi${p}_row\[*\] igi${p}_wpos\[*\] igi${p}_data\[*\]"]
  set framer_out [get_ports "ego${p}_valid ego${p}_soc ego${p}_chan\[*\] ego${p}_row\[*\] ego${p}_wpos\[*\] ego${p}_data\[*\]"]
  set fabric_in [get_ports "egi${p}_valid egi${p}_soc egi${p}_chan\[*\] egi${p}_row\[*\] egi${p}_wpos\[*\] egi${p}_data\[*\]"]
  set fabric_out [get_ports "igo${p}_valid igo${p}_soc igo${p}_chan\[*\] igo${p}_row\[*\] igo${p}_wpos\[*\] igo${p}_data\[*\]"]
  set_input_delay {*}$rx -max 400 $framer_in
  set_input_delay {*}$rx -min 0 $framer_in
  set_output_delay {*}$rx -max 450 $fabric_out
  set_output_delay {*}$rx -min 0 $fabric_out
  set_input_delay {*}$tx -max 450 $fabric_in
  set_input_delay {*}$tx -min 0 $fabric_in
  set_output_delay {*}$tx -max 400 $framer_out
  set_output_delay {*}$tx -min 0 $framer_out
}

# Management port
set reg [at_mean_arrival reg_clk]
set management_in [get_ports {mgmt_req mgmt_wr mgmt_addr[*] mgmt_wdata[*] mgmt_tick}]
set management_out [get_ports {mgmt_ack mgmt_rdata[*] mgmt_irq}]
set_input_delay {*}$reg -max 2000 $management_in
set_input_delay {*}$reg -min 0 $management_in
set_output_delay {*}$reg -max 2000 $management_out
set_output_delay {*}$reg -min 0 $management_out

# Scan ports
# Chains 4p to 4p+3 run through partition p (rx, rx, tx, tx) and chains 32
# and 33 through our own reg_clk tree. In this mode they carry the ordinary
# paths of their tree, all with the 400 ps budget of the framer pins.
foreach p $ports {
  set rx [at_mean_arrival rx_clk_$p]
  set tx [at_mean_arrival tx_clk_$p]
  set chain [expr {4 * $p}]
  set rx_scan_in [get_ports "scan_in_$chain scan_in_[expr {$chain + 1}]"]
  set tx_scan_in [get_ports "scan_in_[expr {$chain + 2}] scan_in_[expr {$chain + 3}]"]
  set rx_scan_out [get_ports "scan_out_$chain scan_out_[expr {$chain + 1}]"]
  set tx_scan_out [get_ports "scan_out_[expr {$chain + 2}] scan_out_[expr {$chain + 3}]"]
  set_input_delay {*}$rx -max 400 $rx_scan_in
  set_input_delay {*}$rx -min 0 $rx_scan_in
  set_input_delay {*}$tx -max 400 $tx_scan_in
  set_input_delay {*}$tx -min 0 $tx_scan_in
  set_output_delay {*}$rx -max 400 $rx_scan_out
  set_output_delay {*}$rx -min 0 $rx_scan_out
  set_output_delay {*}$tx -max 400 $tx_scan_out
  set_output_delay {*}$tx -min 0 $tx_scan_out
}
set_input_delay {*}$reg -max 400 [get_ports {scan_in_32 scan_in_33}]
set_input_delay {*}$reg -min 0 [get_ports {scan_in_32 scan_in_33}]
set_output_delay {*}$reg -max 400 [get_ports {scan_out_32 scan_out_33}]
set_output_delay {*}$reg -min 0 [get_ports {scan_out_32 scan_out_33}]

# Register and PM crossings
# A request crossing has one cycle of the port clock from our reg_clk flop
# to the partition's first stage. We take 600 ps for the wires along the top
# band, the partition 300 ps inside, and its first stage keeps the rest.
# Going back, the partition takes 300 ps to its pin and we keep 3000 ps of
# the 4000 ps reg_clk cycle to our synchronisers and held-data registers.
# A register write to the source context takes only its configuration bits
# (27:0 and 63:58) from rga_tx_wdata, so bits 57:28 end unread at the
# partition pin and are left out.
set tx_config_bits {}
for {set bit 0} {$bit < 64} {incr bit} {
  if {$bit < 28 || $bit > 57} {
    lappend tx_config_bits "u_port*/rga_tx_wdata\[$bit\]"
  }
}
set crossing_in [get_pins [concat {u_port*/rga_rx_req u_port*/rga_rx_wr u_port*/rga_rx_addr[*] u_port*/rga_rx_wdata[*] u_port*/rga_tx_req u_port*/rga_tx_wr u_port*/rga_tx_addr[*] u_port*/pme_ack} $tx_config_bits]]
set crossing_out [get_pins {u_port*/rga_rx_ack u_port*/rga_rx_rdata[*] u_port*/rga_rx_ready u_port*/rga_tx_ack u_port*/rga_tx_rdata[*] u_port*/rga_tx_ready u_port*/pme_req u_port*/pme_rec[*] u_port*/pme_backlog}]
# Toggles and held words from our reg_clk flops into the partitions are bounded to the partition pin.
set_max_delay 600 -ignore_clock_latency -to $crossing_in
# The same paths have no hold check, because the port clocks that capture them are unrelated to reg_clk.
set_false_path -hold -to $crossing_in
# Toggles and held words from the partitions into our reg_clk flops are bounded through the partition pin.
set_max_delay 3000 -ignore_clock_latency -through $crossing_out
# The same paths have no hold check, because the port clocks that launch them are unrelated to reg_clk.
set_false_path -hold -through $crossing_out

# reg_clk ready level
# rga_reg_ready is our synchronised reg_clk reset, a level into two-stage
# synchronisers in each partition. The same reset clears our request and
# acknowledge toggles one reg_clk cycle later, and the partition must see
# ready fall no later than those, or it takes a cleared toggle for a new
# request. The 4000 ps between them, less one port cycle for the
# synchronisers, the partition's 300 ps and 220 ps of reg_clk uncertainty and
# skew, leave 2480 ps to the partition pin.
set reg_ready [get_pins u_port*/rga_reg_ready]
# The ready level keeps 2000 ps to the partition pin, within what the reset order allows, in place of the toggles' 600 ps.
set_max_delay 2000 -ignore_clock_latency -to $reg_ready
# The same paths have no hold check, because the port clocks that capture them are unrelated to reg_clk.
set_false_path -hold -to $reg_ready

# Resets
# The raw resets arrive at 0 on the clock of the synchroniser that takes them,
# so that their bounds count from the pin. They take no reference pin, because
# its clock latency would count into a path that ignores clock latency.
foreach p $ports {
  set_input_delay -clock rx_clk_$p 0 [get_ports rx_rst_n_$p]
  set_input_delay -clock tx_clk_$p 0 [get_ports tx_rst_n_$p]
}
set_input_delay -clock reg_clk 0 [get_ports reg_rst_n]
# The asynchronous port resets run from the south pins straight to the partition pins, bounded like the requests.
set_max_delay 600 -ignore_clock_latency -to [get_pins {u_port*/rx_rst_n u_port*/tx_rst_n}]
# The port resets have no hold check, because no clock launches them.
set_false_path -hold -to [get_pins {u_port*/rx_rst_n u_port*/tx_rst_n}]
# reg_rst_n is asynchronous and reaches only the first stage of our reset synchroniser at the west end, within one port cycle.
set_max_delay 1000 -ignore_clock_latency -from [get_ports reg_rst_n]
# reg_rst_n has no hold check, because no clock launches it.
set_false_path -hold -from [get_ports reg_rst_n]
