r27 to r39: reg_clk from the band, and hold repair that pads only what misses
==============================================================================

All these runs are the top on the partition of r21. Two figures of the top
were open after r25: ``reg_clk`` reached its last flops at 638 ps at SS
(limit 600), and in shift ``scan_clk`` spread 110.4 ps over the registers of
both levels at SS (limit 100).

reg_clk pin
-----------

In r25 ``reg_clk`` entered at the south-west corner of the die, 150 um below
the top band, while its mux stands in the band at mid-strip. Its wire from
the pin to the mux took 325 ps of the 670 ps (derated) to the latest flop,
``u_pm_slice0.op_half``, back at the west end. In r27 the pin moved to the
west edge at the band's height, and the tree was built again with no other
change. Insertion at SS fell to 577 ps and ``reg_clk``'s skew from 63 to
43 ps. In shift the top's flops end 13 ps earlier at SS (544.6 against
557.9 ps), the trunk set the partitions' clock pins a few ps earlier with
them, and flat ``scan_clk`` skew at SS came to 95.9 ps.

Hold cells
----------

r27 then had 10.8% of its area in hold cells (limit 10%), and runs r28 to
r36 moved that figure between 7.9% and 12.6% with small changes. Three
causes were found by reading the repair's logs and the cells that it added.

* Setup repair ahead of the tree sizes every cell for area as well. In r25
  the router took that pass back as worse, in r27 it kept it and removed
  3,089 buffers, which hold repair then had to make up for. The top's setup
  repair now changes failing paths only (r28 onwards).
* Hold repair on extracted wires keeps slack in hand at ends that already
  meet its margin. The ``egoN`` outputs, which meet hold in shift at FF by
  about 7 ps, got three or four delay cells each, about 190 um2 over the
  eight ports. With the repair told to pad only the ends under its margin,
  hold cells fell from 531.6 um2 (r36) to 113.8 um2 (r37).
* Offering only the two slowest delay cells (r30, r31), which give the most
  delay per area, raised the figure instead (12.6% and 11.5%), so all four
  stay offered.

Shift outputs in flat timing
----------------------------

Flat, the shift budgets count from a register near the mean of all 61,460
registers, nearly all of them in the partitions, whose leaves arrive 30 ps
(FF) and 77 ps (SS) after the mean of the top's own flops that the top's
constraints count from. Outputs that meet hold at the top can therefore miss
flat. In r33 ``mgmt_rdata`` missed by 12 ps, and in r37 the partitions'
``egoN_wpos`` outputs by up to 14 ps. The repair stage now asks the top's
flops' outputs to hold 80 ps longer and the partitions' outputs 30 ps longer
in shift (r36 and r38). The constraints that sign-off reads are unchanged.
The first try (r28, r34) gave these outputs a positive minimum delay, which
loosens the check rather than tightening it.

Sign-off's timing check on r37 (``--only timing``) found one miss beside the
known tool items, hold in shift at FF by 1.8 ps, from ``u_port6/pme_rec[30]``
to ``u_pm_slice3.hold_rec_even[30]``, where the repair stage had read +3 ps.
Its hold margin is therefore 8 ps in r39, the top that ``make`` builds from
the commit that adds this record.

On r39 every own check of the top passes (``make own-checks``). Flat, setup
is met by 119 ps and hold by 31 ps at SS in ``func``, and hold by 5 ps at FF in
both modes. ``reg_clk`` reaches its flops between 533.9 and 580.9 ps at SS,
and ``scan_clk`` spreads 94.5 ps over both levels' registers at SS in shift.

.. code-block:: text

   PASS hold buffers redshank_ohp: 5.15% of cell area (3590 cells, 248.8 of 4829.3 um2), limit 10%
   PASS clock skew redshank_ohp: worst 61.1 ps on extracted wires, limit 100 ps
   PASS clock insertion redshank_ohp: worst 580.9 ps on extracted wires, limit 600 ps
   PASS flat timing shift ss: setup 0.406 ns, hold 0.031 ns with 8 partitions flat
   PASS flat timing shift ff: setup 0.669 ns, hold 0.005 ns with 8 partitions flat

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Hold cells
     - ``reg_clk`` insertion, SS
     - Flat ``scan_clk`` skew, SS
     - Flat hold, worst
   * - r25
     - reference
     - 467.2 um2, 9.3%
     - 638.4 ps
     - 110.4 ps
     - +1 ps
   * - r27
     - ``reg_clk`` pin at the band
     - 518.5 um2, 10.8%
     - 577.1 ps
     - 95.9 ps
     - -22 ps
   * - r33
     - setup repair on failing paths, hold margin 0
     - 391.3 um2, 7.9%
     - 581.2 ps
     - 94.2 ps
     - -12 ps
   * - r36
     - r33, top flops' outputs 80 ps longer
     - 531.6 um2, 10.4%
     - 581.2 ps
     - not run
     - not run
   * - r37
     - r36, repair pads only ends under 3 ps
     - 113.8 um2, 2.4%
     - 581.0 ps
     - 95.2 ps
     - -14 ps
   * - r38
     - r37, partition outputs 30 ps longer
     - 178.9 um2, 3.8%
     - 581.0 ps
     - 94.6 ps
     - +3 ps
   * - r39
     - r38, hold margin 8 ps
     - 248.8 um2, 5.2%
     - 580.9 ps
     - 94.5 ps
     - +5 ps

The other runs are in ``runs.csv``. Flat figures come from
``make check-flat-timing`` on each run's routed top. It passed on r28 and
r32 as well, and was not run on r29 to r31, r34 and r36. r35 was stopped once
its repair matched r33 cell for cell.
