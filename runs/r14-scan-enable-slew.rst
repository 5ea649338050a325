r14: slew on the scan enable tree
=================================

Sign-off of r14 passed every timing and layout check but one::

   FAIL  electrical   11 of 13 items passed
         fail slew/func/SS: 16 pins over; worst rebuffer264/A 0.3321 ns (at most 0.32),
         rebuffer265/A 0.3319 ns (at most 0.32)

All 16 pins hang on one net of ``scan_en``'s buffer tree: a BUFx2 drives nine
buffers and seven flops' SE pins spread over 116 um of the partition's
height, about 40 fF in all. Both modes hold ``scan_en`` by case analysis, and under
it the router's timer gives the tree's nets a nominal slew (84 ps at that pin)
instead of their own. Slew repair, with or without its option for ports under
case analysis, therefore saw nothing to mend. With the case analysis lifted,
the router read 345 ps there, close to sign-off's 332 ps.

Slew and load repair (after the tree, on the placement and on the global
route) now runs with ``scan_en``'s case analysis lifted and put back after
it, and keeps 15% of each slew limit in hand. The final stage reports the
limits the same way (``reports/final_limits.rpt``), which was empty for r15.

.. list-table::
   :header-rows: 1

   * - Run
     - Slew violations
     - Setup at SS (ns)
     - Hold at FF (ns)
     - Cells
     - Hold cells
   * - r14
     - 16 (332 ps worst)
     - 0.022
     - 0.008
     - 20,774
     - 6.5%
   * - r15
     - 0
     - 0.021
     - 0.008
     - 20,947
     - 6.7%

r15 passed all 13 timing and layout checks that ran (sign-off's figures
above). A separate run of the deck checks on its GDS passed both: DRC found
no marker in a rule that it judges (16,384 markers on 36 of the 75 windows lie
in rules that stock blocks break too), and LVS traced every pin and port.
Sign-off's function and logic checks (benches on the netlists, equivalence,
structure, crossings) were not run on the routed partition.
