r35: the victim pick of a full cache
====================================

With every tag valid, quadrant q of a window took its victim only from
groups ``rotation + q`` and the one four further on, and ``rotation``
advanced on every look-up. A quad inside one tile makes two look-ups, its
miss and its replay, so its misses always met the same parity of the
rotation, and quadrant 0 only ever replaced groups 0, 2, 4 and 6. Other
fixed patterns reached 8 or 24 of the 32 tags. Advancing the rotation only
on allocating look-ups would mend the reported case, but by reasoning (not
simulated) a pattern whose misses alternate between quadrants 0 and 1
would again meet one parity, so the pick was changed instead.

The window's misses, in quadrant order, now take one group each from a
three-bit group pointer on (the group four further on is the fall-back),
and the pointer moves on by the number of misses. The victim IDs for the
request queue are formed for each miss rank from registers and the usable
groups, and the rank selects a quadrant's ID after the stage register,
where the queue had +585 ps. All three layouts were built again from an
empty build folder on a new machine.

Bench
-----

Bench run ``cache_replacement`` (riding on ``hazards`` in the sign-off's
bench list) fills the cache with 32 tiles and brings in 32 new ones in
seven ways, then reads them again. On the RTL of release 1.3 every case
fails; with the mend every case passes, at ``TRF_DEPTH`` 4 and 3.

.. list-table::
   :header-rows: 1

   * - Case (new tiles requested again, of 32)
     - Release 1.3, depth 4
     - Release 1.3, depth 3
     - Mended, depth 4 and 3
   * - point quads one at a time
     - 32
     - 32
     - 0
   * - point quads back to back, two passes after
     - 18
     - 17
     - 0
   * - misses in quadrants 1, 2, 3, 0 in turn
     - 24
     - 24
     - 0
   * - misses in quadrants 3, 2, 1, 0 in turn
     - 24
     - 24
     - 0
   * - misses in quadrants 1 and 0 alternating
     - 24
     - 24
     - 0
   * - misses in quadrants 2 and 0 alternating
     - 32
     - 32
     - 0
   * - misses in quadrants 3 and 0 alternating
     - 24
     - 24
     - 0

The new tiles' fill IDs now run ``0 4 8 ... 28 1 5 ... 31``, one tag of each
group in turn. The back-to-back counts differ from the 15 and 20 first seen
because the L2 model's delays are drawn at random.

Placed timing
-------------

At SS with placement parasitics (``make place``, worst endpoint per
register group of the tag array):

.. list-table::
   :header-rows: 1

   * - Endpoint
     - 938 ps before
     - 938 ps after
     - 833 ps before
     - 833 ps after
   * - ``tag_address``
     - +77.1
     - +40.8
     - +43.8
     - +35.0
   * - ``tag_valid``
     - +133.0
     - +98.5
     - +83.2
     - +85.9
   * - ``tg_no_victim``
     - +107.3
     - +49.8
     - +79.1
     - +51.3
   * - ``push_id``
     - +34.5
     - registered as ``push_victim`` and ``push_select``, not reported
     - +33.4
     - not reported

The worst endpoints of both placed designs stay in the lanes. Synthesis
gives 52,389 cells at depth 4 (52,177 before); the grade's synthesis at
833 ps gives 54,392 (52,656 before), of which 852 in the cache and the rest
in units whose RTL did not change, where the synthesis drew its cells anew.

ECO
---

Changed points. With the new RTL the release's synthesis and the patched
one mapped the lanes' lerps (``bilinear``, ``high_value``, ``head_high``) in
two ways, and the one SAT sweep of all 8,122 open points ran past its
1,800 s budget. One such point reads 24 to 58 inputs and about 1,200 AND
nodes; SAT stays undecided after 160,000 conflicts, while the point's
global BDD collapses the miter to constant 0 in 4 to 35 s. The sweep now
stops each call at 100 conflicts, and each point it leaves is decided from
its own cone by a short SAT call, then by a BDD or SAT sweeping. The 105
changed points are those of every earlier ECO::

   points: 6559 equal in structure, 88 differ in simulation, 18 differ by proof, 8104 proved equal
   changes: 1 new, 1 equal under another name, 5 removed, 105 changed points, 0 changed clocks

The run that gave these points used a bound of 40 inputs for the BDD
first; its SAT sweeps of the 58-input cones were stopped by hand, which
hands a point on to the BDD as the committed bound of 64 does. The
committed script, run again to its end on the same netlists (62 minutes
beside two sign-offs), wrote the same changes.txt, byte for byte.

Repair. The tag valid bits' clear joined the core reset's early net after
its bypass gate, and the repair timed that net with the release's
extracted wires, which leave out the wire to the 32 new loads. The ECO
layout came out at -55.9 ps (``l2_fill_ready``) with 55 slew violations of
up to 330 ps by its own report. The repair now reads the release's SPEF
without the 387 nets that the patch and the placement touched, so those
keep their placement estimates; it starts from -77.4 ps and ends at
+56.1 ps, and the routed ECO layout reads +60.3 ps with no slew or
capacitance violation.

.. list-table::
   :header-rows: 1

   * - ECO layout, own report
     - first build
     - repair on estimates
   * - setup, func, SS
     - -55.9 ps
     - +60.3 ps
   * - slew and capacitance violations
     - 55
     - 0
   * - cells added, removed, moved
     - 157, 129, 0
     - 158, 129, 0
   * - nets rerouted
     - 425
     - 422

