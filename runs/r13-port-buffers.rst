r13: first sign-off of the routed partition
===========================================

r13 is the first routed partition to reach sign-off (``--only
timing,layout``). Slack passed in both modes at every corner, with 10.4 ps of
setup at SS and 6.5 ps of hold at FF, a few picoseconds better than the
router's own 7 ps and 5 ps. Four checks failed::

   FAIL  parasitics   0 of 3 items passed
         fail SS: 8 of 21004 loaded nets have no or partial parasitics (unrouted or open?):
         scan_out[0], scan_out[1], scan_out[2], scan_out[3], _1585_ and 3 more
   FAIL  electrical   12 of 13 items passed
         fail port_buffers: 261 ports meet logic with no buffer or pad between:
         bwt_rdata[0], bwt_rdata[10], bwt_rdata[11], bwt_rdata[12], bwt_rdata[13] and 256 more
   ERROR power        error run: the parasitics do not fit the layout
         (instance scan_out\[0\]_buffer:Y not found)
   ERROR ir           (the same)

The eight nets are those on both sides of the four scan-out buffers. The
stitching named each buffer after its port (``scan_out[0]_buffer``), and the
SPEF reader takes the brackets in an instance name for a bus index, so it
finds no such instance. The buffers are now named ``scan_out_0_buffer`` and
so on.

Synthesis leaves the 256 memory read-data inputs and five other ports
without a buffer of their own, and sign-off wants each port to meet buffers
or inverters only. Detailed placement now puts
a BUFx2 at each such port, at the pin, before its repair (725 ports at that
point, since repair adds buffers to many of them later anyway). A first try
left 259 ports bare again after routing, because repair takes a lone buffer
out where timing does not need it; the port buffers are therefore marked
dont_touch.

.. list-table::
   :header-rows: 1

   * - Run
     - Failed checks
     - Setup at SS (ns)
     - Hold at FF (ns)
     - Cell area (um2)
     - Hold cells
   * - r13
     - parasitics, electrical, power, ir
     - 0.010
     - 0.007
     - 3,746.3
     - 7.1%
   * - r14
     - electrical (slew, r14)
     - 0.022
     - 0.008
     - 3,766.8
     - 6.5%

Setup and hold are sign-off's figures. DRC and LVS are not in these groups and
were not run.
