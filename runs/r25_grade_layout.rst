r25: the grade's layout with the macro clock bound
==================================================

``make GRADE=1200 gds`` with the macro clock bound of 40 ps. Macro 0 stayed
one level above its leaf, at 276.9 ps by estimate against its writers'
275.4 ps, and no other macro changed. The layout was built twice, the second
time after a change to a comment in the grade's settings, and both DEFs were
byte-identical.

.. list-table::
   :header-rows: 1

   * - Figure
     - r24
     - r25
   * - setup at SS, flow (extracted)
     - +65.8 ps
     - +60.9 ps
   * - hold at FF, flow, functional and shift
     - +8.8 ps
     - +8.9 and +7.5 ps
   * - clock insertion and skew at SS
     - 305.6 ps, 80.7 ps (fails)
     - 298.2 ps, 47.1 ps
   * - SLVT share
     - 16.0%
     - 13.1%
   * - hold buffers
     - 4.80% of cell area
     - 4.90% of cell area, 6,124 buffers
   * - TRF write and read slack at SS
     - +236.9 and +526.0 ps
     - +139.7 and +429.8 ps
   * - cells placed, area
     - 64,772, 10,421.2 um2
     - 65,061, 10,448.0 um2
   * - global route overflow, router violations
     - 1 track, 0
     - 2 tracks, 0

::

   CLOCK TREE PASS: insertion delay 298.2 ps (at most 350), skew 47.1 ps (at most 80), slow corner
   TRF TIMING PASS: worst setup slack of writes 139.7 ps, reads 429.8 ps, slow corner
   CELLS PASS: SLVT 13.1% of cells (at most 32%), hold buffers 4.90% of cell area (under 8%, 6124 named hold*)
   check_floorplan: pass, build/g1200/flow/3_place.def: utilization 46.6% at the start, outline 1.400:1
   SCAN SHIFT PASS: 8 chains, 1716+1716+1715+1715+1715+1715+1715+1715 flops, 3432 cycles

The chains hold 13,722 scan flops, four fewer than release 1.1's 13,726.
Synthesis at 833 ps merged four registers of ``u_front.u_window.stage_in_window``
(bits 16, 32, 36 and 56) with registers of equal function, which it kept apart
at 938 ps, and equivalence checks the grade's netlists against the patched
RTL. The last
global route left two tracks of overflow on two edges, which detailed
routing resolved with no violation.
