r22 to r25: the top routed clean, and hold within the budget
=============================================================

The top ran on the partition of r21, with the spaced column, the straps and
the V4 blocks of r20. Runs r22 to r25 changed only the scan_clk trunk and the
hold repair; each ran from the floorplan.

Detailed route
--------------

The router closed with no violation in every run, and sign-off's routing
check passed on r22 (6 of 6). The 4,376 nets between partition pins and
memory pins all run straight across the channels: every partition memory
pin stands at the height of the macro pin that it meets.

Hold
----

Hold repair now waits for extracted wires. On the global routes ``reg_clk``'s
leaves arrive about 80 ps later at FF than on extracted wires, while the
partition clock pins, on short trees, move little, so repair on the global
routes mended shift-mode faults at the partitions' ports that the routed
design does not have (r20, r21). The trunk is set on the global routes 70 ps
ahead of its aim and then set again on the extracted wires, where one to
three delay cells went ahead of each port mux. A new stage, ``route_repair``,
then reads the parasitics before the constraints, so that the register that
the port budgets count from is the one that sign-off picks, and repairs hold.

.. list-table::
   :header-rows: 1

   * - Run
     - Partition clock pins ahead of the top's flops, FF
     - Hold repair
     - Hold cells
   * - r22
     - aimed at 110 ps
     - buffers
     - 702.0 um2 (13.3%)
   * - r23
     - aimed at 90 ps
     - buffers and the kit's delay cells
     - 467.2 um2 (9.3%)
   * - r24
     - as r23, clock nets on M6 and M7
     - as r23
     - 509.7 um2 (10.6%)
   * - r25
     - as r23, from a clean make: 91 to 113 ps at FF, 105 to 152 ps at SS,
       on extracted wires
     - as r23
     - 467.2 um2 (9.3%)

In r22 the repair found 902 endpoints under its 5 ps margin and inserted
7,624 buffers. With the delay cells allowed (``HB1xp67`` to ``HB4xp67``,
barred elsewhere), the same endpoints took 467 um2. r24 tried the clock nets
on M6 and M7, whose resistance is about 60% of M4's, to shorten ``reg_clk``:
its insertion rose from 638 to 674 ps, since the tree builder then placed
fewer, longer stages, so it was not kept. r25 repeats r23 from a clean build
and gave the same figures.

Sign-off on r22
---------------

``signoff run --only timing,layout,logic,lvs,levels`` passed placement, grid,
macros, routing, power, IR, parasitics, corners, electrical, clocks, sdc,
constrained, exceptions, size, structure, equiv, rtl, crossings and lvs.
Two failed:

* ``slack``: output setup at SS -0.118 ns (``u_port4/igo_chan[5]``) and hold
  at SS, TT and FF down to -0.204 ns (``egi1_chan[4]`` into ``u_port1``), on
  all 2,384 framer and fabric endpoints. Sign-off's effective SDC sets these
  ports' delays on the bare clock with no reference register: the port
  registers are inside the partitions, whose views it leaves out of the
  reference as macros. The budgets therefore count from the clock pins, and
  the partitions' insertion delay falls inside them. Flat timing with the
  partitions' netlists, which counts from those registers, passes (below).
* ``levels``: the partition's report of r21 said FAIL (structure and record,
  since mended).

Flat timing (``scripts/flat_timing.tcl``) on r22, func at SS: setup
+0.119 ns, hold +0.031 ns, with the partitions' netlists and SPEF and every
loaded driver annotated.
