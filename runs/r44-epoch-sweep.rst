r44: every channel's read epoch, a source write to one channel alone
====================================================================

The layouts are those of r21 (partition) and r40 (top), rebuilt by ``make``
from the committed sources on a new machine with the same figures (top
4816.2 um2 and 39,523 cells; partition setup +0.012 ns and hold +0.031 and
+0.005 ns at the flow's final report). Only the testbench changed (commit
e8152db). ``make own-checks`` on the rebuilt layouts passed every check, each
beside its bad input, in 12.6 minutes, with the figures of r40: flat timing
setup +0.119 ns and hold +0.031 ns (func, SS) and +0.005 ns (func and shift,
FF); hold cells 6.64% and 4.95%; skew at most 44.2 ps in the partition and
62.7 ps at the top; insertion at most 216.6 and 580.9 ps.

Cause
-----

The second draw of mutants (``--seed 2``) left two survivors at the top in
one channel's copy of a PM slice's read epoch (102, channel 17 of slice 0,
and 4, channel 24 of slice 3; r42), and a third draw (``--seed 3``, run as a
probe on the bench of 9396008, folders not committed) added
more of the same kind (105: the even copy of one channel of slice 2 never
written; 24 and 90) and one in the partition's source write (27:
``rtl/eg_source.v:419``, the snoop hit of a read stuck at 0). Synthesis
unrolls the epoch write into one compare a channel, and the bench read four
channels a slice, so each such fault was reached only if it sat in one of
them. Mutant 27 changes a source write whose read lands just before a
write-back of the same channel while no later cell of that channel is in
flight. The sweep of r43 wrote to whichever channel's cell came first at
each offset and did not reach that case; with a channel's cell in every slot
or every second slot, as for channel G on ports 0 and 1, a later cell is
always in flight.

Tests added
-----------

- ``pm_epoch`` ends with a sweep of all 80 channels on both sides of all
  four banks, after a ``reg_clk`` reset. Every channel gets records in epoch
  0, is read and cleared in epoch 3, gets three more records, and is read
  again after a tick to epoch 0, with bursts of records on the channels
  still to be read between blocks of 40 reads. The second sweep reads the
  other side first and in falling order. Every record carries a far-end
  error on level 0 (a new overhead policy with BEI 1 to 8 in every frame),
  so each record adds one to that count and the model's count differs from
  what a stuck, shared or unchanged copy gives: 1,283 checks.
- ``source_write`` sweeps the commit request over the 24 offsets twice more,
  to channel G of port 2 (a cell every third slot) and of port 3 (every
  fourth) alone, six writes each, and runs three frames of the slowest
  channel past the last write before it checks the egress BIP-8 on all four
  ports (it checked port 0 only).

The second and third draws below, run on the committed bench, name the run
that catches each: ``pm_epoch`` catches the top's 4 and 102 (second draw)
and 24, 90 and 105 (third draw), and ``source_write`` the partition's 27
(third draw). The bench passed ``pm_epoch`` and ``source_write`` on the RTL at
seeds 1 to 4.

Bench time
----------

The twelve runs took 52 s together in sign-off's bench check, while the
layouts were being built beside it, and 43 s one after another on an idle
machine: ``pm_epoch`` 6.4 s (253 us of simulated time), ``source_write``
5.9 s, the other ten 30.7 s. That is over the 40 s above which sign-off notes
that its gate-level and mutant checks slow down; the check passes with the
note. The whole bench took 26.6 s in r42, on another machine; the share of
this machine in the rise was not measured.

Sign-off
--------

``signoff run signoff/ohp_port.toml --record`` on the GDS of r21:
``SIGNOFF PASS ohp_port: 26 passed``, with the figures of r43.

.. code-block:: text

   coverage | lines    | pass | 99.426 % (at least 90), 693 of 697 covered
   coverage | branches | pass | 99.286 % (at least 90), 278 of 280 covered
   mutants  | all      | pass | 100 % (at least 85), 30 of 30 caught
   mutants  | control  | pass | 95 % (at least 70), 19 of 20 caught
   note: survivor 98 (control): rtl/reg_access.v:87: 'rx_seen == rx_ack_q' stuck at 1 in
         '(rx_seen == rx_ack_q) & ~rx_mem_req', in the logic of u_reg_access.rx_idle

The top was first run side by side with the partition. It ended ``SIGNOFF
FAIL`` on one item, ``levels``: ``no run of its own has judged this GDS``.
The top's run began five seconds after the partition's, which empties its
folder as it starts.
Every other check had the figures of r43 (mutants 29 of 30, survivor 9, and
20 of 20; coverage 99.482% and 99.45%; the four tool rows of
``signoff/pending``). ``--only levels`` passed once the partition's run had
ended, and the top was then run whole again on its own:

``SIGNOFF OPEN redshank_ohp (not signed off): 28 passed; open: slack``, the
four tool rows of ``signoff/pending`` with the figures of r40.

