r40: loadless scan_clk buffers removed, and sign-off of both levels
==================================================================

Rebuild
-------

Both levels were built again by ``make`` from an empty build folder at
commit 350bcdd, whose flow is that of b0cb6c8. The partition came out as in
r21 (final setup +0.012 ns, hold +0.031 ns at SS and +0.005 ns at FF, 20,926
cells, hold cells 6.6%) and the top as in r39 (setup +0.187 ns, hold +0.031
and +0.008 ns, 39,709 cells, hold cells 5.2%), figure for figure.

Bench
-----

Two mutants had survived as memory reads that nothing samples: ``bwt_ren``
stuck at 1 at the backward table's read enable (top), and ``skc_ce`` set in
the free offsets of the sink context's slot (partition). The memory models
now check the slot schedules of the specification (section "Slot
schedules"): each read port rests for two cycles in a row in every 8 cycles,
and a read that breaks this stops the simulation with an error (commit
ff7a234). In a copy of the RTL with the sink context's enable set in every
free cycle, and in one with every backward table's read enable tied to 1,
the workload test failed with this error on all eight ports; all twelve
tests of the bench pass on the unchanged RTL. Sign-off's own mutant check
catches both mutants since (below, and in CI).

Layout
------

In r39 ten ``scan_clk`` leaf buffers of the top drove no load. The trunk's
delay cells ahead of a port mux take both of the mux's scan inputs, which
the tree had fed from two leaves, so the second leaf lost its loads.
``detail_route`` now removes such buffers, and their input nets route again
with the delay cells (commit c3b8352). It removed 11 (the ten leaves and one
parent left without a load).

.. list-table::
   :header-rows: 1

   * - Figure
     - r39
     - r40
   * - cells, top
     - 39,709
     - 39,523
   * - hold cells, top
     - 248.8 um2 (5.2%)
     - 238.3 um2 (4.9%)
   * - final setup / hold SS / hold FF
     - +0.187 / +0.031 / +0.008 ns
     - +0.187 / +0.031 / +0.008 ns
   * - flat ``scan_clk`` skew and insertion in shift at SS
     - 94.5 ps, 584.1 ps
     - 93.2 ps, 581.3 ps
   * - buffers without a load (both levels)
     - 10
     - 0
   * - drivers without a load, flat
     - 782
     - 772, each one output of a full adder whose other output is used

``make own-checks`` on r40: every check passes (scan shift through all
chains of both levels, reset, saturation, layout figures of both levels,
flat timing in both modes at SS and FF: setup +0.119 ns and hold +0.031 ns in
func at SS, hold +0.005 ns at FF), and each bad input fails as it must.

Sign-off of the partition
-------------------------

``signoff run signoff/ohp_port.toml --record`` on the GDS of r21 with the
bench of ff7a234: ``SIGNOFF PASS ohp_port: 26 passed``. Mutant 18 (``skc_ce``)
is now caught.

.. code-block:: text

   slack | setup/func/SS        | pass | 0.041258 ns, rga_rx_wdata[108] to u_reg_access.rx_wdata[108]$_DFF_P_/D
   slack | output_setup/func/SS | pass | 0.029832 ns, u_eg_source.bwt_raddr_q[3]$_DFF_P_/QN to bwt_raddr[3]
   slack | hold/func/FF         | pass | 0.005216 ns, u_pm_queue.g_entry[23].stored[32]$_DFF_P_/QN to u_pm_queue.g_entry[18].stored[32]$_DFF_P_/SI
   mutants | all                | pass | 100 %, 30 of 30 caught
   mutants | control            | pass | 95 %, 19 of 20 caught
   coverage | lines             | pass | 99.283 %, 692 of 697 covered
   coverage | branches          | pass | 98.571 %, 276 of 280 covered
   drc | deck                   | pass | ran 258 rules
   lvs | opens                  | pass | 0 of 21834 nets open
   ir | drop/VDD                | pass | 0.41614 % (at most 1)

Sign-off of the top
-------------------

``signoff run signoff/redshank_ohp.toml --record`` on r40 (commit c3b8352),
started once the partition's report was in place: ``SIGNOFF OPEN
redshank_ohp (not signed off): 28 passed; open: slack``. The four slack items
that stay open are the framer and fabric port budgets that
``signoff/pending`` lists as a fault of the command (output setup at SS, and
input hold at SS, TT and FF: -0.193, -0.152 and -0.135 ns); every other check
passed, DRC, LVS, IR drop and ``levels`` among them. Mutant 17 (``bwt_ren``)
is now caught. Hold in shift at FF reads +2.0 ps (+2.7 ps in r39). The DRC
deck ran on 269 of the die's 1,343 windows, as the command draws them, with
the SRAMs taken as their LEF pins; 93,421 markers lie in 13 rules that stock
blocks break too, which the command does not judge.

.. code-block:: text

   slack | setup/func/SS        | pass | 0.28136 ns, u_reg_xing7.rga_rx_req$_DFFE_PP_/QN to u_port7/rga_rx_req
   slack | output_setup/func/SS | fail | -0.11163 ns, u_port1/igo_data[46] to igo1_data[46]; 1845 of 2420 endpoints miss
   slack | hold/func/SS         | fail | -0.19284 ns, igi1_chan[0] to u_port1/igi_chan[0]; 2384 of 16770 endpoints miss
   slack | hold/shift/FF        | pass | 0.001989 ns, u_port6/pme_rec[11] to u_pm_slice3.hold_rec_even[11]$_DFF_P_/D
   slack | output_hold/shift/FF | pass | 0.077993 ns, u_port2/igo_chan[6] to igo2_chan[6]
   clocks | port_skew/func/SS/reg_clk | pass | 0.02687 ns, u_reg_xing7.held_wdata[15]$_DFF_P_/CLK at 0.597, mean 0.5701; 0 of 90 port registers over
   electrical | slew/func/SS         | pass | 0 pins over; worst rebuffer5028/A 0.2775 ns
   ir | drop/VDD             | pass | 1.2743 %, 8.92 mV at u_bwd_tbl7.u_macro (722.756, 22.416)
   ir | drop/VSS             | pass | 1.3413 %, 9.39 mV at u_bwd_tbl7.u_macro (722.756, 22.032)
   drc | deck                 | pass | ran 258 rules
   lvs | opens                | pass | 0 of 51659 nets open
   equiv | registers            | pass | 4600 of 4600 registers' next states proved equal to the synthesised netlist
   mutants | all                  | pass | 96.667 %, 29 of 30 caught (0 others proved equivalent)
   mutants | control              | pass | 100 %, 20 of 20 caught (0 others proved equivalent)
   coverage | lines                | pass | 99.136 %, 1148 of 1158 covered
   coverage | branches             | pass | 98.349 %, 536 of 545 covered
   goals | bench_throughput_gbps | pass | 128

Release run
-----------

``make signoff`` in a fresh clone of commit 257563b, with a build folder of
its own, took 83 minutes on this machine. It rebuilt both levels with the
figures above (partition as r21; top as r40, 11 loadless buffers removed,
39,523 cells), and ended with ``SIGNOFF PASS ohp_port: 26 passed``,
``SIGNOFF OPEN redshank_ohp (not signed off): 28 passed; open: slack``, and
every own check passing with each bad input failing. The make target
therefore exits with a failure: the top is not signed off.
