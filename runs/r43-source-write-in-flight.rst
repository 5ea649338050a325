r43: source writes that meet a cell in flight, on every port
=============================================================

The layouts are those of r21 and r40, unchanged. Only the testbench changed
(commit 9396008).

Cause
-----

The r42 sign-off of the top left a new survivor in sign-off's own draw:

.. code-block:: text

   note: survivor 22 (all): rtl/eg_source.v:386: u_port4.u_eg_source.write_config[23] stuck at 1 in
         'load_hit ? write_config : {ctx_capture[63:58], ctx_capture[27:0]}', in the logic of
         u_port4.u_eg_source.ctx_config

``load_hit`` is set when a register write of the source context is launched
while the cell at stage 6 belongs to the same channel, so the cell takes the
new configuration in flight (DR-2). Bit 23 is a STAT bit of level 5. The r41
bench caught the fault only because the random STAT value that port 4's
workload wrote in traffic had a 0 there, and the stimulus of r42 draws other
values. In the every-port test, channel A filled three egress slots in five,
so a write met a cell of A in flight only by chance, and the in-traffic write
changed only the insertion bits.

Fix
---

While its configuration is written in traffic, channel A now fills every
egress slot of every port. Two writes follow each other: the first changes
the insertion bits as before and inverts the STAT and reserved bits, and the
second inverts every configuration bit. Each is read back at once (the
configuration bits only, since the state read in traffic has no exact
model). So every configuration bit of every port is written both ways into a
cell in flight.

In a scratch build of the bench on sign-off's mutated netlist of r42 (not
committed), the run ``context_loop`` fails on mutant 22 and passes
unmutated. The bench passed ``context_loop`` on the RTL at seeds 1 to 4. The
first version read back the whole word in traffic and failed at seed 2 on
the state bits, whose value in traffic the bench can only bound; it was
replaced by the configuration-only read before the commit.

Sign-off
--------

Both levels were signed off whole on the bench of 9396008, the partition
first.

``signoff run signoff/ohp_port.toml --record`` on the GDS of r21:
``SIGNOFF PASS ohp_port: 26 passed``, with the figures of r42 (coverage
99.426% of lines and 99.286% of branches, mutants 30 of 30 and 19 of 20,
survivor 98 as before).

``signoff run signoff/redshank_ohp.toml --record`` on the GDS of r40:
``SIGNOFF OPEN redshank_ohp (not signed off): 28 passed; open: slack``, the
four tool rows of ``signoff/pending`` with the figures of r40.

.. code-block:: text

   mutants  | all      | pass | 96.667 % (at least 85), 29 of 30 caught
   note: survivor 9 (all): rtl/reg_xing.v:114: u_reg_xing1.raised inverted
   mutants  | control  | pass | 100 %, 20 of 20 caught
   coverage | lines    | pass | 99.482 %, 1152 of 1158 covered
   coverage | branches | pass | 99.45 %, 542 of 545 covered

The second draw (``--seed 2``) on this bench gave the figures of r42 at both
levels: 28 of 30 and 19 of 20 at the top (survivors 4, 19 and 102) and on
the partition (survivors 4, 14 and 103). In a scratch build on the second
draw's mutated netlist, ``context_loop`` still fails on mutants 25, 30, 95,
103 and 105, which r42 caught there.

.. list-table::
   :header-rows: 1

   * - Figure
     - r42
     - r43
   * - mutants caught, sign-off's draw, top
     - 28 of 30, 20 of 20
     - 29 of 30, 20 of 20
   * - mutants caught, sign-off's draw, partition
     - 30 of 30, 19 of 20
     - 30 of 30, 19 of 20
   * - mutants caught, second draw, top and partition
     - 28 of 30, 19 of 20
     - 28 of 30, 19 of 20

The layouts, views and own checks were not rebuilt: r21 and r40 stand for
them.
