r45: the bench compiles in a minute, and a PM_CMD among records is timed
=========================================================================

The layouts are those of r21 (partition) and r40 (top), as built in r44;
only the testbench and ``make ci`` changed (commits 8f0bd9b, acf5640 and
9ce1720).

Cause
-----

``make ci`` took 22.5 minutes in the check at the end of r44 and 30.5
minutes beside a sign-off run, against the 20 we aim at. The timestamps of
that CI run's bench folder show where the time went. The simulator turned
the bench into C++ in 46 s, and every object file but one was compiled 77 s
later. The one left, ``Vbench_redshank_ohp_tb__0.cpp`` (6.3 MB), took 11
more minutes. It held one coroutine of 87,930 lines: the test dispatch in
the bench's main ``initial`` block, with every test and every task that the
tests call inlined into it. Both levels compile the same bench, and
sign-off compiles it again for coverage and for the mutant check, so the
same 11 minutes came back in each.

Declaring the tasks not to be inlined does not serve, because a task that
is not inlined may not touch the module's signals. Each test now runs in an
``initial`` block of its own, which waits for the start-up to end and runs
only if the test is the one named. Each test is then one function of its
own, and the largest C++ file is 1.4 MB.

.. list-table::
   :header-rows: 1

   * - Figure
     - before (cb4aaf0)
     - after (8f0bd9b)
   * - largest C++ file of the top's bench
     - 6.3 MB, one function of 87,930 lines
     - 1.4 MB
   * - compile of the bench at 4 jobs, ``-O1``
     - 12 min 20 s (CI run of cf59336, beside a sign-off run)
     - 61 s (scratch build, machine otherwise idle)
   * - sign-off's ``bench`` check of the top, in ``make ci``
     - ended at 815 s (cf59336, beside a sign-off run)
     - ended at 245 s (9ce1720, alone)
   * - ``make ci`` in a fresh clone, empty HOME
     - 1,350 s (8f0bd9b, with scratch builds beside it)
     - 885 s (9ce1720, alone)

All twelve runs gave the same checks, stream-word counts and end times at
seed 1 before and after the split, and an unknown test name still fails.

With the bench fast, the top's early run was the next largest item: it
took 7 of those 22.5 minutes, run after the benches had ended. Commit
9ce1720 runs both levels' early runs in the first group of CI checks,
beside the sign-off runs on the RTL, four at a time. ``make ci`` then passed
15 of 15 checks in 14.75 minutes.

New test
--------

The third draw's survivor 11 at the top (r44) held slice 1's backlog
synchroniser at 1, so that records always went before a waiting
``PM_CMD``. The specification has the slice serve a read-and-clear first
while neither queue of its bank holds more than 8. ``pm_second`` now ends
with records on both ports of every bank, one every 24 ns a port on short
frames, and reads one channel of each port. A ``PM_CMD`` may then take one
bank slot (8 ns) and one ``reg_clk`` cycle longer than the same command on
a quiet bank, at most. On the RTL all eight ports take 104 to 116 ns either
way. In a scratch build on the third draw's mutated netlist, mutant 11 makes
ports 2 and 3 take 252 and 248 ns, and the run fails. The run passes on the
RTL at seeds 1 to 6.

A first version gave the short frames the random STAT and BDI changes of
the rest of ``pm_second``, and two full PM reads at seed 1 then differed
from the model in a defect-second bit of level 5 and of level 6. In a short
frame, rows 1 and 2 share the one cell, which no real frame does (they lie
239 words apart), and the overhead of levels 4 to 6 is in row 1. We did not
look further into which of the model and the RTL handles that cell
differently. The committed check uses short frames without STAT or BDI
changes, and short frames stay unchecked with them.

Sign-off
--------

``signoff run signoff/ohp_port.toml --record`` on the GDS of r21, bench of
9ce1720, alone apart from the two top probes below:
``SIGNOFF PASS ohp_port: 26 passed``, with the figures of r44.

.. code-block:: text

   bench    | runs     | the runs took 61 s in all; over 40 s makes gatesim and mutants slow
   coverage | lines    | pass | 99.426 % (at least 90), 693 of 697 covered
   coverage | branches | pass | 99.286 % (at least 90), 278 of 280 covered
   mutants  | all      | pass | 100 % (at least 85), 30 of 30 caught
   mutants  | control  | pass | 95 % (at least 70), 19 of 20 caught
   note: survivor 98 (control): rtl/reg_access.v:87: 'rx_seen == rx_ack_q' stuck at 1 in
         '(rx_seen == rx_ack_q) & ~rx_mem_req', in the logic of u_reg_access.rx_idle

The top was then run whole on the same commit, once the partition's run
had ended: ``SIGNOFF OPEN redshank_ohp (not signed off): 28 passed; open:
slack``. Open are only the four tool rows of ``signoff/pending``, tried
again here with the figures of r40; their text now says r41 to r45. The
whole run took about 58 minutes, against 84 in r44 (with probes beside it in both).

.. code-block:: text

   bench    | runs                 | the runs took 45 s in all; over 40 s makes gatesim and mutants slow
   levels   | ohp_port             | pass
   mutants  | all                  | pass | 96.667 % (at least 85), 29 of 30 caught
   note: survivor 9 (all): rtl/reg_xing.v:114: u_reg_xing1.raised inverted
   mutants  | control              | pass | 100 % (at least 70), 20 of 20 caught
   coverage | lines                | pass | 99.482 % (at least 90), 1152 of 1158 covered
   coverage | branches             | pass | 99.45 % (at least 90), 542 of 545 covered
   slack    | output_setup/func/SS | fail | -0.11163 ns, u_port1/igo_data[46] to igo1_data[46] [open: tool: ...]
   slack    | hold/func/SS         | fail | -0.19284 ns, igi1_chan[0] to u_port1/igi_chan[0] [open: tool: ...]
   slack    | hold/func/TT         | fail | -0.15183 ns, igi3_data[24] to u_port3/igi_data[24] [open: tool: ...]
   slack    | hold/func/FF         | fail | -0.13466 ns, igi4_data[10] to u_port4/igi_data[10] [open: tool: ...]
   slack    | hold/shift/FF        | pass | 0.001989 ns, u_port6/pme_rec[11] to u_pm_slice3.hold_rec_even[11]$_DFF_P_/D
   power    | total                | 261.77 mW

Both levels' records now stand on one commit. The layouts, views and own
checks were not rebuilt or run again: r21, r40 and r44 stand for them.

Other draws
-----------

``--only mutants`` at the top with ``--seed 2`` and ``--seed 3`` on the
bench of 9ce1720 (folders ``probe-top-s2`` and ``probe-top-s3``, not
committed), run beside the partition's sign-off:

.. list-table::
   :header-rows: 1

   * - Draw
     - r44 (bench of e8152db)
     - r45 (bench of 9ce1720)
   * - second (``--seed 2``)
     - 29 of 30, 20 of 20 (survivor 19)
     - 29 of 30, 20 of 20 (survivor 19)
   * - third (``--seed 3``)
     - 29 of 30, 20 of 20 (survivor 11)
     - 30 of 30, 20 of 20 (11 caught by ``pm_second``)

Survivor 19 of the second draw stays equivalent by the reasoning of r42,
not proved formally. The partition's draws were not run again: the new
check touches only the PM slices, which lie in the top, and the survivors
of r44 on the partition stand.
