Redshank-OHP integration notes
==============================

Redshank-OHP reaches the chip as one hard block, ``redshank_ohp``, with eight
placed copies of the port partition ``ohp_port`` and its 28 SRAMs inside. It
sits between the line framers on its south edge and the fabric's port buffers
on its north edge, with the management port at its west end. The design is
described in the `Redshank-OHP specification`_, and what is seen at its pins
and registers in the `Redshank-OHP interface`_.

.. _Redshank-OHP specification: specification.rst
.. _Redshank-OHP interface: interface.rst

Clocks and modes
----------------

The chip supplies 17 functional clocks and ``scan_clk``, with the periods in
`Clocks and modes <specification.rst#clocks-and-modes>`_. The functional
clocks need no phase or frequency relation to each other. The constraints of
neither level declare clock groups. Instead, in mode ``func`` every register
and PM crossing between ``reg_clk`` and a port clock and the ``rga_reg_ready``
level are bounded by a maximum delay without a hold check, as are the raw
resets in both modes. Each port's ``rx_clk_<p>`` and ``tx_clk_<p>`` must be
the clocks of that port's framer and fabric interfaces, because the stream
ports are timed on them.

.. list-table::
   :header-rows: 1
   :widths: 15 15 15 55

   * - Mode
     - ``test_mode``
     - ``scan_en``
     - Clocks
   * - ``func``
     - 0
     - 0
     - rx, tx and ``reg_clk`` trees on their clock pins
   * - ``shift``
     - 1
     - 1
     - All 17 trees on ``scan_clk``

Both mode pins are static within a mode and are set by case analysis in the
constraints, one SDC per mode. Capture (``test_mode`` high, ``scan_en`` low)
runs on ``scan_clk`` but is not a signed-off mode of its own.

The framer and fabric budgets count from the mean clock arrival at the
block's port registers, not from its clock pins. The chip's framer and fabric
registers must therefore be balanced to those arrivals, which include the
block's insertion delay and are given by its timing views.

Resets
------

Each clock domain has a raw reset pin, active low and asynchronous to
everything. The block synchronises each reset in its domain and uses
synchronous resets only, so a reset acts only while its clock runs. Hold a
reset low for at least three cycles of its clock, with the clock running. The
chip must assert every reset at power-up, since the rx reset is what clears
the backward tables.

Resets can be asserted and released in any order and any combination. A domain
alone in reset stops only what it clocks, and the other domains go on, as
`Resets <interface.rst#resets>`_ specifies. After an rx reset the port clears
its state and reports rx ready about 136 rx cycles after release, and after a
``reg_clk`` reset the PM banks clear for 256 ``reg_clk`` cycles. Software
should wait for the port's rx and tx ready bits in ``STATUS`` before it uses a
port window. An access that arrives earlier is answered at once, without
effect, and sets ``STATUS`` bit 0.

While ``test_mode`` is high the synchronised resets are held inactive, so the
reset pins have no effect in scan.

Pins and sides
--------------

.. list-table::
   :header-rows: 1
   :widths: 40 15 10 35

   * - Pins
     - Edge
     - Count
     - Place
   * - ``igi<p>_*``, ``ego<p>_*``, ``rx_clk_<p>``, ``tx_clk_<p>``,
       ``rx_rst_n_<p>``, ``tx_rst_n_<p>``, ``scan_in_<n>``, ``scan_out_<n>``
       (``n`` from ``4p`` to ``4p+3``)
     - south
     - 306 a port
     - Within port ``p``'s slice of the strip
   * - ``scan_clk``
     - south
     - 1
     - Middle of the edge
   * - ``scan_in_32``, ``scan_in_33``, ``scan_out_32``, ``scan_out_33``
     - south
     - 4
     - West end
   * - ``egi<p>_*``, ``igo<p>_*``
     - north
     - 294 a port
     - Within port ``p``'s slice of the strip
   * - ``mgmt_*``, ``reg_clk``, ``reg_rst_n``, ``test_mode``, ``scan_en``
     - west
     - 89
     - West end

The ports follow in order from west to east, so port 0 is nearest the
management pins. Within a slice the pins follow the partition's pins, so
the wires run straight across the south channel and the top band. Odd
partitions are placed mirrored (MY), so the order of an odd port's pins runs
the other way along the edge. The pin order that the layout uses is delivered
with the hand-off views, and it is the one to follow in the chip's floorplan.

Timing views and budgets
------------------------

