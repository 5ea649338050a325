r04 to r07: top placement and the band
======================================

The top was placed on the designed floorplan: die 728.136 x 160.110 um, the
eight partitions (41.328 x 141.504 um) with their columns and PM banks as in
``flow/lib/geometry.tcl``, plain channels of 5.04 um, a south channel of
2.16 um and a band of 12.1 um over partitions and columns. Setup is read at
SS with ideal clocks, the partition's placed timing view and the memories'
10% derate.

Placed timing is within a few ps of the clock. The worst paths, after
detailed placement of r07:

.. list-table::
   :header-rows: 1

   * - Start
     - End
     - Slack (ps)
   * - ``u_port7`` (tx_clk_7, ``ego_data[94]`` register)
     - ``ego7_data[94]``
     - -5.4
   * - ``u_port3`` (tx_clk_3)
     - ``ego3_data[94]``
     - -5.2

Every port's ``ego_data[94]`` fails by 4 to 5 ps the same way. Inside the
partition the path is 224 ps, but the partition's view gives the pin 501 ps
from tx_clk at the top's load; r08 finds the cause in the scan stitching and
mends it.

Global routing does not fit. Nine tenths of the overflow is on the
horizontal layers of the band (M2, M4, M6), where the top's east-west wires
must pass the partitions, which own M1 to M6. The register bus returns each
port's 128-bit read word to ``reg_if`` at the west end (``xing_rdata``, 1,024
bits) and each PM slice its 256-bit snapshot (``pm_snap``, 1,024 bits), and
sends one 128-bit write word to all eight crossings. Some 2,200 wires thus
cross the band at its west end, where it has about 770 horizontal tracks.
The router also times these paths over detours::

   [WARNING GRT-9012] 16% of the die asks for more than detailed routing can
   fill, up to 589% near (238.3, 143.6) um.
   Total          8370450       2320035           27.72%    24 / 17 / 216216

   Startpoint: u_reg_rst_sync.u_sync.stage2$_DFF_P_ (reg_clk)
   Endpoint: u_port7 (rx_clk_7), pin rga_reg_ready     -202.3   slack (VIOLATED)

.. list-table::
   :header-rows: 1

   * - Run
     - Top RTL
     - Placement
     - WNS placed (ns)
     - WNS routed (ns)
     - Overflow (tracks)
     - Cells
   * - r04
     - first
     - timed, no fences
     - -0.017
     - -0.269
     - 260,529
     - 46,721
   * - r05
     - second
     - every unit fenced
     - failed
     -
     -
     -
   * - r06
     - second
     - PM slices fenced
     - -0.055
     - -0.537
     - 1,334,144
     - 62,094
   * - r07
     - second
     - timed, no fences
     - -0.005
     - -0.202
     - 216,216
     - 38,384

Fences beside the units' own macros and partitions did not help. With every
unit fenced (r05), the rest of the top's cells had too little room and
legalisation failed (DPL-0036, 179,782 sites short). With only the PM slices
fenced (r06), the register bus grew longer and placement and repair added
some 24,000 more buffers than without fences (r07).
The flow therefore leaves the top's units to timed placement (r07).

The band cannot carry these buses at any plausible height: the read words
alone would need some 60 um. The fix is in the RTL: return read data on one
128-bit bus that each crossing ORs its word into along the band, and read
the PM snapshot a 32-bit lane at a time at its slice, which would leave some
300 wires at the west end.

Not checked: hold, the clock trees, detailed routing, and the top's
equivalence with its RTL.