Sign-offs
---------

The layouts were built from an empty build folder on a new machine, from
the files of commit ee82ff6 (the base layout and the grade are the same
with the files of b50f7dd). Each configuration was signed off with seven
jobs and ``--record``. The grade and release 1.0 started side by side; the
ECO's run, started before they ended, ran memory out, and the kernel
killed release 1.0's run in its last check (26 checks had passed). Release
1.0 was run again.

The grade's run started before the ECO layout existed, and its ``frozen``
check, which compares the grade's pins with the ECO's DEF, failed to run::

   ERROR frozen       0 of 1 items passed, 0 s
           error run: frozen.start: there is no file build/eco/final.def
   SIGNOFF FAIL genista_tex-1200 (not signed off): 29 passed; failed: frozen; not applicable: antenna, rebuilt, levels, record

Run alone on the same layouts afterwards::

   PASS  frozen       4 of 4 items passed, 249 s

The ECO's run ended with one check undecided::

   ERROR equiv        5 of 6 items passed, 5399 s
           error registers: 800 of 13626 registers' next states are undecided: u_datapath.g_lane[0].u_lane.bilinear[0], ... and 795 more
   SIGNOFF FAIL genista_tex-eco (not signed off): 29 passed; failed: equiv; not applicable: antenna, rebuilt, levels, record

The 800 are the lerps that the release's synthesis and the patched one map
two ways (``bilinear``, ``high_value``, ``head_high``), the points on which
the changed-point search stalled too; there each one collapsed to a
constant 0 under a BDD over its 24 to 58 inputs. That search compares the
two syntheses, not the routed ECO netlist with the patched one, so it is a
partial stand-in. The row stands in signoff/pending with a 'tool:' reason.
In r34 ``equiv`` passed on the ECO layout.

Release 1.0's second run::

   SIGNOFF PASS genista_tex: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0
     - ECO
     - Grade
   * - setup, func, SS
     - +79.4 ps
     - +69.6 ps
     - +66.4 ps
   * - hold, worst
     - +8.9 ps (FF, both modes)
     - +8.9 ps (FF, both modes)
     - +8.0 ps (shift, FF)
   * - port registers over the bar (func, SS)
     - 0 of 1,433
     - 0 of 1,433
     - 0 of 1,435
   * - power on the workload
     - 44.0 mW
     - 44.0 mW
     - 50.3 mW
   * - IR drop, VDD and VSS
     - 1.67%, 1.56%
     - 1.67%, 1.56%
     - 1.63%, 1.58%
   * - placed cells, cell area
     - 63,263, 10,253 um2
     - 63,292, 10,256 um2
     - 64,603, 10,482 um2

Own checks
----------

::

   CLOCK TREE PASS: insertion delay 291.1 ps (at most 350), skew 52.3 ps (at most 80), slow corner
   TRF TIMING PASS: worst setup slack of writes 153.9 ps, reads 560.2 ps, slow corner
   CELLS PASS: SLVT 14.4% of cells (at most 32%), hold buffers 4.83% of cell area (under 8%, 6006 named hold*)
   SCAN SHIFT PASS: 8 chains, 1703+1703+1703+1703+1702+1702+1702+1702 flops, 3406 cycles
   CLOCK TREE PASS: insertion delay 291.1 ps (at most 350), skew 52.3 ps (at most 80), slow corner
   TRF TIMING PASS: worst setup slack of writes 153.9 ps, reads 560.2 ps, slow corner
   CELLS PASS: SLVT 14.5% of cells (at most 32%), hold buffers 4.83% of cell area (under 8%, 6006 named hold*)
   FROZEN EXCEPT PASS: 129 removed cells and 1 new flops listed
   SCAN SHIFT PASS: 8 chains, 1703+1703+1703+1703+1702+1702+1703+1702 flops, 3406 cycles
   CLOCK TREE PASS: insertion delay 265.6 ps (at most 350), skew 32.9 ps (at most 80), slow corner
   TRF TIMING PASS: worst setup slack of writes 122.1 ps, reads 416.5 ps, slow corner
   CELLS PASS: SLVT 21.3% of cells (at most 32%), hold buffers 4.14% of cell area (under 8%, 5050 named hold*)
   SCAN SHIFT PASS: 8 chains, 1702+1702+1702+1702+1702+1702+1702+1702 flops, 3404 cycles

(release 1.0, the ECO and the grade). ``make port_slack`` passes on the ECO
layout and the grade in both modes at both corners, and ``make
clock_gating`` passes on all three (86.9% of flops behind a clock gate).

Not run or not met
------------------

* CI failed on the grade's chain: the early floorplan check on the grade's
  global placement finds 99 of its 7,282 register-file cells over the
  fence's edge (the base layout's register file has 6,833 cells). The
  placed design passes the same check, and the sign-off's placement check
  passes; the cause was not worked.
* ``make sync_mtbf``, ``make views``, ``make views_readback`` and
  ``--release`` were not run on the r35 layouts.
* The sign-off's mutants check passes and names surviving mutants that no
  bench case answers yet (``stored_needed[4]`` stuck at 1, the partner
  compare of ``results_ready``, ``head_granted``, ``bind_valid`` in
  ``queue_bound``).
