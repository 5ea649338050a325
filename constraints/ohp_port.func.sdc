# ohp_port, functional mode (ps, fF)

# Clocks
create_clock -name rx_clk -period 1000 [get_ports rx_clk]
create_clock -name tx_clk -period 1000 [get_ports tx_clk]
set_clock_uncertainty -setup 30 [get_clocks {rx_clk tx_clk}]
set_clock_uncertainty -hold 10 [get_clocks {rx_clk tx_clk}]
# reg_clk launches the register and PM crossings at the top, so here it is virtual.
create_clock -name reg_clk -period 4000

# Test pins
# test_mode is low in functional use, which gives the memories their enables and the resets their synchronisers.
set_case_analysis 0 [get_ports test_mode]
# scan_en is low in functional use, which makes every flop load its data input and every clock gate follow its enable.
set_case_analysis 0 [get_ports scan_en]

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
set rx [at_mean_arrival rx_clk]
set tx [at_mean_arrival tx_clk]

# Stream ports
# The top gives the framer 400 ps and the fabric 450 ps outside. Its own
# wiring across the south channel or the top band, with the port buffer, is
# taken as 100 ps, so we see 500 ps on the framer side and 550 ps on the
# fabric side. Input and output registers sit at the edge.
set framer_in [get_ports {igi_valid igi_soc igi_chan[*] igi_row[*] igi_wpos[*] igi_data[*]}]
set framer_out [get_ports {ego_valid ego_soc ego_chan[*] ego_row[*] ego_wpos[*] ego_data[*]}]
set fabric_in [get_ports {egi_valid egi_soc egi_chan[*] egi_row[*] egi_wpos[*] egi_data[*]}]
set fabric_out [get_ports {igo_valid igo_soc igo_chan[*] igo_row[*] igo_wpos[*] igo_data[*]}]
set_input_delay {*}$rx -max 500 $framer_in
set_input_delay {*}$rx -min 0 $framer_in
set_output_delay {*}$rx -max 550 $fabric_out
set_output_delay {*}$rx -min 0 $fabric_out
set_input_delay {*}$tx -max 550 $fabric_in
set_input_delay {*}$tx -min 0 $fabric_in
set_output_delay {*}$tx -max 500 $framer_out
set_output_delay {*}$tx -min 0 $framer_out

# Memory ports
# A path between an edge flop and a macro pin at the top has one full cycle.
# The top takes 600 ps of it: the channel of at most 12 um, the offset of the
# macro's clock pin from our registers, and the macro's 50 ps setup or 218 ps
# clock-to-output with its 10% derate. We keep 400 ps. For hold, the macro
# needs 55 ps (50 ps derated) plus 25 ps of clock offset, and its read data
# comes at least 196 ps (218 ps less 10%) after the clock, of which we count
# 150 ps.
set rx_memory_out [get_ports {skc_ce skc_we skc_addr[*] skc_wdata[*] bwt_wen bwt_waddr[*] bwt_wdata[*]}]
set tx_memory_out [get_ports {src_ce src_we src_addr[*] src_wdata[*] bwt_ren bwt_raddr[*]}]
set rx_memory_in [get_ports {skc_rdata[*]}]
set tx_memory_in [get_ports {src_rdata[*] bwt_rdata[*]}]
set_output_delay {*}$rx -max 600 $rx_memory_out
set_output_delay {*}$rx -min -80 $rx_memory_out
set_output_delay {*}$tx -max 600 $tx_memory_out
set_output_delay {*}$tx -min -80 $tx_memory_out
set_input_delay {*}$rx -max 600 $rx_memory_in
set_input_delay {*}$rx -min 150 $rx_memory_in
set_input_delay {*}$tx -max 600 $tx_memory_in
set_input_delay {*}$tx -min 150 $tx_memory_in
# The macro pins take at most 227 ps, and the top has no cell in the channel.
# The channel wire and the 5 fF macro pin load our pins a little more than
# set_load does, so we hold them to 200 ps.
set_max_transition 200 $rx_memory_out
set_max_transition 200 $tx_memory_out

# Scan ports
# Chains 0 and 1 run on the rx tree and chains 2 and 3 on the tx tree. Their
# pins sit beside the framer pins and take the same budget.
set rx_scan_in [get_ports {scan_in[0] scan_in[1]}]
set tx_scan_in [get_ports {scan_in[2] scan_in[3]}]
set rx_scan_out [get_ports {scan_out[0] scan_out[1]}]
set tx_scan_out [get_ports {scan_out[2] scan_out[3]}]
set_input_delay {*}$rx -max 500 $rx_scan_in
set_input_delay {*}$rx -min 0 $rx_scan_in
set_input_delay {*}$tx -max 500 $tx_scan_in
set_input_delay {*}$tx -min 0 $tx_scan_in
set_output_delay {*}$rx -max 500 $rx_scan_out
set_output_delay {*}$rx -min 0 $rx_scan_out
set_output_delay {*}$tx -max 500 $tx_scan_out
set_output_delay {*}$tx -min 0 $tx_scan_out

# Register and PM crossings
# These ports run to or from reg_clk flops at the top, asynchronous to rx_clk
# and tx_clk. A request crossing has one cycle of the port clock from the
# reg_clk flop to our first stage. The top takes 600 ps of it for the band,
# we take 300 ps between the pin and the edge flop, and the first stage keeps
# 100 ps. Outputs get the same 300 ps, and the top has the rest of a reg_clk
# cycle. The inputs are launched at 0 on the virtual reg_clk, so that the
# bounds below count from the pin.
set crossing_in [get_ports {rga_rx_req rga_rx_wr rga_rx_addr[*] rga_rx_wdata[*] rga_tx_req rga_tx_wr rga_tx_addr[*] rga_tx_wdata[*] rga_reg_ready pme_ack}]
set crossing_out [get_ports {rga_rx_ack rga_rx_rdata[*] rga_rx_ready rga_tx_ack rga_tx_rdata[*] rga_tx_ready pme_req pme_rec[*] pme_backlog}]
set_input_delay -clock reg_clk 0 $crossing_in
# Toggles into synchronisers and words held until the toggle is seen arrive from reg_clk, so we bound them from the pin.
set_max_delay 300 -ignore_clock_latency -from $crossing_in
# The same inputs have no hold check, because reg_clk is unrelated to our clocks.
set_false_path -hold -from $crossing_in
# Toggles and held words for reg_clk flops at the top are bounded to the pin.
set_max_delay 300 -ignore_clock_latency -to $crossing_out
# The same outputs have no hold check, because reg_clk is unrelated to our clocks.
set_false_path -hold -to $crossing_out

# Resets
# The raw resets arrive at 0 on the clock of their synchroniser, so that the
# bound below counts from the pin. They take no reference pin, because its
# clock latency would count into a path that ignores clock latency.
set_input_delay -clock rx_clk 0 [get_ports rx_rst_n]
set_input_delay -clock tx_clk 0 [get_ports tx_rst_n]
# The raw resets are asynchronous and reach only the first stage of their synchronisers, within the same 300 ps.
set_max_delay 300 -ignore_clock_latency -from [get_ports {rx_rst_n tx_rst_n}]
# The raw resets have no hold check, because no clock launches them.
set_false_path -hold -from [get_ports {rx_rst_n tx_rst_n}]
