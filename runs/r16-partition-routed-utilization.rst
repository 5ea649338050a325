r16: partition outline from the routed area
===========================================

The outline of r03 was sized at 58% of the placed cell area. The clock trees,
repair and hold cells then grew the cells by about 11%, and the routed
partition of r15 stood at 66.9% by our layout check and 67.6% by sign-off,
which also counts the taps. The outline is now derived from the routed area
of r15 (``flow/lib/geometry.tcl``), at the column's height:

   (3,781.5 + 38.0) um2 / 0.58 / (141.504 - 2 x 0.54) um + 2 x 0.54 um = 47.98 um,

rounded up to the 0.144 um grid of the M3 and M5 tracks: 48.096 um. The top
reads the width from the partition's abstract, so its slots, columns and die
follow the partition that was built. The die of the top grows from 728.1 to
782.2 um.

Three faults came up on the way, and each was mended in the flow:

* ``egi_valid`` reached its logic with no buffer, and sign-off's electrical
  check failed on it. A buffer that global placement had put on the port made
  the flow think the port was buffered, and the repair after placement then
  took that buffer out. Such buffers are now kept from the repairs, like the
  port buffers that the flow adds.
* The top's detailed route found no way into 2,112 pins of the mirrored
  partitions (r18). Their M3 pins stood 6 nm off the top's M3 tracks. With
  M3 tracks at 9 nm and M5 tracks at 12 nm from the origin, no placement of a
  mirrored copy brings both layers onto the tracks. The partition's edge pins
  are now all on M5.
* With the edge pins on one layer, the pin placer ran out of M5 tracks,
  because the north and south edges shared one record of the tracks taken.
  Each edge now keeps its own.

.. list-table::
   :header-rows: 1

   * - Figure
     - r15
     - r16
   * - Outline (um)
     - 41.328 x 141.504
     - 48.096 x 141.504
   * - Core (um2)
     - 5,648.3
     - 6,596.0
   * - Cells after placement (um2)
     - 3,450.9
     - 3,441.2
   * - Cells after routing (um2)
     - 3,781.5
     - 3,782.1
   * - Utilization, layout check (taps aside)
     - 66.9%
     - 57.3%
   * - Utilization, sign-off (taps in)
     - 67.6%
     - 57.9%
   * - Hold cells
     - 6.7%
     - 6.2%
   * - Skew / insertion, func at SS (ps)
     - 19.5 / 203
     - 13.5 / 214
   * - Setup at SS / hold at FF, router (ns)
     - 0.001 / 0.007
     - 0.013 / 0.006
   * - Setup / hold, sign-off (ns)
     - 0.021 / 0.008
     - 0.022 / 0.006

The layout check passes all five of its figures. With the edge pins still on
M3 and M5, the same outline had passed sign-off's timing and layout groups
at 58.1% (setup +6 ps, hold +3 ps in shift at FF), and the router's worst
paths were the tx memory write ports (``src_wdata``), which have to hold
80 ps at FF and arrive 600 ps early at SS.

Sign-off's timing and layout groups on the final partition passed 11 of 13
checks at first: placement, grid, routing, electrical, parasitics, corners,
slack, clocks, exceptions, constrained paths and constraints. Power and IR drop
could not run, because the workload on the final netlist ended in two
mismatches (``ALARM[5]`` read 0 where 8 was due, and the PM snapshot of
port 3, channel 43). The same bench passes on the RTL (14 of 14), and the equivalence check
proves the final netlist, scan outputs aside, equal to the RTL with
``scan_en`` at 0. The cause was in the DEF: the output ports' buffers left
the old nets inside under the ports' own names (``src_wdata[57]`` and so on),
and a netlist read beside the DEF joins such a net to its port. The final
stage now renames them, and power and IR drop were run again on the renamed
partition. The workload passed on the final netlist, and both checks
passed: 10.8 mW, and an IR drop of 0.43% against the partition's 1.0%.

The floorplan check of CI measures the placed partition (``8_stitch.def``)
against 58% with 4 points either side. It now reads 51.4% and fails, since
the outline is sized for the routed partition. That check has to move to the
routed figure, or to a placed target near 52%.
