r22: release 1.1 signed off from a fresh clone
==============================================

``make signoff`` ran in a fresh clone of commit e8fe219 with an empty build
folder. It synthesized and laid out release 1.0 from its unchanged RTL and
scripts, made the invalidate ECO on that routed database, wrote the views
from the ECO layout, ran ``make final_checks`` and ``make scan_shift`` on both
layouts, and then both sign-offs side by side with seven jobs each, release
1.1 with ``--record``. It took 81 minutes 31 seconds of wall time and ended
``MAKE SIGNOFF PASS``:

::

   PASS  frozen       7 of 7 items passed, 492 s
   PASS  equiv        6 of 6 items passed, 543 s
   PASS  bench        16 of 16 items passed, 1853 s
   PASS  coverage     3 of 3 items passed, 2117 s
   PASS  sdc          23 of 23 items passed, 3215 s
   PASS  mutants      2 of 2 items passed, 3225 s
   PASS  goals        9 of 9 items passed, 0 s
   PASS  faults       12 of 12 items passed, 311 s
   N/A   record       21 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS genista_tex-eco: 29 passed; not applicable: lock, antenna, rebuilt, levels, record

   PASS  record       23 of 23 items passed, 0 s
   SIGNOFF PASS genista_tex: 29 passed; not applicable: lock, frozen, antenna, rebuilt, levels

The lock check is not applicable in the clone only because it has no shared
lock beside it; it passes in the main checkout. Release 1.0's figures were
compared with those recorded at r19 and agree. Both DEFs came out
byte-identical to those of the main checkout (r21), so the ECO's names, and
the exceptions of the frozen table that list them, repeat.

The project's own checks, release 1.0 and then release 1.1:

::

   CLOCK TREE PASS: insertion delay 302.9 ps (at most 350), skew 49.9 ps (at most 80), slow corner
   TRF TIMING PASS: worst setup slack of writes 161.1 ps, reads 468.4 ps, slow corner
   CELLS PASS: SLVT 5.8% of cells (at most 32%), hold buffers 4.25% of cell area (under 8%, 5251 named hold*)
   SCAN SHIFT PASS: 8 chains, 1716+1716+1716+1716+1716+1715+1715+1715 flops, 3432 cycles
   CLOCK TREE PASS: insertion delay 303.0 ps (at most 350), skew 49.7 ps (at most 80), slow corner
   TRF TIMING PASS: worst setup slack of writes 161.0 ps, reads 468.4 ps, slow corner
   CELLS PASS: SLVT 5.9% of cells (at most 32%), hold buffers 4.25% of cell area (under 8%, 5251 named hold*)
   SCAN SHIFT PASS: 8 chains, 1716+1716+1716+1716+1716+1715+1716+1715 flops, 3432 cycles

``make views_readback``, ``make port_slack`` and ``make clock_gating`` were run
in the main checkout on the same ECO layout (r21), not in this clone.

Release 1.1 against release 1.0
-------------------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0 (r19, r22)
     - Release 1.1 (r22)
   * - setup at SS
     - +69.7 ps
     - +74.3 ps
   * - hold at FF, both modes; at SS
     - +9.6 ps; +27.2 ps
     - +9.6 ps; +27.2 ps
   * - workload: bilinear, trilinear, latency, hit rate
     - 2.0, 4.0, 18 cycles, 98.61%
     - 2.0, 4.0, 18 cycles, 98.61%
   * - coverage, lines and branches
     - 100%, 100%
     - 100%, 100%
   * - mutants caught, general and control
     - 28 of 30, 19 of 20
     - 28 of 30, 20 of 20
   * - synthesized cells (sign-off count)
     - 53,324
     - 53,057
   * - placed standard cells, area
     - 63,052, 10,270.7 um2
     - 63,089, 10,274.4 um2
   * - scan flops
     - 13,725
     - 13,726
   * - clock-domain crossings, all listed
     - 1,336
     - 1,422
   * - IR drop, VDD
     - 2.13%
     - 2.13%
   * - power on the workload
     - 68.8 mW
     - 68.8 mW
   * - wire length
     - 541,804 um
     - 543,271 um
   * - ECO: cells added, removed, moved; nets rerouted
     - --
     - 178, 141, 0; 571

The patched copy's mutant draw differs from the release's, because its files
differ. Its two survivors are the release's constant bits
(``stored_needed[4]`` and ``tg_macro_quad[15]``), and no mutant fell in the
invalidate's lines. The 86 added crossings are the invalidate's decode and
the counters' new clear, which read the held APB address and data under the
listed qualified scheme.

Release bars
------------

The release bars of release 1.1 then ran in the main checkout on the same
layout, with the lock and the recorded figures compared, in 65 minutes alone
on fourteen jobs. A first attempt beside the fresh-clone run had been stopped
by the kernel for lack of memory, as it was set up to be, so that the
fresh-clone run went on.

::

   PASS  lock         1 of 1 items passed, 0 s
   PASS  frozen       7 of 7 items passed, 439 s
   PASS  faults       12 of 12 items passed, 410 s
   PASS  record       23 of 23 items passed, 0 s
   SIGNOFF PASS genista_tex-eco: 31 passed; not applicable: antenna, rebuilt, levels

The release bars of release 1.0 stand from r19, on the same DEF and
configuration.
