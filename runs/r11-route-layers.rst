r11: signal routing on M2 to M6
===============================

With delay cells for hold (r10), detailed routing on M1 to M6 ended with one
marker that neither the router's last rounds nor a later ``finish_route``
could mend::

   violation type: Corner Spacing
       srcs: net:net1027
       bbox = (39.0430, 44.9190) - (39.0600, 44.9260) on Layer M1

The net runs from an INVx1 to the input of an HB4xp67 hold cell near the
memory edge. M1 holds the cells' pins and rails and offers the global router
5,434 of its 687,262 derated resources (0.8%), so it carries almost no signal
wire anyway (475 um of 157,000 um in r10).

We took the same repaired database (r11's ``12_repair``) through global and
detailed route again with signals on M2 to M6, M1 serving only to reach pins.
It routed with no marker and lost no slack. The partition still owns M1 to M6
and its supply pins stay on M6, so the flow's setting for the partition is
now ``signal_layers M2-M6``, as for the placement stages before.

.. list-table::
   :header-rows: 1

   * - Signal layers
     - Router markers
     - Setup (ns)
     - Hold at FF (ns)
     - Hold cell area (um2)
   * - M1 to M6 (r11)
     - 1
     - 0.006
     - 0.005
     - 171.5
   * - M2 to M6 (same repaired design)
     - 0
     - 0.006
     - 0.005
     - 165.0

Both are the router's own figures on its extraction; sign-off was not run on
either.
