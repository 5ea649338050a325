r46: egress held to the backward word of its second read; the top's tool rows tried again
==========================================================================================

The layouts are those of r21 (partition) and r40 (top), as built in r44.
Only the testbench changed (commit afab105).

Tool rows tried again
---------------------

The top's whole sign-off ran again on commit f3fb865 (the bench of r45)
with version 1.6d. It ended as in r40 to r45: SIGNOFF OPEN, 28 checks
passed, open only the four 'tool:' slack rows, with the same figures.

.. code-block:: text

   OPEN  slack        32 of 36 items passed, 918 s
         fail output_setup/func/SS: -0.11163 ns (at least 0), u_port1/igo_data[46] to igo1_data[46]
         fail hold/func/SS: -0.19284 ns (at least 0), igi1_chan[0] to u_port1/igi_chan[0]
         fail hold/func/TT: -0.15183 ns (at least 0), igi3_data[24] to u_port3/igi_data[24]
         fail hold/func/FF: -0.13466 ns (at least 0), igi4_data[10] to u_port4/igi_data[10]
         note: timed by the project's Liberty views as given, not flat: ohp_port
   PASS  mutants      2 of 2 items passed, 2842 s
         note: survivor 9 (all): rtl/reg_xing.v:114: u_reg_xing1.raised inverted
   SIGNOFF OPEN redshank_ohp (not signed off): 28 passed; open: slack

The sign-off notes on closing name two ways in which a partition's
timing view can hide hold at the top: several corners loaded in one
session, and a driving cell in the view's constraints. The flow already
writes each corner's view in a session of its own (``ohp_port-views``),
from constraints without ``set_driving_cell`` (the abstract step strips
it), so neither applies here. The rows' cause stands as written in
``signoff/pending``: sign-off's port budgets count from the mean clock
arrival at registers outside macros, and on the framer and fabric ports
every register lies inside a partition.

Cause of the new test
---------------------

The second draw's survivor 14 on the partition (r42, r44) inverted the
enable of the clock gate in front of the second datapath read of the
backward table, so that register loaded in every cycle but its own. It
then held the register read of the same slot, where there was one, and
reads 1 and 2 seemed to differ: egress took read 3. Read 3 differs from
read 1 only when the write falls after read 2, and the bench's egress
model accepted any word written from 4 ns before the cell to 16 ns after
it (the window that the interface specification leaves to the
implementation), so both answers passed.

The rule of the interface specification (Backward-table reads) takes
read 1 when reads 1 and 2 agree and read 3 otherwise, which is the word as
it stood at read 2. Scratch simulations with monitors on the table's
ports fixed this implementation's cycles: every write lands on the rx
edge 9 cycles after the row 2 word enters (every write of the sweep and
of the collision test), and the reads fall on the tx edges 2, 4 and 6
cycles after word 0 of the cell enters.

New check
---------

In the swept-reads part of ``backward_collision`` the model now holds
egress to the word as it stood at read 2: a write whose edge is known
counts within 300 ps of that edge (the macro model's 250 ps window and 50
ps to spare), any other within its whole window. Ports 0 to 3 start their
egress frame 8 words behind ingress (12 on port 1), so that the cell
carrying row 2's overhead shares the slot of the write. The monitors
showed the write, measured from word 0 of that cell:

.. list-table::
   :header-rows: 1

   * - Port
     - write in every second frame
     - what it meets
   * - 0
     - at 6 ns (the other frames 10 ns, the next cell)
     - read 3, with a register read of the table in the same slot
   * - 1
     - at 4 ns (the other frames 8 ns)
     - read 2
   * - 2, 3
     - from 5.4 and 11 ns, 2 ns earlier each frame
     - each read in turn

Before the egress frames were placed, a model held to read 7 cycles
after word 0 (a wrong rule) passed the test too, since no cell with
overhead met a write. Once placed:

.. list-table::
   :header-rows: 1

   * - Bench (scratch build, seed 1, test ``backward_collision``)
     - result
   * - RTL
     - pass, 49 swept reads and every egress word checked
   * - second draw's mutated partition, no mutant (``+signoff_mutant=150``)
     - pass
   * - second draw's mutant 14
     - fail: 8 egress words of port 0 (row 2 overhead) differ from the model

Sign-off on the new bench
-------------------------

On commit afab105, with the new bench:

.. list-table::
   :header-rows: 1

   * - Run
     - result
   * - ``ohp_port``, whole sign-off (``--record``)
     - SIGNOFF PASS, 26 checks; setup +0.029832 and hold +0.005216 ns;
       mutants 30 of 30 and 19 of 20 (survivor 98, as in r45); coverage
       99.426% of lines and 99.286% of branches; bench runs 43 s
   * - ``redshank_ohp``, ``--only bench,mutants,coverage``
     - 3 passed; mutants 29 of 30 (survivor 9, as in r45) and 20 of 20;
       coverage 99.482% and 99.45%; bench runs 61 s (beside the
       partition's run)
   * - ``make ci`` in a fresh clone of 213a062, empty HOME
     - 15 of 15 in 945 s, beside the partition's sign-off run

The second draw (``--seed 2``) was not run again in sign-off in this run;
mutant 14 is shown caught only by the scratch build above. The top's whole
sign-off was not run on afab105: its layout, constraints and RTL are those
of f3fb865, and only the bench, mutant and coverage checks read the
testbench.