The hand-off holds, for the top: GDS, LEF, Liberty views at SS and FF for each
mode, the netlist, SPEF and SDC per mode. The top is built on the partition's
LEF and Liberty views, which carry the partition's internal insertion delay
at its clock pins.

The block's outside budgets are in `Timing budgets
<specification.rst#timing-budgets>`_. They are shared between the levels as
below.

.. list-table::
   :header-rows: 1
   :widths: 25 35 40

   * - Path
     - Top
     - Partition
   * - Framer and fabric ports
     - The straight wire across the south channel or the band
     - The block's outside delays, counted from the mean clock arrival at its
       port registers
   * - ``mgmt_*``
     - The whole budget, in the west end
     - None
   * - Memory pins
     - The wire across the channel, at most 12 um
     - A full cycle less the macro's setup or clock to output. The macro's
       hold is also put on the memory pins, so hold buffers for the macros sit
       in the partition.
   * - Register and PM crossings (``rga_*``, ``pme_*``)
     - From the top's held-data flops to the partition pins
     - From the pins to the capturing flops, with the whole path within one
       period of the capturing clock

At the top, the framer and fabric ports reach only registers inside the
partitions. A timing run that reads the partitions' Liberty views sees no
register of the top on the port clocks, and then counts these budgets from
the clock pins, so the partition's insertion delay (about 200 ps at SS) lands
inside them. Our flat timing check reads the partitions' netlists and SPEF
instead, ahead of the constraints, so that each budget counts from the port
register nearest the extracted mean clock arrival, as the budgets intend; the
chip's own timing should do the same, or carry that insertion as the
budgets' clock latency.

Held data of a crossing are limited to one period of the capturing clock
because the toggle that qualifies them passes two synchroniser stages first.
This is a written exception in both levels. In shift these paths run on
``scan_clk`` and are checked for setup and hold like any other path. Flat
timing across the hierarchy checks the sum of the two levels on every path
that crosses the partition boundary.

Power and IR drop
-----------------

The block's supply pins are its M7 straps, which run across the partitions.
The 3% static IR-drop limit per rail is counted from those pins and is shared
between the top and the partitions as `Power and IR drop
<specification.rst#power-and-ir-drop>`_ gives it. The chip's drop down to
the block's M7 pins is outside that limit and has to come from the chip's
budget. The SRAM powers used for IR are fixed figures, not extracted, and the
logic power comes from the sustained workload's activity, so both are
estimates.

SRAM models
-----------

The SRAMs have typical timing views only. Their arcs carry a 10% derate in the
block's constraints, and any timing or power figure that rests on them is
an estimate. The kit ships no usable simulation model for fakeram7_128x64 or
fakeregfile_128x64, so the testbench uses behavioural models of our own. The
backward-table model returns a torn word when a read edge falls within 250 ps
of a write to the same word, or within the window that the plusarg
``+bwt_window_ps`` sets (the ``tx_reset`` run uses 900 ps).

The block contains no memory test. Memory chip enables are held low while
``test_mode`` is high, so scan neither tests nor writes the macros, and the
chip has to plan memory test separately.

Scan chains
-----------

.. list-table::
   :header-rows: 1
   :widths: 20 30 50

   * - Chains
     - Level
     - Tree
   * - ``4p``, ``4p+1``
     - ``u_port<p>``
     - rx
   * - ``4p+2``, ``4p+3``
     - ``u_port<p>``
     - tx
   * - 32, 33
     - top
     - ``reg_clk``

Every flop is a scan flop, and the chains invert because the scan flop has
only an inverted output. A chain's output polarity therefore depends on its
length. No chain crosses a clock tree, and none ends on a synchroniser's first
stage. Clock gates are open while ``scan_en`` is high. Chain lengths and
polarities come from the stitched netlist and are delivered with it.

Chain lengths, measured by the scan shift check on the routed netlists of
run r40 (61,432 scan flops in 34 chains):

.. list-table::
   :header-rows: 1
   :widths: 25 25 50

   * - Chains
     - Flops each
     - Output
   * - ``4p``, ``4p+1``
     - 2,363
     - inverted
   * - ``4p+2``, ``4p+3``
     - 1,189
     - inverted
   * - 32, 33
     - 2,300
     - not inverted

Status
------

Both levels are routed to GDS (partition run r21, top run r40), and ``make``
builds every hand-off view listed above from the sources. The partition is
signed off; the top's sign-off ends open on the framer and fabric port
budgets, for the reason given under `Timing views and budgets`_, and the
README lists every open item with its figure. Timing and power figures that
rest on the SRAMs' typical views remain estimates.
