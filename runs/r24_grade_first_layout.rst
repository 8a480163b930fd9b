r24: first layout of the 1200 MHz grade
=======================================

``make GRADE=1200 gds`` built the grade from the patched RTL (release 1.1's
function) with synthesis, placement and repair at 833 ps, and with the three
layout changes for the IR drop's peak switched on (commit a5157d2 without the
macro clock bound, which came after this run). Synthesis at 833 ps gave
53,398 cells against 53,057 at 938 ps for the same RTL.

The layout changes did what they were meant to do at placement. All 100 TRF
clock gates moved to the middle of their flops, and none is left in the
window of x = 50 to 66 um and y = 74 to 98 um at the fence's northeast
corner, which held 80 of them in release 1.0. Four rows along the fence's
north and east edges were blocked between the taps (296 blockages), and the
M7 supply pair stands at x = 68.004 um, 0.2 um west of the west SRAM column's
halo.

Timing closed on the flow's own analysis: placement -17.8 ps (ideal clocks),
after the tree and repair +0.9 ps, at global route +15.8 ps, and after
detailed routing and extraction +65.8 ps at SS, with hold +8.8 ps. Detailed
routing ended with 0 violations. The own checks then failed on the clock
tree::

   latest 305.6 ps at u_cache.u_data_array.g_capture[4].word[54]$_DFF_P_/CLK, earliest 224.9 ps at u_cache.u_data_array.g_macro[0].u_sram.u_macro/clk
   CLOCK TREE FAIL: insertion delay 305.6 ps (at most 350), skew 80.7 ps (at most 80), slow corner
   CELLS PASS: SLVT 16.0% of cells (at most 32%), hold buffers 4.80% of cell area (under 8%, 5942 named hold*)
   TRF TIMING PASS: worst setup slack of writes 236.9 ps, reads 526.0 ps, slow corner

Cause
-----

Each SRAM's clock buffer climbs its branch until the macro's clock comes no
later than the mean clock of the registers that write it. One level above
its leaf, macro 0 was still later than its writers (275.4 ps), so it climbed
a second level, to 231.8 ps by the placement estimate, 53.2 ps before the
latest register clock of 285.0 ps. Extracted, the gap grew to 80.7 ps. The
other seven macros stopped one level above their leaves.

Fix
---

In the grade a macro's clock buffer no longer climbs to a level whose
estimated clock comes more than 40 ps before the latest register clock, and
stays one level lower if it would (``sram_skew_bound`` in
``flow/grade_1200.tcl``). The release's layout is unchanged, since the bound
is off there. A bound of 60 ps, the tree builder's own skew target, was
tried first and changed nothing, because the estimate put macro 0 only
53.2 ps before the latest register. The run was stopped at the tree.
