r41: coverage gaps, a second draw of mutants, and sign-off of both levels
=======================================================================

The layouts are those of r21 (partition) and r40 (top), unchanged. This run
changed only the testbench, its two run lists and two paragraphs of the
interface specification, and signed off both levels again on them.

Coverage gaps
-------------

The r40 coverage report left five lines of the partition and ten of the
top unreached. Three of them were tests that nobody had written:

.. list-table::
   :header-rows: 1

   * - Unreached
     - Cause
     - Test added (commit c90ae65)
   * - ``ig_action`` patterns 0x55 and 0x66
     - Only AIS was ever forced.
     - The context-loop test forces LCK on port 2 and OCI on port 3, and
       channel C of port 6 is forced to AIS in the test on every port.
   * - ``reg_if`` reserved global reads, ``PM_SNAP`` before a snapshot
     - No test read an unlisted address.
     - The register test writes and reads nine unlisted addresses and reads
       ``PM_SNAP`` before any ``PM_CMD``. The interface specification now
       says what they return.
   * - ``reg_xing`` ready check after an answer
     - The cut reads reached only 15 ns after the request.
     - The cut reads of ports 1 and 7 now go out 2 to 44 ns after it.

Second draw of mutants
----------------------

Sign-off draws its mutants from one seed. As a probe we ran the mutant check
of the partition with ``--seed 2`` on the bench of c90ae65 (folder
``probe-mutants-ohp_port-s2``, not committed). It caught 27 of 30 and 18 of
20, and a sixth mutant was proved equivalent:

.. code-block:: text

   survivor 4 (all): rtl/clk_gate.v:9: u_ig_sink.g_engine[0].u_level.u_gate_first.scan_en stuck at 1 at pin SE of u_ig_sink.u_gate_backward.u_icg
   survivor 8 (all): rtl/rst_sync.v:22: u_eg_source.test_mode stuck at 0 in 'synced | test_mode', in the logic of u_ig_action.rst_n
   survivor 14 (all): rtl/clk_gate.v:9: u_eg_source.u_second_gate.enable inverted at pin ENA of u_eg_source.u_second_gate.u_icg
   survivor 103 (control): rtl/ig_sink.v:265: 'phase == PH_STATE_READ' stuck at 1, in the logic of u_ig_sink.last_chan
   survivor 106 (control): rtl/eg_source.v:515: u_eg_source.at_phase[0] inverted in 'at_phase[6] | at_phase[0]', in the logic of u_eg_source.u_table_second_gate.enable

Mutant 106 loads the register path's second-read register in every cycle
but the third read's, so a register read whose first or second read meets a
write returns whatever the datapath read last. The collision test did not
catch it: its register reads go out in steps of 4 ns around the writes, but
whether one of their reads meets a write depends on the phase of the egress
slot, which drifts only about 3 ns during that test. Mutant 8 leaves ``ig_action`` in reset in ``test_mode``, and
no run of the bench raised ``test_mode``. Both now have tests (commits
bc5c336 and e421ae0):

The two tests first stood as runs of their own (commit bc5c336), and a
whole sign-off run of the partition on that bench failed the design check
with ``fail bench/runs: 14 runs (at most 12)``. They now end existing runs
(commit e421ae0):

- The collision test's run goes on with a sweep: every port carries one
  channel back to back in both directions, the clocks restart together with
  tx 2000 ppm slow on ports 2 to 7, so the write steps 2.096 ns through the
  egress slot each frame, and at the rx rate on ports 0 and 1, whose writes
  then meet fixed reads. Register reads are aimed at the writes of ports 4
  to 7, whose egress carries another channel. In a scratch run with the
  memory model's collisions printed, the writes met datapath reads 1, 2 and
  3 nine, eight and nine times and register reads 1 and 3 twice each. A copy
  of ``eg_source`` with mutant 106 fails it at seeds 1 to 3.
- Port 0's run ends with capture in ``test_mode``: every reset pin low, the
  functional clocks stopped, cells above channel 79 driven on ``scan_clk``.
  Every output must repeat its input at one fixed lag, and the register port
  must answer ``ID`` and a ``STATUS`` with every domain ready. A copy of
  ``ohp_port`` with mutant 8 fails it on all eight ports.

Both copies were run in scratch builds of the bench, which are not
committed. Mutant 14 still survives. It loads the datapath's second-read register in
every cycle but the one meant, which gives the same value at the compare
unless a register read of the table shares the slot: then the register
read's second word reaches the compare, and the wrong choice shows only if
the datapath's third read meets a write in that same slot. The sweep
reaches each of these alone but not together. Mutants 4 and 103 are
equivalent under the interface's rules. Mutant 4 holds the clock gate of the
backward-table write registers open, but the memory takes address and data
only with the write enable, which is loaded in the same cycle. Mutant 103
takes the channel of the cell ahead in every cycle instead of at the state
read, that is from its last word instead of its first, and all eight words
of a cell carry one channel.

The same draw at the top, on the bench of bc5c336 (folder
``probe-mutants-redshank_ohp-s2``), caught 23 of 30, below the bar of 85%,
and 16 of 20, with one set aside by sign-off's rule and one proved
equivalent:

