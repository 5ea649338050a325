r10: hold cells of the routed partition
=======================================

The first pass of the stages after placement (clock trees, repair on the
trees, global and detailed route) closed setup and hold at both corners in
both modes, but hold repair spent 304.7 um2 on 3,801 buffers, 8.1% of the
cell area, against a budget of 8%. Only BUFx2 to BUFx4 were allowed, since the
platform bars every fractional drive (``*xp*``), the kit's delay cells
(HB1xp67 to HB4xp67) among them.

We traced each hold buffer to the pin that it protects:

.. list-table::
   :header-rows: 1

   * - Endpoint
     - Buffers
     - Check
   * - memory outputs (``skc_*``, ``src_*``, ``bwt_*``)
     - about 1,850
     - 80 ps of hold at FF (``-min -80``)
   * - stream input registers (``in_data`` of sink and source)
     - about 750
     - input delay ``-min 0``
   * - register crossing words (``rx_wdata``, ``tx_wdata``, addresses)
     - about 650
     - shift mode only, where the crossings are ``scan_clk`` paths
   * - scan inputs (SI) of neighbouring flops
     - about 430
     - both modes

The delay cells give about twice the delay per area of a BUFx2 at FF (HB4xp67
is 0.102 um2 for some 37 ps, BUFx2 0.073 um2 for some 12 ps), so the flow now
frees them for hold repair. On the same clock tree, repair on the placement
then needed 128.7 um2 (3.6%) instead of 261.5 um2 (7.0%).

The fill stage of r10 stopped with ``DPL-0050 No fillers found for LVTN``:
the LVT rows need LVT fillers, so the flow now lists the fillers of each
threshold.

.. list-table::
   :header-rows: 1

   * - Run
     - Hold cell area (um2)
     - Share of cell area
     - Cells
     - Setup (ns)
     - Hold at FF (ns)
   * - r10, buffers
     - 304.7
     - 8.1%
     - 20,362
     - 0.006
     - 0.006
   * - r11, delay cells
     - 171.5
     - 4.7%
     - 19,053
     - 0.006
     - 0.005

Both runs routed signals on M1 to M6 and linked the cells to the FF
libraries (r12 corrects that). Sign-off was not run on either.
