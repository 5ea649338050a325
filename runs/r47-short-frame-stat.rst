r47: short frames with STAT and BDI changes; both levels signed off again on a new machine
==========================================================================================

The machine was new, so ``make ohp_port-route ohp_port-views
redshank_ohp-route redshank_ohp-views`` rebuilt both levels from the
committed files. The flow's final figures equal those of r21 (partition)
and r40 (top): setup +0.012 and +0.187 ns, 20,926 and 39,523 cells, no
router violation. Only the testbench and one note in the interface
description changed (commit d348d5f).

Cause of the short-frame mismatch
---------------------------------

The bench's short frames walk only the positions 0, 1, 239, 240, 478, 479,
954 and 955 of a channel's frame, so a whole frame fits in one cell. Given
the random STAT and BDI changes of ``pm_second`` (r45), they made PM reads
differ from the model in defect-second bits of levels 5 and 6.

In ``ig_sink`` the row 2 word takes the defects of levels 4 to 6 for its PM
record and backward word at stage 5, from the level filters as they stand
(``near_defect_row1``, ``far_defect_row1``). The row 1 word writes those
filters into ``level_state`` at the end of its stage 7. The row 2 word
therefore sees them only when it comes at least three words of the channel
after the row 1 word. In a one-cell short frame the row 1 word is word 2 of
the cell and the row 2 word is word 4, two words apart, so the record
carried the previous frame's defects. The model works word by word in
stream order and used the new ones. The counts and far-end errored flags
were right, since they come from the stage 7 state.

A monitor bound to ``ig_sink`` in a scratch build logged, for each record,
the rx cycles from row 1 to row 2 and whether the defects used matched the
filters after row 1. At seed 1 every differing record had a gap of 2
cycles (12 to 18 records a port), and none of the 13 full-frame records a
port (gap 239) differed. One trace, port 3, channel 17:

.. code-block:: text

   17291.3 ns  stage 7: row 1 word, level 6 filter becomes 11_000_000 (accepted 000, dLTC)
               stage 5: row 2 word reads level_state 10_000_010, near defects of levels 6..4 = 001
   17292.3 ns  level_state 11_000_000, near defects 101, one word too late
   MISMATCH 18914.290 ns test=pm_second PM snapshot of port 3 chan 17 differs from the model
     lane 7 read 08001600 expected 0c001600

A channel's row 2 overhead word always comes 239 words after its row 1 word
in the frame order that the interface description sets, so no legal stream
meets this. The RTL is unchanged. The interface description (Per word) now
says that the sink needs the three words.

New check
---------

A second short shape of 16 positions (0 to 3, 239 to 242, 478 to 481 and
952 to 955) puts rows 0 and 1 in one cell and rows 2 and 3 in the next, so
the row 2 word comes four words after the row 1 word. ``pm_second``'s short
streams take it, with the STAT and BDI policy of its full frames, in the
pattern short, short, filler, which keeps one PM record every 24 ns a port.
The one-cell shape stays in the other tests, without STAT or BDI changes.

.. list-table:: ``pm_second`` in scratch builds of the RTL
   :header-rows: 1

   * - Short frames
     - seeds 1 to 6
   * - one cell, no STAT or BDI changes (before, 4883120)
     - pass at every seed, 4.29 s mean CPU time
   * - one cell, with the changes (the bad input)
     - fail at seeds 1, 2 and 4 (level 5 and 6 defect seconds), pass at 3, 5 and 6
   * - two cells, with the changes (after, d348d5f)
     - pass at every seed, 4.21 s mean CPU time, 160,443 ingress words checked

The bench's own seed is the ``+seed`` argument, which sign-off does not
pass, so sign-off runs seed 1 only. Sign-off's build of the top's bench on
d348d5f was therefore run by hand at seeds 2 to 9, all twelve tests: the 96
runs ended with BENCH PASS.

Tool rows tried again
---------------------

