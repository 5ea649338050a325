r17: the top's clock trees, and buffers against switching neighbours
===================================================================

This was the first run of the top past placement, on the partition of r16.
The clock stage builds the 17 functional trees from the clock muxes in mode
``func``, then the ``scan_clk`` trunk from the south pin in mode ``shift``.
Synthesis maps each clock mux to an OA222 cell. Three things are done around
the tree builder:

* The 19 buffers that placement repair put on ``scan_clk`` are removed, so
  that the trunk is built as one tree.
* The PM banks' clock pins are taken off ``reg_clk`` for the build and then
  joined to the leaf net of the register tree nearest each bank. Left on the
  net, the builder puts them on one macro tree with the partitions and clocks
  them far ahead of the ``reg_clk`` flops.
* The trunk is built in shift mode after the functional trees, where the
  builder counts the trees behind the muxes into its balance. The leaves of
  all 17 trees, not their roots, then arrive together (design review DR-8).

Each port tree has three sinks: the partition's clock pin and two memory
clock pins. The builder reads the partition's internal insertion delay from
its timing view (``max_clock_tree_path``, about 200 ps at SS) and delays the
memories by that much. For example, ``u_port0/rx_clk`` was reached at 120 ps
and ``u_sink_ctx0`` at 344 ps.

The trees and the repair on them went well. At global route, however, slew
repair found 11,283 nets into or over the partitions "that need sharper
edges" and inserted 10,401 buffers. These are the router's cures against
switching neighbours, which no limit of the top asks for. They sped up paths
into the PM slices, and hold repair then needed 9,026 hold cells.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup SS (ns)
     - Hold SS / FF (ns)
     - Cells
     - Cell area (um2)
     - Hold cells
   * - Clock trees
     - 0.177
     - -0.073 / -0.064
     - 35,708
     - 4,551.0
     - 0
   * - Repair on the trees
     - 0.156
     - 0.040 / 0.013
     - 38,444
     - 4,708.2
     - 276.5 um2 (5.9%)
   * - Global route
     - 0.156
     - -0.028 / -0.045
     - 38,444
     - 4,708.2
     - 5.9%
   * - Repair on the global route
     - 0.125
     - 0.045 / 0.010
     - 57,941
     - 6,169.7
     - 893.0 um2 (14.5%)

Global route left 144 tracks of overflow. The run was stopped at global
route because the hold cells broke the top's 10% budget. The cures are now
turned off in the router's settings for the top from the clock stage on
(r18). Turned off from the floorplan on, they also changed placement repair,
and a scan chain of the top broke after 1,991 flops.

``reg_clk`` is the weak tree. Its mux sits at the middle of the strip, 390 um
from the west pin, and its leaves were reached at 620 to 681 ps after the
tree (skew 61 ps), over the 600 ps insertion target. At global route the
estimate grew to 776 to 888 ps.
