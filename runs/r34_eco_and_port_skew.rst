r34: the ECO's misses, the port registers, and the invalidate traffic check
===========================================================================

Run r33 left the ECO layout (release 1.1's function at 1066 MHz) failing
setup, equivalence and port skew, and the grade failing port skew. Each
cause was found and mended in the ECO scripts or the flow. The RTL is that
of r33. All three layouts were built again from nothing on a new machine,
and each configuration was signed off with ``--record``.

ECO
---

Setup. The worst path ran from the core reset synchronizer into the hit
counter's gate enable, -154.8 ps at SS by the ECO's own report (-134.0 ps
in the sign-off of r33)::

   112.0  492.6 ^ u_core_reset.u_bypass/Y (AO21x2_ASAP7_75t_SL)
   ...    844.3 v rebuffer2847/Y (INVx1_ASAP7_75t_L)
   142.2  986.4 v eco_u_apb.u_registers._1480_/Y (OA332x2_ASAP7_75t_L)
   146.9 1133.4 ^ eco_u_apb.u_registers._1481_/Y (INVx2_ASAP7_75t_SL)

Two faults of the ECO scripts met here. The copied cone took its reset from
the equal net first by name, which was the far end of the buffered reset
tree, 350 ps after the synchronizer's bypass gate. It now takes the equal
net with the fewest gates from a register or port. And the repair locked
every placed cell, the new ones too, so it had changed nothing (movable
area 0.54 um2); it now locks only the release's cells. The invalidate flop's
routed net then came out 15 ps over the slew limit that its estimate met, so
the ECO's ``repair_design`` keeps a 20% margin.

Equivalence. The patched synthesis keeps ``stage_in_window[18]``, ``[19]``,
``[35]`` and ``[50]``, and the release's keeps ``[52]`` in their place. The
ECO copied ``[19]``, ``[35]`` and ``[50]`` as new flops, whose outputs fed
only the scan chain, and the sign-off found their next states different
from the patched netlist's, although the D functions are proved equal with
the registers paired by name. No changed point reads these three, so the
ECO now adds a register of the patched synthesis only once a copied cone
reads it, which leaves the invalidate flop alone.

.. list-table::
   :header-rows: 1

   * - ECO layout
     - r33
     - r34
   * - setup at SS (own report)
     - -154.8 ps, 47 endpoints
     - +15.4 ps (reset synchronizer to ``sc_req_ready``, a path of the
       base layout that the reset's new loads slowed from +69.7 ps)
   * - output slack (``make port_slack``, func, SS)
     - ``sc_res_valid`` -52.1 ps, ``l2_fill_ready`` -5.7 ps
     - ``sc_res_valid`` +64.3 ps, ``l2_fill_ready`` +110.6 ps
   * - cells added, removed, moved
     - 187, 134, 0
     - 175, 134, 0
   * - nets rerouted
     - 477
     - 440
   * - sign-off equiv
     - 3 registers differ
     - passes

A setup margin of 30 ps in the ECO's repair was tried and changed nothing,
because the repair times the release's extracted wires and saw the
changed region at +57.3 ps; it was taken out again.

Port registers
--------------

The sign-off holds every register on a port path within 5% of the period
of their mean clock arrival. It counts 1,435 such registers, among them
the last flop of each scan chain, whose output reaches ``scan_out``. The
grade's late ones hang on three leaves of one branch (``tail[0]`` 52.8 ps
after the mean by the flow's extraction), and in the base layout
``sa_we[7]``, the last flop of chain 5, lies 56.8 ps after it. After the
chains are ordered by leaf, the clock tree step now moves each port
register whose estimated clock lies more than 2.5% of the period from the
mean to the ungated leaf within 30 um whose sinks' mean clock is nearest
it::

   port registers: 1511, mean clock 274.0 ps, 1 beyond 23.5 ps
     u_cache.u_data_array.sa_we\[7\]$_SDFF_PP0_ +49.5 ps: to leaf clknet_leaf_127_clock_trunk_1, -0.5 ps
   port registers: 1 moved, mean clock 273.1 ps, 0 beyond 23.5 ps

(base layout; the grade moved eight). Routed and extracted, no port
register of the three layouts lies beyond three quarters of the bar from
the mean.

Invalidate traffic
------------------

The compiled-simulator probe of r33 failed at one random start in 40 with
one wrong trilinear colour. Traced at that start: quad ``ae``, accepted
after a render pass and before any accepted invalidate, hit tile 200006
with its contents from before the render for pixel 0's texels. Two cycles
later its own miss on the next window evicted that tile, which the plan
allows because a complete hit tile is not held, and the window after that
fetched the tile again and served pixel 3 from the new contents. The
interface page lets such a quad return texels from before the write or
refetched ones, texel by texel, but the bench gave each open tile one way
for the whole quad. The check now tries, for each pixel, every old-or-new
choice of its texel reads of open tiles.

.. list-table::
   :header-rows: 1

   * - Run of the patched bench
     - Result
   * - compiled simulator, random starts 1 to 200 at 0.833 and 0.938 ns
     - 400 of 400 pass (the old bench failed at two of them)
   * - plain Verilator, random starts 1 to 40 at 0.833 ns
     - 40 of 40 pass, start 12 among them
   * - the invalidate patch that leaves the tags valid, starts 1 to 40
     - 40 of 40 fail, with the old bench's error counts

Sign-offs
---------

The layouts were built from an empty build folder on a new machine. The
base layout and the grade come from the flow of commit 4c7af3b and the ECO
from that of 69d288e; their DEFs hashed::

   3756b67c6965270a2bca0809497d60c46ea78dfefd217d25dc2e1e47916640e6  build/flow/final.def
   e58c2d53eed05d52985a69c4aa69ffc314a9fccfa10c9f2e8a0bff1e400b3ec7  build/eco/final.def
   6f5177008283c490940b30b20cb839ac14c35bfff4e42470fe95256069882c07  build/g1200/flow/final.def

Each configuration was signed off with seven jobs and ``--record``, two at
a time. The first run of release 1.0 was killed when memory ran out while
the ECO was being built beside both sign-offs, and was run again alone
after the ECO's sign-off ended::

   SIGNOFF PASS genista_tex: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
   SIGNOFF PASS genista_tex-eco: 30 passed; not applicable: antenna, rebuilt, levels, record
   SIGNOFF PASS genista_tex-1200: 30 passed; not applicable: antenna, rebuilt, levels, record

``record`` wrote 21 figures of each run to runs/signoff.csv.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0
     - ECO
     - Grade
   * - setup, func, SS
     - +79.2 ps
     - +41.7 ps
     - +26.5 ps
   * - hold, worst
     - +6.7 ps (shift, FF)
     - +6.7 ps (shift, FF)
     - +8.0 ps (FF)
   * - port registers over the bar (func, SS)
     - 0 of 1,435
     - 0 of 1,435
     - 0 of 1,435
   * - power on the workload
     - 44.2 mW
     - 44.2 mW
     - 49.6 mW
   * - IR drop, VDD and VSS
     - 1.91%, 1.81%
     - 1.91%, 1.81%
     - 1.92%, 1.82%
   * - placed cells, cell area
     - 62,867, 10,246 um2
     - 62,908, 10,250 um2
     - 63,531, 10,306 um2
   * - ECO cells added, removed, moved; nets rerouted
     - --
     - 175, 134, 0; 574
     - --

Own checks
----------

::

   CLOCK TREE PASS: insertion delay 318.5 ps (at most 350), skew 72.4 ps (at most 80), slow corner
   TRF TIMING PASS: worst setup slack of writes 180.4 ps, reads 559.1 ps, slow corner
   CELLS PASS: SLVT 9.2% of cells (at most 32%), hold buffers 4.80% of cell area (under 8%, 5877 named hold*)
   SCAN SHIFT PASS: 8 chains, 1701+1701+1701+1701+1701+1701+1701+1700 flops, 3402 cycles
   CLOCK TREE PASS: insertion delay 318.6 ps (at most 350), skew 72.4 ps (at most 80), slow corner
   TRF TIMING PASS: worst setup slack of writes 180.3 ps, reads 559.0 ps, slow corner
   CELLS PASS: SLVT 9.2% of cells (at most 32%), hold buffers 4.80% of cell area (under 8%, 5877 named hold*)
   FROZEN EXCEPT PASS: 134 removed cells and 1 new flops listed
   SCAN SHIFT PASS: 8 chains, 1701+1701+1701+1701+1701+1701+1701+1701 flops, 3402 cycles
   CLOCK TREE PASS: insertion delay 313.3 ps (at most 350), skew 64.1 ps (at most 80), slow corner
   TRF TIMING PASS: worst setup slack of writes 132.1 ps, reads 399.1 ps, slow corner
   CELLS PASS: SLVT 16.4% of cells (at most 32%), hold buffers 4.76% of cell area (under 8%, 5868 named hold*)
   SCAN SHIFT PASS: 8 chains, 1702+1702+1702+1701+1701+1701+1701+1701 flops, 3404 cycles

(release 1.0, the ECO and the grade). ``make port_slack`` passes on the
ECO layout and the grade in both modes at both corners (``sc_req_ready``
+42.8 ps at SS on the ECO layout; the grade's least setup slack at a port
is +80.4 ps, on the L2 inputs).

``make port_slack`` also passes on the base layout. The hand-off views of
the ECO layout and of the grade were built again and ``make
views_readback`` passes on both (largest difference of model against flat
1.2 ps, at most 10). ``make clock_gating`` gives 86.9% of flops behind a
clock gate on both.

``make sync_mtbf`` failed in its metastability fits, as in r32, before it
timed any layout::

   SYNC SPICE FAIL: SDFHx2_ASAP7_75t_L fall SS: 10 points over 2.3 decades to fit on the late side

The fits are of the cells alone, so no failure rate was computed for these
layouts.

What was not run
----------------

``--release`` on any configuration; the failure rate of the synchronizers
on these layouts (the fit above stops it); ``make sync_mtbf_case``.
