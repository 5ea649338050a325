r42: bench cases on every port and PM slice
===========================================

The layouts are those of r21 (partition) and r40 (top), unchanged. This run
changed only the testbench (commit 74d67a4), and signed off both levels
again on it.

Why the second draw did badly at the top
----------------------------------------

In r41 a second draw of mutants (sign-off's mutant check with ``--seed 2``)
caught only 23 of 30 and 16 of 20 at the top. We ran the same draw again on
the bench of a31beda before changing anything, with the same survivors. Each
was then worked through. The probe's mutated netlist selects a mutant by a
plusarg, so we built the bench on a copy of it in a scratch folder (not
committed) and ran each survivor against the runs that should catch it.

.. list-table::
   :header-rows: 1

   * - Survivor
     - Cause
     - Test added
   * - 16, ``scan_clk`` inverted in the ``reg_clk`` mux
     - Capture in ``test_mode`` sampled the outputs only just after the
       rising edge, so outputs that move on the falling edge looked right.
     - Every stream output and ``mgmt_ack`` must hold from just after a
       rising edge of ``scan_clk`` to just before the next (``port_zero``).
   * - 30, bit 57 of port 5's rx write data stuck at 1
     - Reserved configuration bits carried one constant in every write.
     - The every-port test inverts bits 127:30 of the configuration on odd
       channels and reads back an even and an odd channel of every port
       (``context_loop``).
   * - 25, port 6's sink register slot taken without a request
     - No write to a register offset was followed by a read of the memory
       word that its low address bits name.
     - Every port gets writes to offset 0x9E0 (rx) and 0xCF0 (tx), whose low
       bits name the words of channel 60, which is then read back.
   * - 11, port 2's clear of near-end level 1 lost
     - No test set every alarm bit before clearing it.
     - ``pm_epoch`` ends with TIM and BDI on all levels of one channel a port,
       expects ``ALARM`` to read 0x7F7F on all eight ports, and clears it in
       two halves (0x5555, then 0x2A2A).
   * - 6, port 4's level-4 engine passes the incoming BIP-8
     - An inserted BIP-8 differs from the incoming one only when that one is
       wrong and the channel is in its third frame. The workload's egress
       input had an errored BIP-8 in a tenth of its frames, and port 4's
       change in traffic switched level 4 off.
     - The workload's egress input is errored in every frame, and the even
       ports' change in traffic switches their level ``p mod 7`` on instead.
   * - 95, port 1's ``ego_soc`` not reset
     - Resets landed at random phases. The fault shows only when the reset
       reaches the output register on the edge that would load a start of
       cell.
     - The every-port test raises each port's rx and tx reset at that phase,
       five falling edges after a start of cell is seen at the output.
   * - 103 and 105, port 3's words before the first start of cell processed
       after a tx reset, and its ingress cell flag held past word 7
     - No test had an idle slot behind a processed cell.
     - The every-port slot patterns have an idle slot in both directions.
   * - 102 and 4, one channel's read epoch on one PM slice (channel 17 of
       slice 0, and bit 1 of channel 24 of slice 3)
     - Synthesis unrolls the epoch write into one compare a channel, so each
       of these faults is in one channel's copy. The bench reads channels 7,
       16, 25 and 34 there.
     - ``pm_second`` now runs on all eight ports with one channel shared by
       the two ports of each bank, read even side first in one second and
       odd side first in the next, and takes the epoch round to 0 with two
       reads in epochs 3 and 0. This catches the fault on the channels it
       uses, not on 17 or 24. No test was written for single channels.
   * - 19, ``~cmd_ready`` stuck at 1 in a PM slice's lane sending
     - Equivalent: ``reg_if`` runs one access at a time, and a ``PM_CMD``
       ends only after the slice has sent its eight lanes, so a command
       never waits while lanes are being sent.
     - None.

In the scratch runs on the mutated netlist, the bench of 74d67a4 failed on
mutants 6 (workload), 11 (``pm_epoch``), 16 (``port_zero``), 25, 30, 95, 103
and 105 (``context_loop``), and passed on 4, 19 and 102 and on the unmutated
netlist. The first attempt at the reset phase raised the reset one cycle
late (six falling edges) and missed mutant 95, and the first
``pm_second`` ticked before any channel had a checked BIP-8, so its records
carried no counts; both were corrected before the commit.

The whole bench passed on the RTL at seeds 1 to 3. It takes 26.6 s on this
machine, run after run, against 22.2 s before (``pm_second`` went from 0.7 to
3.3 s with eight ports clocked).

Second draw again
-----------------

