r48: the clear after an rx reset, BDI after 5 frames, and both levels laid out again
====================================================================================

Two faults of the port partition's RTL were mended in commit c8b59ff, and both
levels were laid out again from the sources by ``make`` (a new run, no ECO:
the flow has no ECO or metal-change scripts that the new layout leaves
behind). Three top runs followed to bring the scan clock back within its skew
limit, and the flat timing check now reads the parasitics before the SDC.

RTL repairs
-----------

The sink started its clear of the backward table in the first rx cycle after
the synchronised reset ended. A 3-cycle rx reset that began as channel 0 made
its row 2 write put the clear's write of word 0 four cycles after the
datapath's, so egress could meet the datapath's write with read 1 and the
clear's write with read 3, and accept a word that was never written. The
clear now waits 8 rx cycles after the reset ends, so every write of a word
comes at least 8 rx cycles after the last one. The clear and rx ready come 8
cycles later, about 136 cycles after release.

The BDI filter took the received bit in the third differing frame, where
ITU-T G.798 asks for 5. The filter now counts to 4. The sink state word had 5
spare bits and the filter needed 7 more, so the STAT filter's 2-bit count
became one bit (the candidate was also received in the frame before). A search
of the product machine of the old and the new STAT filter from the initial
state, over all 8 received values, reached 138 state pairs and no frame in
which the accepted values differ. With a filter that accepts at the first
repeat, the same search found 3,976 such frames. The search was a script in a
scratch folder and is not kept.

Tests that fail before the mends, in scratch copies of the new RTL with one
mend undone, at seeds 1 to 5:

.. list-table::
   :header-rows: 1

   * - RTL
     - ``rx_reset`` (250 ps)
     - ``tx_reset`` (900 ps)
     - ``port_zero``
   * - clear without the wait
     - fails, 15 to 17 errors
     - fails, 129 to 132 errors, every port
     - passes
   * - clear 1 cycle after the reset
     - passes
     - fails on every port
     - passes
   * - BDI taken in the third frame
     - passes
     - passes
     - fails, 15 errors
   * - c8b59ff
     - passes
     - passes
     - passes

.. code-block:: text

   port 0 egress chan 0: BDI bits 1111001 inserted from a torn backward word
   PM defect bits after frame 19, far-end 1111111 ... dBDI not expected
   ALARM[0] 00007f00 after frame 19

Layout
------

.. list-table:: Flow's final figures
   :header-rows: 1

   * - Level
     - Setup (ns)
     - Hold SS / FF (ns)
     - Cells
     - Area (um2)
     - Hold cells
   * - ``ohp_port``
     - +0.021
     - +0.026 / +0.006
     - 20,342
     - 3,731.2
     - 5.90%
   * - ``redshank_ohp`` (last run)
     - +0.148
     - +0.021 / +0.008
     - 38,482
     - 4,763.7
     - 4.34%

Flat timing measured ``scan_clk`` in shift at SS spreading 106.1 ps over both
levels' registers on the first top, against the specification's 100 ps. The
earliest pins were the top's memory clock pins on the tx trees of ports 0 and
6 (451 ps), the latest the rx leaves of partitions 3 and 5 (557 ps). The trunk
balances the partitions' clock pins at FF, and pins that took two delay cells
there end about 30 ps after the others at SS, where the cells take 1.8 times
as long. The partition's rx tree is also 17 ps longer than its tx tree at FF
(121 and 104 ps on average), so a port's rx leaves stand 72 ps after its tx
memory pins at SS before the pins' own spread is added.

.. list-table:: Top runs (flat timing, shift, SS)
   :header-rows: 1

   * - Top run
     - Change
     - ``scan_clk`` skew
     - Other
   * - 1
     - RTL repairs only
     - 106.1 ps
     -
   * - 2
     - every pin aimed 104 ps ahead of the top's flops at FF, not 90
     - 79.5 ps
     - sign-off: clock slew at TT 62.3 ps at ``u_pm_slice2.cut[0]`` (limit 60)
   * - 3
     - PM bank clock pins joined to the leaf nearest the pin
     - 103.7 ps
     - the top's flops 18 ps later at FF, so the pins took more cells
   * - 4
     - tx pins aimed 90 ps ahead, rx pins 107 ps
     - 80.9 ps
     - sign-off's clock group passes

The slew came from PM bank 2, whose clock pin (25 fF) joined a leaf 70 um
away, because the flow measured from the macro's centre, about 45 um from
its pin. Run 4 is the layout that sign-off judged below.

Flat timing
-----------

The check used to read the SDC before the SPEF of either level, so that the
SDC's ``at_mean_arrival`` picked each budget's reference register on bare
wires. It now reads the parasitics first and prints the reference of every
clock. On the layout of run 4 the order changes every reference, and at FF
bare wires even pick a PM bank's clock pin for ``reg_clk``:

