r12: memory outputs between hold at FF and setup at SS
======================================================

Up to r11 each session read the FF libraries first, so the cells were linked
to them. The FF view of XOR2 and XNOR2 has an arc that the SS view lacks, and
the router then timed the slow corner with FF tables on that arc::

   [WARNING STA-1111] asap7sc7p5t_SIMPLE_RVT_SS_nldm_211120/XNOR2x2_ASAP7_75t_R
   lacks a group A to Y; the linked cell's tables time it.

The flow now reads the SS libraries first. With that, r12 missed setup by
17 ps after routing, on memory outputs alone::

   -16.6  u_eg_source.src_addr_q[1]$_DFFE_PP_/QN  ->  src_addr[1]
   -14.5  u_eg_source.bwt_raddr_q[0]$_DFF_P_/QN  ->  bwt_raddr[0]
   -13.1  u_eg_source.src_wdata_q[22]$_DFF_P_/QN  ->  src_wdata[22]

These pins must hold 80 ps after the clock at FF and arrive 600 ps before the
next edge at SS. On ``src_addr[1]`` the flop and the pin's inverter take 58 ps
at FF, and the pin needs 101 ps after the launching flop's clock edge, so hold
repair has to add some 45 ps with its 5 ps margin. At SS the same path has
194 ps to spend. Hold repair had used delay cells, whose delay grows most
from FF to SS, and their 72 ps at FF cost 210 ps at SS:

.. list-table::
   :header-rows: 1

   * - Cell on ``src_addr[1]``
     - FF (ps)
     - SS (ps)
   * - HB4xp67
     - 36.9
     - 112.3
   * - HB2xp67
     - 20.6
     - 59.6
   * - HB1xp67
     - 14.8
     - 38.3

Buffers take about 2.6 times their FF delay at SS (BUFx2 11.7 and 30.9 ps),
so 45 ps of hold at FF costs them some 120 ps at SS.

Hold repair now runs in two passes. The first, with delay cells allowed,
leaves out the memory outputs (a temporary ``set_false_path -hold`` to them
in both modes). The second, with the delay cells barred again, repairs only
what is left, which is those pins. Setup repair never sees the delay cells.

.. list-table::
   :header-rows: 1

   * - Run
     - Setup (ns)
     - TNS (ns)
     - Hold at FF (ns)
     - Hold cell area
   * - r12, one pass
     - -0.017
     - -0.135
     - -0.002
     - 139.3 um2 (3.8%)
   * - r13, two passes
     - 0.007
     - 0.000
     - 0.005
     - 264.5 um2 (7.1%)

The window is narrow by its nature: the two margins add up to some 20 ps at
SS, and each run divides them differently. The constraints set it (output
delays of 600 ps and -80 ps on the memory ports).
