r01: partition size and LEVEL_ENGINES
=====================================

The whole ``ohp_port`` was synthesized at the slow corner (RVT and LVT, 1 ns
clocks, the func constraints) with ``LEVEL_ENGINES`` at 7 and at 4, to set the
parameter that brings the partition nearest the planned 24,000 cells.

.. list-table::
   :header-rows: 1

   * - LEVEL_ENGINES
     - Cells
     - Registers
     - Area (um2)
   * - 7
     - 15,601
     - 7,104
     - 2,782.5
   * - 4
     - 15,366
     - 6,990
     - 2,739.5

Cells by module at 7 engines: ``ig_sink`` 4,587 and its seven ``ig_level``
837, ``eg_source`` 4,965 (its ``eg_level`` engines are flattened into it),
``pm_queue`` 3,073, ``reg_access`` 790, ``ig_action`` 466, and 883 in the
partition itself (reset synchronisers and glue). An ``ig_level`` is about
120 cells, so the parameter moves the partition by only 235 cells. The
registers (7,104 flip-flops, 71% of the area) set the size, and no value in
the accepted range comes near 24,000. Seven engines is the nearest, and is
the RTL's default.

The partition is 35% below plan, so the strip is shorter than planned (r03,
r04).
