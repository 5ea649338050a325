r19: the top routed on pulled-back memory abstracts, and shorted
===============================================================

The detailed route of r18 stopped on 2,542 violations at the column
memories' M4 pins, where the kit's abstracts run their supply stripes up to
48 nm from the pin edge. The top now reads copies of the four memory
abstracts, written by ``flow/redshank_ohp/setup.tcl`` into the build folder,
in which M4 supply shapes and M4 obstructions start 0.2 um from the pin
edge. Pins, size and the other layers are unchanged. The partition does not
read them.

The whole top ran again from the floorplan on the partition of r16. The
detailed route closed with no violation in 11 rounds, and the final check
of the router found none. Fill, the final database, netlist and SPEF, and
the GDS followed. The GDS merges the cells' layouts and the partition's GDS
into the streamed DEF (132 cells, 161 MB); the memories have no layout of
their own. ``reports/route.png`` shows the routed top.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup SS (ns)
     - Hold SS / FF (ns)
     - Cells
     - Cell area (um2)
     - Hold cells
   * - Repair on the trees
     - 0.130
     - 0.014 / 0.008
     - 40,086
     - 4,868.3
     - 310.3 um2 (6.4%)
   * - Global route
     - 0.139
     - 0.000 / -0.056
     - 40,086
     - 4,868.3
     - 6.4%
   * - Repair on the global route
     - 0.131
     - 0.020 / -0.003
     - 49,573
     - 5,510.4
     - 948.4 um2 (17.2%)
   * - Detailed route, extracted
     - 0.107
     - -0.041 / -0.015
     - 49,573
     - 5,510.4
     - 17.2%
   * - Repair on extracted wires, final
     - 0.098
     - 0.008 / 0.005
     - 51,967
     - 5,699.4
     - 1,137.4 um2 (20.0%)

Global route left 93 tracks of overflow (49 on M4, 28 on M2), which the
detailed route cleared. On the global routes the trunk took 36 delay cells,
and the port leaves then stood at 588 to 617 ps against 625 ps at the top's
flops in shift at SS. In the final database shift hold is met by 5 ps at FF
and func hold by 12 ps.

Our layout check on ``final.odb`` (extracted wires):

.. list-table::
   :header-rows: 1

   * - Figure
     - Result
     - Target
   * - Hold cells
     - 20.0% of cell area (16,129 cells)
     - 10%, fails
   * - SLVT cells
     - 0
     - 32%
   * - Channels
     - 5.04 um
     - 12 um
   * - ``reg_clk`` skew, func at SS
     - 101.6 ps
     - 100 ps, fails
   * - ``reg_clk`` insertion, func at SS
     - 569 to 671 ps
     - 600 ps, fails
   * - ``scan_clk`` at the top's flops, shift at SS
     - 472 to 573 ps (skew 102 ps)
     -

The router's final limit report has two slew faults, on the top's own scan
outputs: ``scan_out_33`` reads 1,593 ps against 320 ps, and ``scan_out_32``
485 ps. Their buffers stand at the ends of the chains, far from the pins at
the south of the west end, and the wires from there are not repaired.

The flat timing check across the hierarchy (``make check-flat-timing``)
fails in all four runs: setup -1.068 ns at SS in func from
``u_reg_rst_sync`` into the first stage of ``u_port7``'s ready synchroniser,
and hold down to -0.617 ns from the raw ``tx_rst_n`` pins into the
partitions' reset synchronisers. Both are crossings into a synchroniser's
first stage, and 1,465 drivers had no parasitics, since the partition's
netlist renames some nets that its SPEF keeps. These figures need the
check's exceptions before they say anything about the layout.

As in the partition (r16), the final stage now renames nets that bear a
port's name without being on that port. Before that, sign-off could not build
the workload on the top's netlist ("Wire inputs its own output"), because
the netlist read beside the DEF joined such nets to their ports.

Sign-off's timing and layout groups ran on the renamed top, stopped at the
hard stop with these results:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - placement, grid, macros, parasitics, corners
     - pass
   * - power
     - pass (20 of 20), workload on the final netlist
   * - electrical
     - fails on ``scan_out_33`` (1.659 ns slew, 98 fF on its buffer) and
       ``scan_out_32``
   * - slack
     - 32 of 36: output setup -0.203 ns (``u_port5/igo_chan[5]`` to
       ``igo5_chan[5]``) and hold -0.217 ns at SS (``igi2_chan[5]`` into
       ``u_port2``), 2,384 endpoints each
   * - IR drop
     - pass
   * - routing
     - fails: against the kit's own memory abstracts, 1,783 M4 shorts and
       430 V4 shorts with VDD and VSS, and 2,298 spacing markers on M4
   * - clocks, exceptions, constraints
     - not finished

The slack faults are the framer and fabric ports, which run straight into
the partitions. Sign-off times the partitions by their views, and its port
budgets count from the mean arrival at the top's own flops of each port
clock. Output setup and input hold both miss by about the partition's
internal insertion delay (200 ps), as if the ports were timed from a clock
that reaches the partitions' flops that much late. That points at the
reference taken for these ports rather than at the wires. The router reads
them as met.

The routing result undoes this run. The router had the pulled-back copies,
so it laid wires over the strip of each memory where the real supply stripes
run, and sign-off, which reads the kit's abstracts, finds them shorted. The
copies are taken out of the flow again, and the top stands at global route
(r18) as its last clean stage. The files of this run in the build folder are
not clean. A cure has to keep the real supply shapes, for example with
routing blockages on M4 over the stripes' ends at the pin edge.

Open
----

* Hold cells at 20% of the top's area. The worst endpoints are crossings
  from the partitions into ``reg_clk`` flops in shift, whose skew grows from
  86 ps after the tree to 121 ps on the global routes. The tree builder balances on
  estimated wires and does not see that growth.
* ``reg_clk`` insertion over 600 ps, with its mux 390 um from the west pin.
* The slew of ``scan_out_32`` and ``scan_out_33``.
* The detailed route at the column memories' pins (r18, and above).
* Sign-off's slack on the framer and fabric ports, and its clock, exception
  and constraint checks of the top.