.. code-block:: text

   levels   | ohp_port             | pass | build/signoff/ohp_port/report.json says PASS
   mutants  | all                  | pass | 96.667 % (at least 85), 29 of 30 caught
   note: survivor 9 (all): rtl/reg_xing.v:114: u_reg_xing1.raised inverted
   mutants  | control              | pass | 100 % (at least 70), 20 of 20 caught
   coverage | lines                | pass | 99.482 % (at least 90), 1152 of 1158 covered
   coverage | branches             | pass | 99.45 % (at least 90), 542 of 545 covered
   slack    | output_setup/func/SS | fail | -0.11163 ns, u_port1/igo_data[46] to igo1_data[46] [open: tool: ...]
   slack    | hold/func/FF         | fail | -0.13466 ns, igi4_data[10] to u_port4/igi_data[10] [open: tool: ...]
   slack    | hold/shift/FF        | pass | 0.001989 ns, u_port6/pme_rec[11] to u_pm_slice3.hold_rec_even[11]$_DFF_P_/D
   ir       | drop/VSS             | 1.3413 % (at most 2), 9.39 mV at u_bwd_tbl7.u_macro
   power    | total                | 261.8 mW on the run test=workload, mode func, corner TT

The tool rows were tried again on this run, as on every run since r40, with
the same result; their text in ``signoff/pending`` now says so.

After these runs, commit cf59336 added one bound to the ``reg_reset`` run
(below, partition survivor 98). The partition was then signed off again on
it, alone: ``SIGNOFF PASS ohp_port: 26 passed``, with the same figures
(mutants 30 of 30 and 19 of 20, survivor 98 of sign-off's draw as before;
coverage 99.426% and 99.286%; output setup +0.029832 ns and hold
+0.005216 ns). The top was not run whole again on cf59336. ``make ci`` in a
fresh clone at cf59336 ran the top's bench, mutant and coverage checks on it,
with the figures above (29 of 30 and 20 of 20; 99.482% and 99.45%), and
passed 15 of 15 checks in 30.5 minutes, beside the partition's sign-off run.

Other draws
-----------

``--only mutants`` with ``--seed 2`` and ``--seed 3`` on the bench of
e8152db (folders ``probe-*-s2`` and ``probe-*-s3``, not committed):

.. list-table::
   :header-rows: 1

   * - Draw
     - Partition
     - Top
   * - second (``--seed 2``)
     - 28 of 30, 19 of 20 (survivors 4, 14 and 103, as in r42)
     - 29 of 30, 20 of 20 (survivor 19)
   * - third (``--seed 3``)
     - 29 of 30, 18 of 20 (survivors 11, 92 and 98); 19 of 20 on the bench
       of cf59336 (98 caught)
     - 29 of 30, 20 of 20 (survivor 11)

The survivors that are left, with what was run or reasoned for each:

- Top, 19 of the second draw, ``~cmd_ready`` stuck at 1 in a PM slice's lane
  sending: equivalent, by the reasoning of r42 (``reg_if`` runs one access at
  a time and ends a ``PM_CMD`` only after the slice's eighth lane, so a
  command never waits while lanes are sent). Not proved formally.
- Top, 11 of the third draw, the second stage of slice 1's backlog
  synchroniser for its odd port stuck at 1: records then always go before a
  waiting ``PM_CMD``. It changes only the order in which the slice serves a
  command and the records that meet it, and the bench's model accepts a
  record that meets a read on either side of it; no test checks the order
  itself. A weakness of the bench.
- Partition, 11 of the third draw, bit 62 of the backward-table read
  register stuck at 0: bits 37 to 63 of every word that ``ig_sink`` writes
  are 0, and the table is cleared after each reset, so a register read never
  returns a 1 there. Equivalent in function, by reasoning; not proved.
- Partition, 92 of the third draw, the backward table's write enable stuck
  at 1: the write port then writes its held address and data in every
  cycle, which is the word last written, with the same data. The RAM model
  tears only between different old and new values, so no read can tell. In
  ``test_mode``, where the enable is otherwise low, it writes 0 to word 0
  while the resets are held, and the state that ``test_mode`` leaves is not
  defined. Equivalent in function, by reasoning; not proved.
- Partition, 98 of the third draw, ``acknowledged`` inverted in
  ``pm_queue``'s cut-off: a record held in flight when ``reg_clk``'s reset
  reaches the port is kept and sent again instead of being dropped and
  counted. The ``reg_reset`` run read the count with an upper bound only. It
  now also fails when a port counts no cut record: the sweep's resets fall at
  the same times at every seed, and three of them met a record in flight on
  each of ports 3, 4 and 7 at seeds 1 to 5 (a bound that rests on those
  runs, not on a proof).
  In a scratch build of that bench on the third draw's mutated netlist (not
  committed), ``reg_reset`` fails on mutant 98 (all three ports count 0) at
  seeds 1 to 3 and passes unmutated. The third draw run again on the
  partition with the bench of cf59336 (folder ``probe-part-s3b``, not
  committed) catches it in ``reg_reset``: 29 of 30 and 19 of 20, survivors 11
  and 92.