.. list-table:: Flat timing on the final layout, by the order of reading
   :header-rows: 1

   * - Mode, corner
     - SDC first (before)
     - Parasitics first (now)
   * - func, SS
     - setup +0.135, hold +0.026 ns
     - setup +0.135, hold +0.026 ns
   * - func, FF
     - hold -0.005 ns (``mgmt_wdata[8]``), fails
     - hold +0.006 ns
   * - shift, SS
     - hold +0.025 ns
     - hold +0.022 ns
   * - shift, FF
     - hold +0.000 ns
     - hold +0.003 ns

The "before" column comes from a scratch copy of the check with the reading
order restored. The worst slacks at the top's port budgets, which sign-off
leaves open (signoff/pending), now come from the check itself:

.. code-block:: text

   ports func ss output setup: 0.194 ns from u_port2/u_ig_action.igo_data[83]$_DFF_P_/QN to igo2_data[83]
   ports func ss input hold: 0.059 ns from egi3_chan[4] to u_port3/u_eg_source.in_chan[4]$_DFF_P_/D
   ports func ff input hold: 0.018 ns from egi3_chan[4] to u_port3/u_eg_source.in_chan[4]$_DFF_P_/D
   ports shift ss input hold: 0.022 ns from egi5_data[34] to u_port5/u_eg_source.in_data[34]$_DFF_P_/D
   ports shift ff input hold: 0.003 ns from egi2_data[47] to u_port2/u_eg_source.in_data[47]$_DFF_P_/D
   clock scan_clk shift ss: 61492 registers, insertion 485.9 to 566.8 ps, skew 80.9 ps

Sign-off
--------

The partition's whole sign-off on commit 8e0b5f9 ended SIGNOFF PASS (26
checks, 20 minutes), and the top's after it ended OPEN (28 checks passed,
only the four ``tool:`` slack rows of signoff/pending open, 40 minutes).

.. code-block:: text

   SIGNOFF PASS ohp_port: 26 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults, record
   figures: ... setup_slack_ns=0.035627 hold_slack_ns=0.005351 ...
   PASS  bench        16 of 16 items passed, 598 s
           note: the runs took 41 s in all; over 40 s makes gatesim and mutants slow
   PASS  mutants      2 of 2 items passed, 1166 s
           note: survivor 98 (control): rtl/reg_access.v:87: 'rx_seen == rx_ack_q' stuck at 1 ...

   SIGNOFF OPEN redshank_ohp (not signed off): 28 passed; open: slack; not applicable: frozen, antenna, rebuilt, faults, record
   fail output_setup/func/SS: -0.13681 ns (at least 0), u_port2/igo_data[83] to igo2_data[83]
   fail hold/func/SS: -0.20148 ns (at least 0), egi6_wpos[4] to u_port6/egi_wpos[4]
   fail hold/func/TT: -0.15789 ns, fail hold/func/FF: -0.13841 ns (igi3_data[117])
   hold/shift/FF: 0.000986 ns, u_port4/rga_rx_rdata[56] to u_reg_xing4.rdata[24]$_DFF_P_/D
   PASS  mutants      2 of 2 items passed, 2282 s
           note: survivor 8 (all): rtl/reg_xing.v:114: u_reg_xing1.raised inverted

.. list-table::
   :header-rows: 1

   * - Figure
     - ``ohp_port``
     - ``redshank_ohp``
   * - Mutants, all and control
     - 30/30, 19/20
     - 29/30, 20/20
   * - Lines and branches covered
     - 99.43%, 99.28%
     - 99.48%, 99.45%
   * - Static IR drop
     - 0.44%
     - 1.34%
   * - Hold in shift at FF
     - met
     - +1.0 ps (2.0 ps in r47)

The survivors are the two of r41 to r47, argued equivalent there. Hold in
shift at FF at the top is thinner than before, on a path from a partition's
rx output, since the rx scan clock pins now stand 17 ps further ahead.

The second draw of mutants (``--seed 2``) was run as a probe on commit
8cb480f: 29 of 30 and 19 of 20 on the partition (survivors 4, a clock gate
held open in front of the backward table's write registers, and 103, the
channel of a cell taken from its last word), and 29 of 30 and 20 of 20 at
the top (survivor 19, a PM slice's lane sending with ``~cmd_ready`` stuck
at 1). These are the survivors of that draw on earlier RTL (r45, r47), and
their reasons stand. The third draw was not run on this RTL. Sign-off runs the bench at seed 1. Its build of the top's bench on 8e0b5f9
was run by hand at seeds 2 to 9, all twelve runs each (96 runs): every run
ended with BENCH PASS.