``signoff run signoff/redshank_ohp.toml --only mutants --seed 2`` on the
bench of 74d67a4 (folder ``probe-top-s2-r42``, not committed):

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 970 s
     all: 93.333 % (at least 85), 28 of 30 caught (1 others proved equivalent, 1 set aside)
     control: 95 % (at least 70), 19 of 20 caught (0 others proved equivalent)
     survivor 4 (all): rtl/pm_slice.v:356: u_pm_slice3.read_epoch_odd[49] stuck at 0
     survivor 19 (all): rtl/pm_slice.v:237: '~cmd_ready' stuck at 1 ... in the logic of u_pm_slice1.read_issue
     survivor 102 (control): rtl/pm_slice.v:355: u_pm_slice0.cmd_odd stuck at 1 ... read_epoch_odd

The same draw on the partition (folder ``probe-port-s2-r42``) caught 28 of 30
and 19 of 20, against 27 of 30 and 18 of 20 on the bench of c90ae65 in r41.
Its survivors are those that r41 names as equivalent (4 and 103) or as
untested (14, the datapath's second-read gate of the backward table).

Sign-off
--------

Both levels were signed off whole on the bench of 74d67a4, the partition
first, since the top's check of levels reads the partition's report.

``signoff run signoff/ohp_port.toml --record`` on the GDS of r21:
``SIGNOFF PASS ohp_port: 26 passed``. The record check's figures moved only
in power (10.85 to 10.75 mW), whose activity comes from the workload run.

.. code-block:: text

   design   | bench/runs          | pass | 12 runs (at most 12)
   coverage | lines               | pass | 99.426 %, 693 of 697 covered
   coverage | branches            | pass | 99.286 %, 278 of 280 covered
   mutants  | all                 | pass | 100 %, 30 of 30 caught
   mutants  | control             | pass | 95 %, 19 of 20 caught (survivor 98, rtl/reg_access.v:87, as in r41)
   slack    | output_setup/func/SS| pass | 0.029832 ns, u_eg_source.bwt_raddr_q[3]$_DFF_P_/QN to bwt_raddr[3]
   slack    | hold/func/FF        | pass | 0.005216 ns
   power    | total               | pass | 10.75 mW on the run test=workload, mode func, corner TT

``signoff run signoff/redshank_ohp.toml --record`` on the GDS of r40:
``SIGNOFF OPEN redshank_ohp (not signed off): 28 passed; open: slack``, with
the four tool rows of ``signoff/pending`` at the figures of r40.

.. code-block:: text

   levels   | ohp_port            | pass | build/signoff/ohp_port/report.json says PASS
   coverage | lines               | pass | 99.482 %, 1152 of 1158 covered
   coverage | branches            | pass | 99.45 %, 542 of 545 covered
   mutants  | all                 | pass | 93.333 %, 28 of 30 caught
   mutants  | control             | pass | 100 %, 20 of 20 caught
   note: survivor 9 (all): rtl/reg_xing.v:114: u_reg_xing1.raised inverted
   note: survivor 22 (all): rtl/eg_source.v:386: u_port4.u_eg_source.write_config[23] stuck at 1 in
         'load_hit ? write_config : {ctx_capture[63:58], ctx_capture[27:0]}'
   slack    | hold/shift/FF       | pass | 0.001989 ns, u_port6/pme_rec[11] to u_pm_slice3.hold_rec_even[11]$_DFF_P_/D
   ir       | drop/VSS            | pass | 1.3413 % (at most 2), 9.39 mV at u_bwd_tbl7.u_macro
   power    | total               | pass | 261.8 mW on the run test=workload, mode func, corner TT

Survivor 22 is new. It was caught in r41, but only because the random STAT
value that port 4's workload wrote in traffic had a 0 in bit 23; the stimulus
of this bench draws other values. It is a gap of the bench, not of the draw:
a source write that meets a copy in flight must carry each configuration bit
both ways on every port.

Tool rows
---------

The timing checks of the top were run again on the layout of r40 with
version 1.6d (``--only corners,parasitics,slack,clocks``). The four rows of
``signoff/pending`` came out as before: output setup -0.11163 ns at
``u_port1/igo_data[46]``, and hold -0.19284, -0.15183 and -0.13466 ns at SS,
TT and FF on ``igi`` inputs.

.. list-table::
   :header-rows: 1

   * - Figure
     - r41
     - r42
   * - mutants caught, second draw, top
     - 23 of 30, 16 of 20
     - 28 of 30, 19 of 20
   * - mutants caught, second draw, partition
     - 27 of 30, 18 of 20 (bench of c90ae65)
     - 28 of 30, 19 of 20
   * - mutants caught, sign-off's draw, partition
     - 30 of 30, 19 of 20
     - 30 of 30, 19 of 20
   * - mutants caught, sign-off's draw, top
     - 29 of 30, 20 of 20
     - 28 of 30, 20 of 20
   * - bench time, all twelve runs, RTL
     - 22.2 s
     - 26.6 s

What was not run
----------------

No test reaches the read epoch of every channel on every slice, so faults
that the draw puts into one channel's copy of it (mutants 4 and 102) stay
untested. The layouts, views and own checks were not rebuilt: r21 and r40
stand for them.
