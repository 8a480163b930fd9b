r36: the grade and the ECO signed off again, CI's fence check
=============================================================

The layouts of r35 (built from the files of commit ee82ff6) were signed off
again, the grade now with the ECO layout's DEF in place for ``frozen``, and
the ECO to try its tool row again. CI's early floorplan check of the grade
was mended, and two ways to decide the ECO's lerps were tried.

CI: the fence check at global placement
---------------------------------------

CI stopped on the grade's global placement, where 99 of 7,282 register-file
cells stood over the fence's edge. Measured on that DEF, every one of them
is 1 to 3 nm over: cells on the fence's bottom, top and right edges, whose
continuous coordinates the placer rounds to the database unit (1 nm) when
it writes the DEF. The legal placement of the same run passes the check
with no tolerance. ``scripts/check_floorplan.py`` takes ``--tolerance``
(at most 0.005 um), CI's check of global placement uses 0.005 um, and the
legal placement is still held to the fence exactly. The new case
``tests/cases/floorplan/trf_edge.def`` puts one register 10 nm over the
fence; it fails with the tolerance (in ``make floorplan-cases`` and as a
``[[fault]]`` of each sign-off configuration). ``.ci/run`` on a clean
clone of commit eaaae66, with an empty HOME, passed (exit 0, about 18
minutes beside other runs).

ECO equivalence: what was tried
-------------------------------

* ``synthesize -like`` with the release's operator choices, for the
  synthesis of the patched RTL (commit 4aed92c, taken back in 17fa228).
  58 of 77 operators followed the file, but the lanes' and result port's
  cells still came out otherwise than in the release's netlist (counted by
  cell type, each lane's 3,250 or so cells differ by about 240), and the
  ECO's changed-point sweep
  left 1,653 points open, against 1,629 without it. The release's and the
  grade's netlists came out byte for byte the same with the changed script.
  The search was stopped there; nothing in the build uses the option.
* eqcheck of the routed ECO netlist (scan outputs removed) against the
  patched RTL, with the patched synthesis's stages as hints, as the
  project's equivalence job does for placed netlists: no answer (exit 2)
  after 1,800 s with four threads, and again with both resets named and
  3,600 s with two threads ("no relation between the registers was found";
  its suspects lie in the APB read data that the ECO changes, with no trace
  that reaches a port). This stand-in is therefore not in the build.

The own check that stands in for the tool row stays eco/changes.py's proof
of the release's synthesis against the patched one.

Sign-offs
---------

Both ran side by side with seven jobs and ``--record``, the grade's at
commit 866c458 and the ECO's at 17fa228 (the two differ only in
tools/synth.tcl), on the r35 layouts (build/flow, build/eco and build/g1200/flow as r35 left
them). Before the grade's run the pending row of its ``frozen`` was taken
out; a first start with the row still in place failed ``frozen`` ("nothing
fails under the pending row ...: remove the row") and was stopped after ten
minutes.

::

   SIGNOFF PASS genista_tex-1200: 30 passed; not applicable: antenna, rebuilt, levels, record
   PASS  frozen       4 of 4 items passed, 356 s

   OPEN  equiv        5 of 6 items passed, 4370 s
           error registers: 800 of 13626 registers' next states are undecided: u_datapath.g_lane[0].u_lane.bilinear[0], ... and 795 more
   SIGNOFF OPEN genista_tex-eco (not signed off): 29 passed; open: equiv; not applicable: antenna, rebuilt, levels, record

The ECO's ``equiv`` leaves the same 800 registers undecided as in r35, and
all its other checks pass. Every figure that both runs recorded equals that
of r35 (runs/signoff.csv did not change): grade setup +66.4 ps (func, SS),
hold +8.0 ps (shift, FF), 50.3 mW; ECO setup +69.6 ps, hold +8.9 ps (FF),
44.0 mW. Release 1.0's base layout keeps its r35 run, SIGNOFF PASS
genista_tex, 29 checks passed.

Release bars
------------

At commit fa697d1, release 1.0's base layout and the grade were run with
``--release`` side by side, seven jobs each, without ``--record``. The
grade's run was killed when memory ran out, after its frozen check. The base's ran
whole::

   PASS  faults       11 of 11 items passed, 218 s
   PASS  record       23 of 23 items passed, 0 s
   SIGNOFF PASS genista_tex: 30 passed; not applicable: frozen, antenna, rebuilt, levels

Rebuild and hand-off views
--------------------------

After the sign-offs, ``make gds``, ``make GRADE=1200 gds`` and ``make
eco_all`` ran again from commit 17fa228's files on the same machine, which
redid every layout stage from the floorplan on (flow/flow.mk, an input of
each, had changed in its CI recipe). All three layouts' DEF, netlist and
SPEF came out byte for byte those that were signed off (sha256 before and
after); the grade's GDS equals a second stream of the same DEF once the
dates in its records are set aside. The ECO's own report again reads
+60.3 ps (func) with no slew or capacitance violation, and its frozen
exceptions check passes (129 removed cells, 1 new flop).

``make views_readback`` and ``make GRADE=1200 views_readback`` built the
hand-off views of the ECO layout and of the grade and read them back; both
pass::

   VIEW TIMING PASS: 20 figures of model against flat, largest difference 0.8 ps (at most 10)
   VIEW TIMING PASS: 20 figures of model against flat, largest difference 0.5 ps (at most 10)
   VIEWS READBACK PASS
   VIEW TIMING PASS: 20 figures of model against flat, largest difference 4.0 ps (at most 10)
   VIEW TIMING PASS: 20 figures of model against flat, largest difference 2.5 ps (at most 10)
   VIEWS READBACK PASS

(the ECO layout at SS and FF, then the grade), with the ports, the
self-test, LEF and GDS, the scan netlist and the netlist-against-block
figures passing too.

Not run or not met
------------------

* The ECO configuration has no SIGNOFF PASS: ``equiv`` stays open under
  its tool row.
* ``make signoff`` was not run as one target. ``make sync_mtbf`` was not
  run (its fits fail as before).
* The grade's run with ``--release`` was killed by the kernel when memory
  ran out (exit 137, after ``frozen``), beside the base's; it was not run
  again. The ECO cannot pass ``--release`` while its tool row is open.
