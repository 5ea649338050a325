Redshank-OHP design review
==========================

The plan was reviewed before design work, and its fixed form was reviewed a
second time. Findings DR-1 to DR-9 come from the first review and R2-1 to R2-4
from the second. Each finding was shown with a failing case, and the plan in
the `Redshank-OHP specification`_ and the `Redshank-OHP interface`_ carries
every fix. Bench runs are named by their ``+test`` argument.

.. _Redshank-OHP specification: specification.rst
.. _Redshank-OHP interface: interface.rst

.. list-table::
   :header-rows: 1
   :widths: 14 28 9 29 20

   * - Finding
     - Failing case
     - Severity
     - Fix or reason for none
     - Covering test or run
   * - DR-1 Context forwarded before the cell ahead had finished with it
     - One channel in back-to-back slots, with overhead on cell words 6 and 7.
       Cell ``n+1`` took its context at cycle 12 while word 7 of cell ``n``
       was in the level engines until 14, and later wrote it back over cell
       ``n``'s update. AIS was declared after 5 frames instead of 3.
     - Serious
     - In-order commit at cycle 15 and macro write at 16. A back-to-back cell
       takes each field from the newest value in flight at the stage that uses
       it.
     - ``+test=context_loop`` (passes)
   * - DR-2 Register write to the source context lost or undone
     - A configuration write lands while cells ``n`` and ``n+1`` of its
       channel are in flight, and ``n+2`` forwards ``n+1``'s old copy and
       writes the old configuration back. A read-modify-write around a
       write-back put old BIP-8 state back, and the far end counted an
       errored block.
     - Serious
     - A register write updates the memory and every copy in flight in one
       step, with the state bits of the newest copy.
     - ``+test=source_write`` (passes)
   * - DR-3 Register access to the backward table allowed torn words
     - A register write shortly after a datapath write let two of the three
       tx reads meet a write. A register read meeting a write, or two 32-bit
       reads on either side of one, returned half old and half new bits.
     - Serious
     - The table is read-only at the register port. Register reads use the
       three-read scheme and latch the whole word on the first 32-bit read.
     - ``+test=backward_collision`` with its sweep of the read offsets (passes)
   * - DR-4 Backward-table word not ready when egress needs it
     - With reads two cycles apart after an address at cycle 1, a third read
       arrived at 8 or 9, after the level engines that were to use it at 5 to
       7.
     - Serious
     - Three reads at fixed cycles 2, 4 and 6 of every slot, with BEI and BDI
       inserted at the rewrite stage. Latency stays 9.
     - ``+test=backward_collision`` with its sweep of the read offsets (passes)
   * - DR-5 Memory column and top band did not fit the core height
     - The 139.2 um column in a 145 um core with a 12 um band left partitions
       at most 133 um tall. Sink-context pins then had no partition pin at
       their height, and the macros cut the band's M4 tracks.
     - Serious
     - Every partition is at least as tall as the column, with the band above
       both. The core is about 156 um and the die about 165 x 1,000 um.
     - ``scripts/check_floorplan`` in CI (passes on the placed top, 18 of 18
       checks), and the routed top of run r25: every one of the 4,376 nets
       between a partition pin and a memory pin runs straight across the
       channel, and the detailed route has no violation
   * - DR-6 A reset of one domain broke the toggle handshakes
     - Port 3's rx resets with a register write pending. After release the
       port performs the abandoned write and its stale acknowledge completes
       the next access. A ``reg_clk`` reset alone made phantom accesses, and an
       event handshake cut by a reset counted a record twice or lost it
       uncounted.
     - Serious
     - Both ends of each handshake are reset together. ``reg_if`` acts only
       when both ends are out of reset with request equal to acknowledge, and
       a record cut off by a reset is counted as lost.
     - ``+test=rx_reset``, ``+test=tx_reset +bwt_window_ps=900``, ``+test=reg_reset`` (pass)
   * - DR-7 PM event queue too shallow
     - 80 aligned channels on both ports of a bank leave 40 records a port.
       Read-and-clear and the crossing raise it to 43 to 44, and channel IDs
       above 79 to 64.
     - Serious
     - 48 entries. Queued records go ahead of read-and-clear while either
       queue holds more than 8, and IDs above 79 make no record.
     - ``+test=pm_burst``, and ``+test=pm_second`` for read-and-clear ahead
       of records below that level (pass)
   * - DR-8 Shift clocking missed insertion and skew and piled up hold buffers
     - A ``scan_clk`` trunk from the west end cost 325 to 575 ps before the
       trees, so shift insertion reached 615 to 1,200 ps against 600.
       Balancing the roots left the ``reg_clk`` leaves 100 to 350 ps behind,
       and 816 partition-to-``reg_clk`` endpoints needed more hold buffers than
       the top's 10%.
     - Serious
     - ``scan_clk`` pin in the middle of the south edge, ``reg_clk`` mux in
       the middle of the strip, port muxes beside their clock pins. Each mux's
       scan input is delayed so that the leaf arrivals of all 17 trees match.
     - Run r40: hold met in both modes at
       both corners, flat and at the top; hold cells 4.9% of the top's area
       and 6.6% of the partition's. In shift at SS ``scan_clk`` spreads
       93.2 ps over all 61,460 registers, and reaches them within 582 ps
       (110.4 ps of skew in r25)
   * - DR-9 Port output budgets leave no room for insertion delay
     - Counting the 450 ps fabric budget from the clock pin, 600 ps of
       insertion plus clock to output misses 520 ps by 270 ps.
     - Not a fault
     - Port budgets count from the mean clock arrival at the port registers,
       and the skew target bounds the spread. Port muxes beside the clock pins
       keep the port trees short.
     - Run r25, flat timing at SS in func: the ``igo`` and ``ego`` ports of
       ports 0 and 7 meet their budgets by 237 to 261 ps, with 331 to 362 ps
       of clock latency at their registers
   * - R2-1 Sink configuration write lost
     - A configuration write during back-to-back cells of its channel was
       never used and then overwritten, because every context field was
       forwarded and both words were committed.
     - Serious
     - Only the state word is committed and only state fields are forwarded.
       Each cell takes its configuration from its own read.
     - ``+test=context_loop`` (passes)
   * - R2-2 Egress repeated an old BEI
     - After an rx reset, or when a channel's ingress stops, egress sent the
       last BEI in every frame. After power-up it sent random memory contents.
     - Serious
     - A 2-bit sequence number in each table word. Egress keeps the last
       number used per overhead row and sends BEI 0 when it has not changed.
       The table is cleared after an rx reset.
     - ``+test=backward_collision`` (passes)
   * - R2-3 PM counts covered the time between reads, not one second
     - Software reads a channel at some time after ``mgmt_tick``, so its
       counts covered the time since the previous read.
     - Serious
     - An epoch in each main word and short counts in spare bank words after
       ``mgmt_tick``, with a read deadline of 250 us.
     - ``+test=pm_second`` (passes)
   * - R2-4 Three-read compare could accept a torn word
     - Read 2's capture flop fed the compare with no settling time, so a
       capture that met a write could resolve differently in the compare and
       in the word used.
     - Serious
     - Reads 1 and 2 are registered again before the compare, the compare is
       registered, and the selection is made at the rewrite stage. Latency
       stays 9.
     - ``scripts/check_bwt_capture.py`` in CI, which holds each read capture
       flop to feed only flops (passes on the partition, fails on
       ``tests/cases/bwt_capture_bad.v``), and ``+test=backward_collision``
       (passes)

Every bench run named here passes on the committed RTL.
