r21: sign-off of the port partition
===================================

``signoff run signoff/ohp_port.toml --record`` on the partition of run r21
(commit 6a48ff5 for the bench, e4d42cc for the layout) ended with
``SIGNOFF PASS ohp_port: 26 passed``. Excerpts of its report:

.. code-block:: text

   slack | setup/func/SS         | pass | 0.041258 ns, rga_rx_wdata[108] to u_reg_access.rx_wdata[108]$_DFF_P_/D
   slack | output_setup/func/SS  | pass | 0.029832 ns, u_eg_source.bwt_raddr_q[3]$_DFF_P_/QN to bwt_raddr[3]
   slack | hold/func/SS          | pass | 0.030518 ns, u_rx_rst_sync.u_sync.stage2 to u_pm_queue.g_entry[33].stored[28]/SI
   clocks | port_skew/func/SS/rx_clk | pass | 5.1 ps (at most 50); 0 of 786 port registers over
   ir    | drop/VDD              | pass | 0.41614 % (at most 1), 2.91 mV
   ir    | drop/VSS              | pass | 0.31371 % (at most 1), 2.2 mV
   drc   | deck                  | pass | ran 258 rules
   lvs   | devices               | pass | 0 shapes on device layers are drawn over the cells
   equiv | registers             | pass | 7104 of 7104 registers' next states proved equal to the synthesised netlist
   crossings | unlisted/func     | pass | 0 crossings with no [[crossing]] entry
   gatesim | synth/test=workload | pass | passes from seed1, seed2, seed3, ones
   mutants | all                 | pass | 96.667 %, 29 of 30 caught
   mutants | control             | pass | 95 %, 19 of 20 caught
   coverage | lines              | pass | 99.283 %, 692 of 697 covered
   coverage | branches           | pass | 98.571 %, 276 of 280 covered
   power | total                 | pass | 10.85 mW on test=workload, func, TT

The record check wrote the run's 17 main figures to ``runs/signoff.csv``,
against which later runs are compared. The DRC check ran the kit's 258
rules and passed; its marker list stays in the run's folder, which is not
committed.
