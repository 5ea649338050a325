# redshank_ohp, scan shift mode (ps, fF)

# Clock
create_clock -name scan_clk -period 10000 [get_ports scan_clk]
set_clock_uncertainty -setup 30 [get_clocks scan_clk]
set_clock_uncertainty -hold 10 [get_clocks scan_clk]

# Test pins
# test_mode is high in shift, which makes all 17 clock muxes pass scan_clk, holds the memory enables low and the synchronised resets inactive.
set_case_analysis 1 [get_ports test_mode]
# scan_en is high in shift, which makes every flop load its scan input and opens every clock gate.
set_case_analysis 1 [get_ports scan_en]
# The functional clock pins are held low in shift, and the clock muxes keep them out of every tree as well.
set_case_analysis 0 [get_ports {reg_clk rx_clk_* tx_clk_*}]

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
set scan [at_mean_arrival scan_clk]

# Data ports
# Every register runs on scan_clk in this mode. Setup has half the shift
# cycle outside, and hold counts the data as arriving with the clock.
set data_in [get_ports {mgmt_req mgmt_wr mgmt_addr[*] mgmt_wdata[*] mgmt_tick igi* egi* scan_in_*}]
set_input_delay {*}$scan -max 5000 $data_in
set_input_delay {*}$scan -min 0 $data_in
set_output_delay {*}$scan -max 5000 [all_outputs]
set_output_delay {*}$scan -min 0 [all_outputs]

# Resets
# The raw resets arrive at 0 on scan_clk, with no reference pin, so that their bounds count from the pin.
set_input_delay -clock scan_clk 0 [get_ports {reg_rst_n rx_rst_n_* tx_rst_n_*}]
# The port resets stay asynchronous in shift and keep their 600 ps to the partition pins.
set_max_delay 600 -ignore_clock_latency -to [get_pins {u_port*/rx_rst_n u_port*/tx_rst_n}]
# The port resets have no hold check, because no clock launches them.
set_false_path -hold -to [get_pins {u_port*/rx_rst_n u_port*/tx_rst_n}]
# reg_rst_n stays asynchronous in shift and reaches only the first stage of our reset synchroniser, within one port cycle.
set_max_delay 1000 -ignore_clock_latency -from [get_ports reg_rst_n]
# reg_rst_n has no hold check, because no clock launches it.
set_false_path -hold -from [get_ports reg_rst_n]
