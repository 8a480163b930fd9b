r30: the release bars on all three layouts, and the tool rows tried again
=========================================================================

``make release`` (``make signoff SIGNOFF_FLAGS=--release``) ran in a fresh
clone of commit 9761825 on a new machine, with an empty build folder and the
shared lock beside it. Commit 9761825 differs from 9054f5e, the commit of
run r29, only in the README and records, so the run rebuilt release 1.2 from
nothing and applied the release bars to each configuration, which r29 had
not run. It also tried the sign-off's power and IR drop checks again, whose
refusal of the locked SRAM power stands as a tool row in signoff/pending, on
signoff 1.6d.

The builds took 19 minutes (release 1.0's DEF at 10:45, the ECO's at 10:50
and the grade's at 10:58, from a start at 10:39), and the sign-offs ran
release 1.0 and then 1.1 beside the grade, seven jobs each, from 11:05.
The whole run took 192 minutes and ended ``MAKE SIGNOFF FAIL``, since every
sign-off failed under ``--release``.

Layouts
-------

All three DEFs came out with these hashes:

::

   d39e3545c8dff961cee5196bcaa421c1a594a6e9054dea3214be41fb68c4e5d6  build/flow/final.def
   dcd625ce05b3b27c1dec88e7c8d56762da63845713e4ecaf01db4c23cf2dab23  build/eco/final.def
   56cb88a72ced3536f11429879cf645a1b16d2094fa3ca79a1bad7c660276d73c  build/g1200/flow/final.def

r29's record gives the hashes shortened, and in the first two a character
of the tail is dropped; the beginnings and the rest of the tails agree, and
every figure of the sign-off equals the one recorded from r29, so these are
taken as r29's layouts. The full hashes above replace the shortened ones.
The project's own checks gave the lines of r29 word for word on all
three layouts, and ``check_floorplan`` passed on each placement:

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

(release 1.0, release 1.1 and the grade, in that order).

Sign-offs with the release bars
-------------------------------

Under ``--release`` nothing may be open, so the rows of signoff/pending
count as failures, and the verdicts are FAIL:

::

   SIGNOFF FAIL genista_tex (not signed off): 28 passed; failed: power, ir; not applicable: frozen, antenna, rebuilt, levels
   SIGNOFF FAIL genista_tex-eco (not signed off): 29 passed; failed: power, ir; not applicable: antenna, rebuilt, levels
   SIGNOFF FAIL genista_tex-1200 (not signed off): 28 passed; failed: gatesim, power, ir; not applicable: antenna, rebuilt, levels

Every check that failed is one of the pending rows, and each failing item
names its row: power and IR drop on all three layouts, and on the grade the
four gate-simulation items (two tests, each on the synthesized and the final
netlist) of the two testbench faults. Every other check passed, and so did
the bars that only ``--release`` applies:

::

   release 1.0   goals 5 of 5, faults 10 of 10, record 22 of 22
   release 1.1   goals 9 of 9, faults 13 of 13, record 22 of 22, frozen 7 of 7
   grade         goals 5 of 5, faults 13 of 13, record 22 of 22, frozen 4 of 4

``record`` compared each figure of the run with runs/signoff.csv, as written
by r29 (release 1.0: setup 69.721 ps, hold 9.561 ps, 53,324 cells, hit rate
98.61%, all within the bar's tolerance and equal). The grade's run took
7,167 s to its last timing check.

The tool rows, tried again
--------------------------

signoff 1.6d stops the power check, and with it the IR drop check, on all
three layouts with the message of r29, after the workload's simulation:

::

   ERROR power        0 of 1 items passed, 2279 s
           error run: power.macro_mw: fakeram7_128x64 must be a macro of the layout, with a power above zero
   ERROR ir           0 of 1 items passed, 2279 s

(release 1.0; the grade's at 1978 s). ``fakeram7_128x64`` is the macro of
all eight SRAM instances in each DEF, and the locked limits give it
``macro_mw`` = 0.0 so that each SRAM is taken at its own Liberty power. The
refusal stands, and so do the two tool rows, with ``make power_ir`` in their
place.

What the run decided
--------------------

* The release bars themselves pass on all three layouts. The only failures
  under ``--release`` are the four pending rows, so no configuration can
  pass ``--release`` while they stand: two are the sign-off command's
  refusal, and two are faults of the locked testbench.
* Nothing was changed for this run, and no figure moved.
