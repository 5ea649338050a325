r03: partition outline from the placed area
===========================================

The first placement (r02) used an outline of 43.200 x 141.504 um, taken from
the synthesized area with an allowance for the scan swap. It placed 3,386 um2
of cells, 55.4% of the outline. The outline was then set from the placed cell
area over the partition utilization of 0.58, at the height of the column:
3,390 / 0.58 / 141.504 = 41.3 um, rounded up to the 0.144 um grid of the
M3 and M5 tracks. Its area is 5,848 um2.

.. list-table::
   :header-rows: 1

   * - Run
     - Outline (um)
     - Utilization
     - WNS placed (ns)
     - WNS global route (ns)
     - Overflow
   * - r02
     - 43.200 x 141.504
     - 55.4%
     - 0.119
     - 0.116
     - 0
   * - r03
     - 41.328 x 141.504
     - 58.0%
     - 0.154
     - 0.143
     - 0

Timing is at SS with ideal clocks, 5% derates and 30 ps of uncertainty. The
worst setup endpoint after placement is ``rga_rx_ready``, on the 300 ps bound
of the register crossing, with 154 ps to spare. On rx_clk the worst is the
PM loss counter (``u_pm_queue.lost[1]``, 159 ps), on tx_clk the source
context write data (``src_wdata[53]``, 186 ps). Every port and memory pin
meets its budget. The four chains are 2,363, 2,363, 1,189
and 1,189 flops and stay whole through repair.

Not checked here: hold (the worst at SS with ideal clocks is -6 ps, on
``u_eg_source.in_data`` inputs, and is repaired after the clock tree),
detailed routing and anything after placement.
