# ohp_port, scan shift mode (ps, fF)

# Clock
# In shift the top's clock muxes put scan_clk on both clock pins.
create_clock -name scan_clk -period 10000 [get_ports {rx_clk tx_clk}]
set_clock_uncertainty -setup 30 [get_clocks scan_clk]
set_clock_uncertainty -hold 10 [get_clocks scan_clk]

# Test pins
# test_mode is high in shift, which holds the memory enables low and the synchronised resets inactive.
set_case_analysis 1 [get_ports test_mode]
# scan_en is high in shift, which makes every flop load its scan input and opens every clock gate.
set_case_analysis 1 [get_ports scan_en]

# Variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# Outside drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]
# Every output ends on kit cell inputs at the top or beyond it, the memory
# pins aside, and those take at most 320 ps.
set_max_transition 320 [all_outputs]

source /opt/signoff/sdc.tcl
set scan [at_mean_arrival scan_clk]

# Data ports
# In shift every port of this level is launched or captured on scan_clk
# at the top, so the register and PM crossings become ordinary paths with a
# hold check. Setup has half the shift cycle outside. Hold counts the data as
# arriving with the clock, except at the memory pins, which keep the margins
# of the functional mode.
set memory_out [get_ports {skc_ce skc_we skc_addr[*] skc_wdata[*] src_ce src_we src_addr[*] src_wdata[*] bwt_wen bwt_waddr[*] bwt_wdata[*] bwt_ren bwt_raddr[*]}]
set memory_in [get_ports {skc_rdata[*] src_rdata[*] bwt_rdata[*]}]
set stream_in [get_ports {igi_valid igi_soc igi_chan[*] igi_row[*] igi_wpos[*] igi_data[*] egi_valid egi_soc egi_chan[*] egi_row[*] egi_wpos[*] egi_data[*]}]
set stream_out [get_ports {igo_valid igo_soc igo_chan[*] igo_row[*] igo_wpos[*] igo_data[*] ego_valid ego_soc ego_chan[*] ego_row[*] ego_wpos[*] ego_data[*]}]
set crossing_in [get_ports {rga_rx_req rga_rx_wr rga_rx_addr[*] rga_rx_wdata[*] rga_tx_req rga_tx_wr rga_tx_addr[*] rga_tx_wdata[*] rga_reg_ready pme_ack}]
set crossing_out [get_ports {rga_rx_ack rga_rx_rdata[*] rga_rx_ready rga_tx_ack rga_tx_rdata[*] rga_tx_ready pme_req pme_rec[*] pme_backlog}]
set scan_in [get_ports {scan_in[*]}]
set scan_out [get_ports {scan_out[*]}]
set_input_delay {*}$scan -max 5000 $stream_in
set_input_delay {*}$scan -min 0 $stream_in
set_input_delay {*}$scan -max 5000 $crossing_in
set_input_delay {*}$scan -min 0 $crossing_in
set_input_delay {*}$scan -max 5000 $scan_in
set_input_delay {*}$scan -min 0 $scan_in
set_input_delay {*}$scan -max 5000 $memory_in
set_input_delay {*}$scan -min 150 $memory_in
set_output_delay {*}$scan -max 5000 $stream_out
set_output_delay {*}$scan -min 0 $stream_out
set_output_delay {*}$scan -max 5000 $crossing_out
set_output_delay {*}$scan -min 0 $crossing_out
set_output_delay {*}$scan -max 5000 $scan_out
set_output_delay {*}$scan -min 0 $scan_out
set_output_delay {*}$scan -max 5000 $memory_out
set_output_delay {*}$scan -min -80 $memory_out
# The macro pins take at most 227 ps, as in functional use.
set_max_transition 200 $memory_out

# Resets
# The raw resets arrive at 0 on scan_clk, with no reference pin, so that the bound below counts from the pin.
set_input_delay -clock scan_clk 0 [get_ports {rx_rst_n tx_rst_n}]
# The raw resets stay asynchronous in shift and reach only the first stage of their synchronisers, within 300 ps as in functional use.
set_max_delay 300 -ignore_clock_latency -from [get_ports {rx_rst_n tx_rst_n}]
# The raw resets have no hold check, because no clock launches them.
set_false_path -hold -from [get_ports {rx_rst_n tx_rst_n}]
