r18: the top to global route, and a detailed route that does not close
=====================================================================

The top ran from the floorplan on the partition of r16, with the router's
cures against switching neighbours off from the clock stage on (r17). It
reached global route with timing met in both modes at SS and FF and 124
tracks of overflow, but the detailed route did not close.

Clock trees
-----------

The 17 functional trees and the ``scan_clk`` trunk are built as in r17. Each
port tree balances its memories to the partition's internal insertion delay
from the timing view: ``u_port0/rx_clk`` is reached at 138 ps and
``u_sink_ctx0`` at 321 ps at SS.

On the global routes the trees of ``reg_clk`` come out about 100 ps slower
than they were built on estimated wires, and the port trees do not. The
global-route stage therefore measures, in shift at SS, the leaves of each
port tree (at its memory clock pin, which stands for the partition's inner
leaves) against the mean of the top's flops. It puts BUFx2 cells of about
24 ps ahead of the port muxes' scan inputs until the port leaves are within
one cell of 15 ps ahead of that mean (design review DR-8). This run took 38
cells, and the port leaves then stood at 668 to 691 ps against 705 ps.

.. list-table::
   :header-rows: 1

   * - Clock, SS
     - After the trees (ps)
     - At global route (ps)
   * - ``reg_clk`` insertion
     - 634 to 723
     - 723 to 854
   * - ``reg_clk`` skew
     - 89
     - 131
   * - ``scan_clk`` at the top's flops
     - 569 to 658
     - 614 to 745
   * - Port trees, memory pins
     - 280 to 340
     - 280 to 345

Figures by stage
----------------

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup SS (ns)
     - Hold SS / FF (ns)
     - Cells
     - Cell area (um2)
     - Hold cells
   * - Placement
     - 0.244
     - 0.027 (ideal clocks)
     - 35,198
     - 4,423.1
     - 0
   * - Repair on the trees
     - 0.157
     - 0.026 / 0.008
     - 37,827
     - 4,613.1
     - 312.2 um2 (6.8%)
   * - Global route
     - 0.157
     - -0.026 / -0.063
     - 37,827
     - 4,613.1
     - 6.8%
   * - Repair on the global route
     - 0.155
     - 0.013 / 0.007
     - 45,639
     - 5,156.5
     - 852.9 um2 (16.5%)

Global route left 124 tracks of overflow, and the signal wire is about
706 mm. The repair
on the global route inserted 7,774 hold cells for 1,513 endpoints, worst
-40 ps at ``u_pm_slice0.hold_rec_even[3]`` in shift at FF, which takes PM
records from a partition on a ``reg_clk`` leaf that the routes made late.
This breaks the top's 10% budget for hold cells. The cause is the growth of
``reg_clk``'s skew on the routes, which the tree builder, balancing on
estimated wires, does not see.

Detailed route
--------------

The first detailed route found no way into 2,112 pins of the mirrored
partitions, whose M3 pins stood off the top's tracks. The partition's edge
pins are on M5 since then (r16). The second routed all nets but closed with
2,542 violations after 11 rounds, nearly all on M4 (metal spacing 1,277,
end-of-line 719, shorts 243, corner spacing 172). They sit at the M4 pins of
the eight column macros where they face their partition, mostly at the
backward table (``fakeregfile_128x64``, y of 5 to 40 um), and two thirds of
them are against the macros' own supply shapes. The kit's memory abstracts
run their M4 supply stripes from 48 nm inside the pin edge, level with pins
only 24 nm wide, and the M4 obstruction of ``fakeram_256x128`` covers its
pins too, so a wire that ends on such a pin cannot keep its end-of-line
spacing. Extraction then refused the layout (254 nets touching others), and
the stage stopped. A route with the router's off-track option stood at the
same count (1,100 after seven rounds) and was stopped.

Outcome
-------

In r19 the top read copies of the memory abstracts with the M4 supply
stripes and obstructions pulled back to 0.2 um from the pin edge, and routed
without a violation by its own check, but sign-off found the wires shorted to
the real stripes. The copies were taken out again, so the top stands at
global route.
