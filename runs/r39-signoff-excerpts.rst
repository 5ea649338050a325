r39: sign-off of both levels
============================

The partition's whole sign-off (``signoff run signoff/ohp_port.toml
--record``) ran again on the GDS of r21 with the bench of commit b326c5d,
which checks the short counts at exactly 254 and 255 events, and ended with
``SIGNOFF PASS ohp_port: 26 passed``. Its figures equal those of r21.

The top of r39 (commit b0cb6c8) then had two whole runs. The first was started
while the partition's run above was still emptying its folder, so its
``levels`` check found only the partition's report of r21, made on the older
bench, and failed: ``no run of its own has judged this GDS``. Every other
check of that run passed, except the slack items that ``signoff/pending``
lists as a fault of the command. A second run, started once the partition's
report was in place, was cut off with the machine before it ended and gave no
verdict; the sign-off of run r40, recorded beside this one, replaces it.

Excerpts of the first run's report on the top:

.. code-block:: text

   slack | setup/func/SS        | pass | 0.28135 ns, u_reg_xing7.rga_rx_req$_DFFE_PP_/QN to u_port7/rga_rx_req
   slack | output_setup/func/SS | fail | -0.11166 ns, u_port1/igo_data[46] to igo1_data[46]; 1641 of 2420 endpoints miss [open: tool]
   slack | hold/func/SS         | fail | -0.19287 ns, igi5_chan[0] to u_port5/igi_chan[0]; 2384 of 16770 endpoints miss [open: tool]
   slack | hold/shift/FF        | pass | 0.002686 ns, u_port6/pme_rec[3] to u_pm_slice3.hold_rec_even[3]$_DFF_P_/D
   slack | output_hold/shift/FF | pass | 0.07739 ns, u_port1/ego_data[64] to ego1_data[64]
   clocks | port_skew/func/SS/reg_clk | pass | 0.02686 ns (at most 0.2); 0 of 90 port registers over
   electrical | slew/func/SS    | pass | 0 pins over; worst rebuffer5028/A 0.2775 ns (at most 0.32)
   ir    | drop/VDD             | pass | 1.2743 % (at most 2), 8.92 mV at u_bwd_tbl7.u_macro
   ir    | drop/VSS             | pass | 1.341 % (at most 2), 9.39 mV at u_bwd_tbl7.u_macro
   drc   | deck                 | pass | ran 258 rules
   lvs   | opens                | pass | 0 of 51845 nets open
   equiv | registers            | pass | 4600 of 4600 registers' next states proved equal to the synthesised netlist
   mutants | all                | pass | 93.333 %, 28 of 30 caught
   mutants | control            | pass | 100 %, 20 of 20 caught
   coverage | lines             | pass | 99.136 %, 1148 of 1158 covered
   coverage | branches          | pass | 98.349 %, 536 of 545 covered
   goals | bench_throughput_gbps | pass | 128 (at least 128)

The repair stage of r39 read hold in shift at FF as +8 ps, and sign-off read
+2.7 ps on the same path, which bears out the 5 ps that r37 showed. The
framer and fabric items were tried again with this version of the command
(1.6d) and fail as in r25: the effective constraints still time those ports
from the bare clock pins. The DRC deck ran on 269 of the die's 1,343
windows, as the command draws them.
