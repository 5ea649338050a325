r25: the clock plan in both modes (design review DR-8 and DR-9)
===============================================================

Run r25 is the top of r23 built again by a clean ``make`` on the partition
of r21 (commit 403ccf3), and it gave the same figures. The clock figures
below come from the project's flat timing check (``make check-flat-timing``),
which reads both levels' routed netlists and SPEF, so that the partitions'
own registers count, and from the layout check of each level.

DR-8: shift clocking
--------------------

In shift all 17 trees carry ``scan_clk``. The trunk's delay cells ahead of
the port muxes were set on extracted wires so that each partition clock pin
stands 91 to 113 ps ahead of the mean of the top's flops at FF (105 to
152 ps at SS).

.. list-table::
   :header-rows: 1

   * - Clock, all registers of both levels
     - Insertion (ps)
     - Skew (ps)
     - Target
   * - ``scan_clk``, shift, SS
     - 483.7 to 594.2
     - 110.4
     - 600 and 100: skew fails
   * - ``reg_clk``, func, SS
     - 575.3 to 638.4
     - 63.2
     - insertion fails
   * - ``reg_clk``, func, FF
     - 372.0 to 421.9
     - 50.0
     - met
   * - ``rx_clk_<p>``, func, SS
     - 276.4 to 343.3
     - 36.2 to 47.4
     - met
   * - ``tx_clk_<p>``, func, SS
     - 268.0 to 310.2
     - 39.8 to 41.3
     - met

Hold is met in both modes at both corners. Flat, the worst hold slack is
+0.031 ns (func, SS), +0.005 ns (func, FF), +0.001 ns (shift, SS) and
+0.002 ns (shift, FF), and setup is met with 0.119 ns at SS in func. The
hold cells take 9.3% of the top's cell area (467.2 um2, limit 10%) and 6.6%
of the partition's (252.3 um2, limit 8%).

Two figures stay open. ``scan_clk``'s skew at SS is 110.4 ps: the trunk is
set at FF, where hold binds, and its delay cells take 1.8 times as long at
SS while ``reg_clk``'s wires do not, so the partitions' leaves end up to
about 35 ps behind the top's latest flops at SS. ``reg_clk``'s insertion is
638 ps at SS: 780 um of wire lie between its west pin, the mux at
mid-strip and the far ends of the spine. Clock nets on M6 and M7 made it
longer (r24). Aiming the partition clock pins 100 ps ahead instead of 90
(r26, not kept) brought ``scan_clk``'s skew at SS to 89.6 ps, but moved the
flat check's reference register, and ``mgmt_rdata[31]`` then missed hold by
7 ps in shift at FF; the top's own hold cells stayed at 9.3%.

DR-9: port outputs
------------------

Flat, func, SS, the worst output path of each side of the two end ports:

.. list-table::
   :header-rows: 1

   * - Port
     - Launching register
     - Clock at the register (ps)
     - Slack (ps)
   * - ``igo0_data[124]``
     - ``u_port0/u_ig_action.igo_data[124]``
     - 342.3
     - +237.0
   * - ``ego0_data[76]``
     - ``u_port0/u_eg_source.out_data[76]``
     - 331.2
     - +261.0
   * - ``igo7_row[1]``
     - ``u_port7/u_ig_action.igo_row[1]``
     - 361.6
     - +240.3
   * - ``ego7_data[93]``
     - ``u_port7/u_eg_source.out_data[93]``
     - 331.8
     - +237.0

The budgets count from the mean clock arrival at the port registers, so the
330 to 360 ps of insertion stays outside them, as the review expected.
Sign-off, which reads the partitions' timing views, counts these budgets
from the clock pins instead (r22), and is listed as a tool fault in
``signoff/pending``.
