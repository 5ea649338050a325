r20: the top on the kit's memory abstracts, and the cause of the pin faults
==========================================================================

The top ran again from the floorplan on the partition of r16, with the kit's
own memory abstracts (the pulled-back copies of r19 are gone). The M5 straps
now repeat with each pair of ports and keep 1.64 um from every memory pin
edge: a small test block with one backward table showed that a strap over the
pin edge drops its vias onto the ends of the macro's M4 supply stripes, among
the pins, and left 130 violations that the router could not clear, against
none with the strap 0.66 um inside the macro.

Detailed route
--------------

The router stood at 1,235 violations after 13 rounds (1,088 M4 spacing) and
was stopped. A scratch route of three rounds on the same global route wrote
its markers:

.. list-table::
   :header-rows: 1

   * - Where
     - Markers
   * - M4 at the eight column pin edges, y of 5 to 40 um (backward tables)
     - about 2,900
   * - V5 and M5 at the same edges
     - about 400
   * - Elsewhere
     - fewer than 10

Nearly every marker lies at a backward table (``fakeregfile_128x64``), none
at the source or sink context above it. That abstract's M4 obstruction starts
0.1 um in from the pin edge, where the fakerams' obstruction covers the whole
outline, so the router dropped vias from M5 into the free strip beside the
pins and the supply stripes' ends. With V4 blocked over that strip (a routing
obstruction at the top, found from the abstract by query), the same scratch
route ended at 9 markers after four rounds.

Eight of those are left in every column, one each: the wire into the sink
context's lowest pin (``rd_out[0]``, 48 nm above the macro's edge) is 48 nm
from the obstruction of the source context that abuts it from below, and the
wide-metal rule asks for 72 nm. No route can reach that pin cleanly, so the
column now stacks its macros two M4 tracks (0.096 um) apart. That moves the
partition's memory pins, so the partition runs again (r21).

Hold cells
----------

Repair on the global route took hold cells to 927.6 um2 (17.7% of the cell
area, limit 10%). Classified by the first load past each hold cell:

.. list-table::
   :header-rows: 1

   * - Load
     - Hold cells
     - um2
   * - Framer and fabric outputs (``igo``, ``ego``)
     - 4,981
     - 369.5
   * - Partition inputs (``igi``, ``egi``)
     - 1,678
     - 121.9
   * - PM slices, register crossings, ``reg_if``
     - 5,805
     - 392.4
   * - Memories
     - 174
     - 12.9

The output faults are in shift at FF, where sign-off times every port
against the mean clock arrival at the top's flops. The partition clock pins
stood 209 ps ahead of that reference, and the fast view's outputs take 147 ps
from the pin, so ``ego3_data[67]`` missed hold by 40 ps. The trunk's delay
cells ahead of the port muxes had been set at SS, where the port leaves stood
6 to 29 ps ahead of the top's flops; at FF, where the port trees (mostly
cells) speed up more than ``reg_clk``'s long wires, they stood 23 to 51 ps
ahead.

Other figures
-------------

* ``reg_clk`` insertion 680 ps after the tree and 792 ps on the global
  routes: 427 ps of it lies between the west pin and the mux at mid-strip.
* The two scan-out buffers of the top stood at the chain ends, far from their
  pins, and being port buffers they are kept by dont_touch, so nothing could
  repair their wires (r19: 1.6 ns slew on ``scan_out_33``). They now move
  beside their pins once the chains are stitched, and repair buffers the wire
  from the last flop.
