r08: scan outputs through a buffer
==================================

After r07 every port's ``ego_data[94]`` failed at the top by 4 to 5 ps:

::

   -5.4  u_port7 (tx_clk_7)  ->  ego7_data[94]
         u_port7/ego_data[94] (ohp_port)   500.9 ps from tx_clk, slew 163.6 ps

Inside the partition the path from ``u_eg_source.out_data[94]`` to the pin
was 224 ps. That flop was the last of chain 2, so its QN also drove the wire
to ``scan_out[2]`` in the middle of the south edge, and the partition's view
gave the pin a slow, heavy output. Two bugs of the stitching script lay
behind it. A chain end that was not allowed was moved to the front of the
chain instead of the one that was allowed being moved to its end, so the
rule against ending on a synchroniser's first stage did nothing (r06 ended
chain 33 on ``u_pm_slice3.gen_side[1].u_backlog_sync.stage1``). And the scan
output port was joined straight to the flop's functional net.

The stitching now ends a chain only on a flop that is neither a first stage
(data from a port, a block or a flop of another clock) nor a port register,
and drives the scan output through a BUFx2 placed beside the last flop.

.. list-table::
   :header-rows: 1

   * - Level
     - Stage
     - WNS before (ns)
     - WNS after (ns)
   * - redshank_ohp
     - detailed placement
     - -0.005
     - 0.104
   * - redshank_ohp
     - global route
     - -0.201
     - -0.085
   * - ohp_port
     - global route
     - 0.143
     - 0.148

The top's worst path is now the reg_clk reset's ready signal from
``u_reg_rst_sync`` at the west end to ``rga_reg_ready`` of ports 7, 0 and 6,
on its 600 ps bound: 104 ps to spare after placement, -85 ps over the
global route's detours through the band (r04).
