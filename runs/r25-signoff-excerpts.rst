r25: sign-off of the top
========================

``signoff run signoff/redshank_ohp.toml --record`` on the top of run r25
(commit 403ccf3 for the layout, 6a48ff5 for the bench), with the partition of
r21 signed off beside it, ended with ``SIGNOFF OPEN redshank_ohp: 28 passed;
open: slack``. The open items are the framer and fabric ports, which
sign-off times from the bare clock pins (``signoff/pending``, r22). Excerpts
of its report:

.. code-block:: text

   slack | setup/func/SS        | pass | 0.26551 ns, u_pm_slice1.pme_ack[1]$_DFFE_PP_/QN to u_port3/pme_ack
   slack | output_setup/func/SS | fail | -0.11163 ns, u_port1/igo_data[46] to igo1_data[46]; 1978 of 2420 endpoints miss [open: tool]
   slack | hold/func/SS         | fail | -0.20242 ns, egi6_chan[4] to u_port6/egi_chan[4]; 2384 of 16770 endpoints miss [open: tool]
   clocks | port_skew/func/SS/reg_clk | pass | 11.1 ps (at most 200); 0 of 89 port registers over
   electrical | slew/func/SS    | pass | 0 pins over; worst hold19183/Y 0.2873 ns (at most 0.32)
   ir    | drop/VDD             | pass | 1.2744 % (at most 2), 8.92 mV at u_bwd_tbl7.u_macro
   ir    | drop/VSS             | pass | 1.3413 % (at most 2), 9.39 mV at u_bwd_tbl7.u_macro
   drc   | deck                 | pass | ran 258 rules
   lvs   | wells                | pass | 0 n-wells reach no tap
   equiv | registers            | pass | 4600 of 4600 registers' next states proved equal to the synthesised netlist
   crossings | unlisted/func    | pass | 0 crossings with no [[crossing]] entry
   gatesim | synth/test=workload | pass | passes from seed1, seed2, seed3, ones
   mutants | all                | pass | 93.333 %, 28 of 30 caught
   mutants | control            | pass | 100 %, 20 of 20 caught
   coverage | lines             | pass | 99.136 %, 1148 of 1158 covered
   coverage | branches          | pass | 98.349 %, 536 of 545 covered
   levels | ohp_port            | pass | the partition's report says PASS
   goals | bench_throughput_gbps | pass | 128 (at least 128)

The DRC check ran over 269 windows of the merged GDS in about 65 minutes.
The record check wrote the run's 17 main figures to ``runs/signoff.csv``.
