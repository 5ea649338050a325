r16: sign-off excerpts of the routed partition
==============================================

Short excerpts of three sign-off runs on the routed ``ohp_port`` of run r16
(commit e7a637e): ``--only timing,layout``, then ``--only power,ir`` after the
netlist's net names stopped clashing with port names, then ``--only decks``.
For each check the first two items are shown, or the failing ones. The whole
run (bench on the netlists, equivalence, crossings, structure) has not been
made yet, so the partition is not signed off. The lines were taken from each
run's report.json.

::

   PASS  placement
           placed: 0 instances are not placed
           inside: 0 cells lie outside the die
   PASS  grid
           nets: 0 kinds of supply net are missing
           pins: 0 supply pins are on no net of their kind (global_connect ties cells that were added late)
   PASS  routing
           inside: 0 signal nets have a wire or pin wholly outside the die
           opens: 0 of 21490 signal nets open
   PASS  corners
           typical: a typical corner is needed for power and clock slew
           used: 0 corners are in no mode
   PASS  parasitics
           SS: 0 of 21364 loaded nets have no or partial parasitics (unrouted or open?)
           TT: 0 of 21364 loaded nets have no or partial parasitics (unrouted or open?)
   PASS  slack
           setup/func/SS: 0.054205 ns (at least 0), rga_rx_wdata[119] to u_reg_access.rx_wdata[119]$_DFF_P_/D
           output_setup/func/SS: 0.021998 ns (at least 0), u_ig_sink.bwt_wdata_q[16]$_DFF_P_/QN to bwt_wdata[16]
   PASS  clocks
           tree/func: 7104 clock pins
           port_skew/func/SS/tx_clk: 0.0029304 ns (at most 0.05), u_eg_source.out_data[58]$_DFF_P_/CLK at 0.1736, mean 0.1766; 0 of 506 port registers over
   PASS  electrical
           slew/func/SS: 0 pins over; worst scan_out[1] 0.2374 ns (at most 0.32)
           capacitance/func/SS: 0 pins over; worst hold3910/Y 1.388 fF (at most 23.04)
   PASS  sdc
           read/func: holds at 3 corners
           no_help/func: holds at 3 corners
   PASS  constrained
           views: 0 cells or macros on signal nets have no Liberty view
           input_delay/func: 0 inputs have no set_input_delay
   PASS  exceptions
           reasons: 0 of 12 exceptions have no reason (a comment of three words or more right above or after it, or -comment)
           paths: 0 of 12 exceptions match no path in any mode
   PASS  power
           annotated: 100 % (at least 95), of 76250 pins
           total: 10.8 mW on the run test=workload, mode func, corner TT
   PASS  ir
           drop/VDD: 0.427 % (at most 1), 2.99 mV at egi_data_67_port_buffer (9.207, 140.67)
           drop/VSS: 0.33757 % (at most 1), 2.36 mV at clkbuf_leaf_27_tx_clk (14.688, 37.26)
   PASS  drc
           gds/wires: 0 wires, vias or pins of the database are missing from the GDS
           gds/cells: 0 cells differ between the GDS and the database
   PASS  lvs
           gds/wires: 0 wires, vias or pins of the database are missing from the GDS
           gds/cells: 0 cells differ between the GDS and the database
