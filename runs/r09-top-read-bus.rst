r09: register and PM buses along the strip
==========================================

Run r08 left the top's global route with 221,932 tracks of overflow, 16.6%
of the die over capacity, because ``reg_if`` at the west end gathered every
port's 128-bit read word and every PM slice's 256-bit snapshot. The cause
was in the RTL, so the fix was made there: one 32-bit read bus runs from the
east end through each crossing and PM slice, each unit ORs in its answer
only when addressed, and each slice registers the bus once per pair of
ports. Writes go out on one broadcast bus that loads each crossing's held
word one lane per cycle. The PM snapshot is copied into spare bank word 255
and read back lane by lane.

The run used the same flow and floorplan as r08, with the partition's r08
view, on 8 threads.

.. list-table::
   :header-rows: 1

   * - Figure
     - r08
     - r09
   * - Global-route overflow (tracks)
     - 221,932
     - 50
   * - Area over capacity
     - 16.6% (peak 925%)
     - 0.2% (peak 106%)
   * - Signal wire length (um)
     - 1,570,598
     - 695,974
   * - WNS after global route (ns)
     - -0.085
     - +0.176
   * - Cells after synthesis (registers)
     - 23,005 (5,178)
     - 22,388 (4,600)
   * - Cells after placement
     - 42,244
     - 33,789

The cost is time on the management port: a PM collection of one channel
(read and clear and eight snapshot reads) takes about 210 ns instead of 128,
so all 640 channels take about 133 us, inside the 250 us deadline of the
interface specification. Lane-0 reads of port memories take 64 to 81 ns
instead of 48.

Not run on this RTL yet: the clock tree, hold repair, detailed routing and
the sign-off crossings check of the top.
