r21: the partition on the spaced column, and the trunk set at FF
================================================================

Partition
---------

The memory column now leaves 0.096 um between stacked macros (r20), which
moves the partition's source-context and sink-context pins up by one and two
gaps. The partition ran again from the floorplan with no other change.

.. list-table::
   :header-rows: 1

   * - Figure
     - r16
     - r21
   * - Setup, SS (ns)
     - 0.013
     - 0.012
   * - Hold, SS / FF (ns)
     - 0.006
     - 0.031 / 0.005
   * - Hold cells
     - 6.2%
     - 6.6%
   * - Skew / insertion (ps)
     - 12 / 208
     - 17 / 217
   * - Cells / cell area (um2)
     - 20,584 / 3,782.1
     - 20,926 / 3,800.4
   * - Router's violations
     - 0
     - 0

The whole sign-off run on it (``signoff run signoff/ohp_port.toml``) passed
25 checks, among them slack, clocks, electrical, equiv, crossings, gatesim,
coverage, drc, lvs, power and ir. Two failed. ``structure`` found bits 57:28
of ``rga_tx_wdata`` unread, which is the design: a source-context write takes
its state bits from the newest in-flight copy, so they are now listed under
``[[allow]]`` with that reason. ``record`` wants a committed
``runs/signoff.csv``, which a run with ``--record`` writes. The bench was
being extended while this run compiled it, so its function checks are run
again on the final bench.

Top, on the old partition
-------------------------

Three runs on the r16 partition tried the routing and the trunk before the
new partition was ready.

* With V4 blocked over the backward tables' pin strips, the detailed route
  ended at eight violations, all at the sink contexts' lowest pins, which
  the column gap removes.
* With the port leaves aimed 30 ps behind the top's flops at FF (the
  memory clock pins standing for the partition's leaves), hold cells stayed
  at 17.6%: the outputs were mended, but the partitions' inputs failed by up
  to 146 ps at SS, where the trunk's delay cells take 1.8 times as long.
* With the partition clock pins aimed 140 ps ahead of the top's flops at FF
  and hold left to the global route, hold cells fell to 11.9% (580 um2).
  Hold repair on the extracted wires of the same design then ended at 13.5%.
  Measured on both, ``reg_clk``'s leaves arrive about 78 ps earlier at FF on
  the extracted wires than on the global routes (95 ps at SS), while the
  partition clock pins move little.

The window that the fast view leaves the partition clock pin in shift, from
its arcs: outputs take at least 146 ps from the pin and 21 ps to the port,
and must change no earlier than 10 ps after the reference register's clock;
inputs hold for 71 ps after the pin and arrive 15 ps after the reference.
So the pin belongs between 158 and 66 ps ahead of the reference at FF, and
between 290 and 71 ps ahead at SS.
