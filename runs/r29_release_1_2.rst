r29: release 1.2 from a fresh clone
===================================

``make signoff SIGNOFF_FLAGS=--record`` ran in a fresh clone of commit
9054f5e with an empty build folder, beside the shared lock, so that the lock
check ran too. It synthesized and laid out release 1.0, made the 1.1 ECO on
its routed database, built the 1200 MHz grade and the views of release 1.1
and of the grade, ran the project's own checks on all three layouts, and
then the three sign-offs, release 1.0 and then 1.1 beside the grade, seven
jobs each. The builds took 16 minutes, and the whole run 157 minutes. It
ended ``MAKE SIGNOFF OPEN``, which the target counts as a failure.

All three DEFs came out byte-identical to earlier builds: release 1.0's and
the ECO's to those of r22, and the grade's to that of r27.

::

   d39e3545...4fb68c4e5d6  build/flow/final.def        (release 1.0, as r22)
   dcd625ce...2cf2dab23    build/eco/final.def         (release 1.1, as r22)
   56cb88a7...c660276d73c  build/g1200/flow/final.def  (1200 MHz grade, as r27)

The project's own checks passed on all three layouts:

::

   CLOCK TREE PASS: insertion delay 302.9 ps (at most 350), skew 49.9 ps (at most 80), slow corner
   TRF TIMING PASS: worst setup slack of writes 161.1 ps, reads 468.4 ps, slow corner
   CELLS PASS: SLVT 5.8% of cells (at most 32%), hold buffers 4.25% of cell area (under 8%, 5251 named hold*)
   SCAN SHIFT PASS: 8 chains, 1716+1716+1716+1716+1716+1715+1715+1715 flops, 3432 cycles
   CLOCK TREE PASS: insertion delay 303.0 ps (at most 350), skew 49.7 ps (at most 80), slow corner
   TRF TIMING PASS: worst setup slack of writes 161.0 ps, reads 468.4 ps, slow corner
   CELLS PASS: SLVT 5.9% of cells (at most 32%), hold buffers 4.25% of cell area (under 8%, 5251 named hold*)
   SCAN SHIFT PASS: 8 chains, 1716+1716+1716+1716+1716+1715+1716+1715 flops, 3432 cycles
   CLOCK TREE PASS: insertion delay 291.5 ps (at most 350), skew 53.0 ps (at most 80), slow corner
   TRF TIMING PASS: worst setup slack of writes 150.9 ps, reads 405.9 ps, slow corner
   CELLS PASS: SLVT 16.4% of cells (at most 32%), hold buffers 4.38% of cell area (under 8%, 5442 named hold*)
   SCAN SHIFT PASS: 8 chains, 1716+1716+1715+1715+1715+1715+1715+1715 flops, 3432 cycles

(release 1.0, release 1.1 and the grade, in that order; ``check_floorplan``
passed on each placement).

Sign-offs
---------

::

   SIGNOFF OPEN genista_tex (not signed off): 27 passed; open: power, ir; not applicable: frozen, antenna, rebuilt, levels, record
   SIGNOFF OPEN genista_tex-eco (not signed off): 28 passed; open: power, ir; not applicable: antenna, rebuilt, levels, record
   SIGNOFF OPEN genista_tex-1200 (not signed off): 27 passed; open: gatesim, power, ir; not applicable: antenna, rebuilt, levels, record

No check failed. Every configuration is OPEN on the rows of
signoff/pending: power and IR drop on all three, because the sign-off
refuses the locked ``macro_mw`` of 0.0, and the grade's gate simulation on
two faults of the locked testbench. The lock check passed in all three.
With ``--record`` the figures were written to runs/signoff.csv. Release 1.0's
figures equal those recorded in r19 but for ``power_mw``, which the run no
longer gives. Release 1.1's equal those of r22 in the same way, and its frozen table (7 of 7), goals (9 of 9) and faults (13 of 13, the broken invalidate among them) passed. The grade's equal those of r27.

The grade's sign-off:

::

   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         3 of 3 items passed, 0 s
   N/A   antenna      the kit has no antenna rules
   PASS  size         2 of 2 items passed, 86 s
   PASS  structure    7 of 7 items passed, 105 s
   PASS  design       14 of 14 items passed, 298 s
   PASS  frozen       4 of 4 items passed, 404 s
   PASS  parasitics   3 of 3 items passed, 496 s
   PASS  electrical   13 of 13 items passed, 499 s
   PASS  placement    4 of 4 items passed, 510 s
   PASS  slack        45 of 45 items passed, 512 s
   PASS  grid         7 of 7 items passed, 515 s
   PASS  corners      11 of 11 items passed, 523 s
   PASS  crossings    8 of 8 items passed, 575 s
   PASS  lvs          7 of 7 items passed, 661 s
   PASS  equiv        6 of 6 items passed, 665 s
   PASS  bench        16 of 16 items passed, 1612 s
   PASS  coverage     3 of 3 items passed, 1618 s
   PASS  rtl          7 of 7 items passed, 1707 s
   PASS  macros       7 of 7 items passed, 1730 s
   PASS  routing      6 of 6 items passed, 2256 s
   OPEN  power        0 of 1 items passed, 2655 s
   OPEN  ir           0 of 1 items passed, 2655 s
   OPEN  gatesim      20 of 24 items passed, 2953 s
   PASS  drc          3 of 3 items passed, 2996 s
   PASS  mutants      2 of 2 items passed, 3158 s
   PASS  exceptions   3 of 3 items passed, 6178 s
   PASS  clocks       16 of 16 items passed, 6178 s
   PASS  constrained  19 of 19 items passed, 6178 s
   PASS  sdc          23 of 23 items passed, 6179 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        5 of 5 items passed, 0 s
   PASS  faults       13 of 13 items passed, 735 s
   N/A   record       20 figures were written to runs/signoff.csv, not compared
   SIGNOFF OPEN genista_tex-1200 (not signed off): 27 passed; open: gatesim, power, ir; not applicable: antenna, rebuilt, levels, record

Its figures: setup +57.3 ps at SS, hold +9.1 ps at FF in both modes and
+25.8 ps at SS, port registers within 26.8 ps of the mean clock arrival,
1,422 crossings, coverage 100% of lines and branches, 93.3% of mutants and
100% of control mutants, hit rate 98.65% on the workload at 0.833 ns,
63,875 cells placed.

The release bars were not run: nothing may be open under ``--release``.