.. code-block:: text

   survivor 4 (all): rtl/pm_slice.v:356: u_pm_slice3.read_epoch_odd[49] stuck at 0
   survivor 6 (all): rtl/eg_level.v:19: u_port4.u_eg_source.g_engine[4].u_level.insert stuck at 0 in 'insert & bip_ready'
   survivor 11 (all): rtl/alarm_summary.v:39: bit 1 of '~write_near' stuck at 1, in u_alarm_summary.gen_port[2].near_keep
   survivor 16 (all): rtl/clk_mux.v:9: u_reg_clk_mux.scan_clk inverted
   survivor 19 (all): rtl/pm_slice.v:237: '~cmd_ready' stuck at 1, in u_pm_slice1.read_issue
   survivor 25 (all): rtl/ig_sink.v:740: u_port6.u_ig_sink.rxm_req stuck at 1, in u_port6.u_ig_sink.register_go
   survivor 30 (all): rtl/reg_access.v:104: u_port5.u_reg_access.rx_wdata[57] stuck at 1
   survivor 95 (control): rtl/eg_source.v:703: u_port1.u_eg_source.rst_n stuck at 1, in u_port1.u_eg_source.out_soc
   survivor 102 (control): rtl/pm_slice.v:355: u_pm_slice0.cmd_odd stuck at 1, in u_pm_slice0.read_epoch_odd
   survivor 103 (control): rtl/eg_source.v:148: 'in_valid & (synced | in_soc)' stuck at 1, in u_port3.u_eg_source.in_process
   survivor 105 (control): rtl/ig_sink.v:172: 'phase == 3'd7' stuck at 0, in u_port3.u_ig_sink.process_p

At the top each copy of a partition is mutated on its own, and most of
these sit in one port's copy of a unit whose function the bench checks on
other ports only, or in the state of one channel or one PM slice. They were
not worked through in this run, and no test was added for them. The top's
score in sign-off's own draw (below) therefore rests on the draw; a bench
that runs its cases on every port and every PM slice is the next work on
it.

Sign-off
--------

Both levels were signed off whole on the bench of e421ae0, the partition
first, since the top's check of levels reads the partition's report.

``signoff run signoff/ohp_port.toml --record`` on the GDS of r21:
``SIGNOFF PASS ohp_port: 26 passed``. The figures that the record check
keeps in ``runs/signoff.csv`` did not change.

.. code-block:: text

   design   | bench/runs          | pass | 12 runs (at most 12)
   coverage | lines               | pass | 99.426 %, 693 of 697 covered; not rtl/eg_source.v:574, rtl/eg_source.v:575, rtl/pm_queue.v:160, rtl/pm_queue.v:161
   coverage | branches            | pass | 99.286 %, 278 of 280 covered; not rtl/eg_source.v:574 (case), rtl/pm_queue.v:160 (if)
   mutants  | all                 | pass | 100 %, 30 of 30 caught
   mutants  | control             | pass | 95 %, 19 of 20 caught (survivor 98, rtl/reg_access.v:87, as in r40)
   gatesim  | 28 of 28 items      | pass |
   slack    | output_setup/func/SS| pass | 0.029832 ns, u_eg_source.bwt_raddr_q[3]$_DFF_P_/QN to bwt_raddr[3]
   slack    | hold/func/FF        | pass | 0.005216 ns, u_pm_queue.g_entry[23].stored[32]$_DFF_P_/QN to u_pm_queue.g_entry[18].stored[32]$_DFF_P_/SI

``signoff run signoff/redshank_ohp.toml --record`` on the GDS of r40:
``SIGNOFF OPEN redshank_ohp (not signed off): 28 passed; open: slack``. The
open items are the four tool rows of ``signoff/pending``, with the figures of
r40; this is also a further try of them with version 1.6d.

.. code-block:: text

   levels   | ohp_port            | pass | build/signoff/ohp_port/report.json says PASS
   coverage | lines               | pass | 99.482 %, 1152 of 1158 covered
   coverage | branches            | pass | 99.45 %, 542 of 545 covered; not rtl/eg_source.v:574 (case), rtl/pm_queue.v:160 (if), rtl/pm_slice.v:199 (if)
   mutants  | all                 | pass | 96.667 %, 29 of 30 caught (survivor 9, rtl/reg_xing.v:114, as in r40)
   mutants  | control             | pass | 100 %, 20 of 20 caught
   slack    | output_setup/func/SS| fail | -0.11163 ns, u_port1/igo_data[46] to igo1_data[46] [open: tool]
   slack    | hold/func/SS        | fail | -0.19284 ns, igi1_chan[0] to u_port1/igi_chan[0] [open: tool]
   slack    | hold/shift/FF       | pass | 0.001989 ns, u_port6/pme_rec[11] to u_pm_slice3.hold_rec_even[11]$_DFF_P_/D
   ir       | drop/VSS            | pass | 1.3413 % (at most 2), 9.39 mV at u_bwd_tbl7.u_macro

.. list-table::
   :header-rows: 1

   * - Figure
     - r40
     - r41
   * - lines and branches covered, partition
     - 99.283%, 98.571%
     - 99.426%, 99.286%
   * - lines and branches covered, top
     - 99.136%, 98.349%
     - 99.482%, 99.450%
   * - mutants caught, sign-off's draw, partition
     - 30 of 30, 19 of 20
     - 30 of 30, 19 of 20
   * - mutants caught, sign-off's draw, top
     - 29 of 30, 20 of 20
     - 29 of 30, 20 of 20
   * - mutants caught, second draw, partition
     - not run
     - 27 of 30, 18 of 20 (bench of c90ae65)
   * - mutants caught, second draw, top
     - not run
     - 23 of 30, 16 of 20 (bench of bc5c336)

``make ci`` in a fresh clone with an empty HOME passed all 15 checks: in 32
minutes at e421ae0, run beside the top's sign-off run, and in 17 minutes
alone at 360b0c0.

What was not run
----------------

The second draw was not run again on the final bench, at either level, so
the kills of mutants 8 and 106 rest on the scratch copies above. The
scratch runs that counted collisions used a copy of the backward-table
model with print statements, which is not committed. The layouts, views and
own checks were not rebuilt: r21 and r40 stand for them.