The top's whole sign-off ran on commit 4883120, after the partition's
(SIGNOFF PASS, 26 checks, the figures of r46). It ended as in r40 to r46:
SIGNOFF OPEN, 28 checks passed, open only the four 'tool:' slack rows with
the same figures (output setup -0.11163 ns at SS, hold -0.19284, -0.15183
and -0.13466 ns at SS, TT and FF). Mutants 29 of 30 (survivor 9) and 20 of
20. The whole run took 31 minutes.

The second draw on the partition
--------------------------------

``signoff run signoff/ohp_port.toml --only bench,mutants --seed 2`` on
4883120 caught 29 of 30 and 19 of 20, against 28 of 30 and 19 of 20 in r44.
Survivor 14 of r42 and r44 is now caught in sign-off, as the scratch build
of r46 showed. Survivors 4 (a clock gate's scan enable stuck at 1) and 103
(the channel of a cell taken from its last word) stand as in r44.

Own checks
----------

``make own-checks`` on the rebuilt layouts passed every check, and every
bad input failed as it must. Flat timing, both levels, eight partitions:

.. code-block:: text

   PASS flat timing func ss: setup 0.119 ns, hold 0.031 ns with 8 partitions flat
   PASS flat timing func ff: setup 0.350 ns, hold 0.005 ns with 8 partitions flat
   PASS flat timing shift ss: setup 0.406 ns, hold 0.031 ns with 8 partitions flat
   PASS flat timing shift ff: setup 0.669 ns, hold 0.005 ns with 8 partitions flat
   PASS hold buffers ohp_port: 6.64% of cell area (3283 cells, 252.3 of 3800.4 um2), limit 8%
   PASS hold buffers redshank_ohp: 4.95% of cell area (3415 cells, 238.3 of 4816.2 um2), limit 10%
   PASS clock skew redshank_ohp: worst 62.7 ps on extracted wires, limit 100 ps
   PASS clock insertion redshank_ohp: worst 580.9 ps on extracted wires, limit 600 ps

Sign-off on the new bench
-------------------------

On commit d348d5f, after ``make ci``'s fresh clone had been started beside
the top's run:

.. list-table::
   :header-rows: 1

   * - Run
     - result
   * - ``ohp_port``, whole sign-off (``--record``)
     - SIGNOFF PASS, 26 checks; setup +0.029832 and hold +0.005216 ns;
       mutants 30 of 30 and 19 of 20 (survivor 98, as in r45); coverage
       99.426% of lines and 99.286% of branches; 17 minutes
   * - ``redshank_ohp``, whole sign-off (``--record``)
     - SIGNOFF OPEN, 28 checks passed, open only the four 'tool:' slack
       rows with the figures of r40; mutants 29 of 30 (survivor 9) and 20
       of 20; coverage 99.482% and 99.45%; shift hold at FF +0.001989 ns;
       32 minutes
   * - ``make ci`` in a fresh clone of d348d5f, empty HOME
     - 15 of 15 in 557 s, beside the top's sign-off run

The bench's runs stayed under sign-off's 40 s note in both levels' runs.
The new check kills no mutant of sign-off's draw that the bench missed
before: survivor 98 of the partition and survivor 9 of the top stand. The
second and third draws were not run on d348d5f.

.. code-block:: text

   SIGNOFF PASS ohp_port: 26 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults, record
   OPEN  slack        32 of 36 items passed, 603 s
         fail output_setup/func/SS: -0.11163 ns (at least 0), u_port1/igo_data[46] to igo1_data[46]
         fail hold/func/SS: -0.19284 ns (at least 0), igi1_chan[0] to u_port1/igi_chan[0]
         fail hold/func/TT: -0.15183 ns (at least 0), igi3_data[24] to u_port3/igi_data[24]
         fail hold/func/FF: -0.13466 ns (at least 0), igi4_data[10] to u_port4/igi_data[10]
   PASS  mutants      2 of 2 items passed, 1835 s
         note: survivor 9 (all): rtl/reg_xing.v:114: u_reg_xing1.raised inverted
   SIGNOFF OPEN redshank_ohp (not signed off): 28 passed; open: slack
