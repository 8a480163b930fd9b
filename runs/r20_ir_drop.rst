r20: static IR drop of release 1.0
==================================

The sign-off's ir check passed on the release layout (commit ff7c95f, r19)
with more drop than on the layout of r17 (commit febf681). Its worst point
was a clock leaf buffer, and the cause had not been traced. Nothing was
rebuilt for this record. Both layouts and the sign-off's ir and power outputs
for them were still in the build folder: the release run of r19, whose DEF is
byte-identical to ``build/flow/final.def``, and the run of r17, whose DEF is
byte-identical to that of r16. The instance voltages of the ir check were
joined with the instance power of the workload, the placement of the DEF and
the clock tree's connections, read in an OpenROAD session. The sign-off was
not run again.

::

   r17  pass drop/VDD | 1.7526 % (at most 3), 12.3 mV at clkbuf_leaf_63_clock_trunk_1 (60.75, 86.13)
   r17  pass drop/VSS | 1.599 % (at most 3), 11.2 mV at clkbuf_leaf_63_clock_trunk_1 (60.75, 85.86)
   r19  pass drop/VDD | 2.1333 % (at most 3), 14.9 mV at clkbuf_leaf_65_clock_trunk_1 (55.404, 86.13)
   r19  pass drop/VSS | 1.9826 % (at most 3), 13.9 mV at clkbuf_leaf_79_clock_trunk_1 (60.372, 86.94)

Where the drop is
-----------------

In both layouts the fifteen worst instances of each rail lie between x = 54
and 66 um and y = 78 and 88 um, which is the northeast corner of the texel
register file's fence (22.84 to 63.40 um by 8.10 to 85.86 um). The rows just
above the fence (y = 86.13 um) and just east of it hold the worst points. The
average drop of the block is 3.4 mV on VDD in both runs, so the corner is a
local peak and not a shortfall of the grid as a whole.

No strap is missing there. The nearest VDD straps are M5 at x = 52.30 and
57.70 um, M6 at y = 80.84 and 91.64 um, M7 at x = 51.40 um and M9 at
x = 58.76 um, as ``flow/power.tcl`` places them everywhere. Note, however,
that the core M6 straps end at the halo of the west SRAM column (x = 68.6 um)
and the next core M7 strap (x = 73.0 um) is cut out over that column, so the
strip from x = 51.4 to 69.4 um is fed from one M7 strap on its west side only.
Its share of the drop was not measured.

Cause
-----

The register file's 100 clock gates are placed along the top 7.5 um of the
fence, 80 of them inside the window of x = 50 to 66 um and y = 74 to 98 um. The main tree's leaf buffers that drive
them cannot enter the exclusive fence, so they are legalized onto the first
rows above it and beside its east edge. In r19 the clock buffers draw
0.68 mW and the clock gates 0.23 mW of the window's 1.49 mW. The window draws
3.9 uW/um2, against 0.79 uW/um2 for all standard cells over the core area.

From r17 to r19 the tree builder also placed the upper levels of the tree at
this corner. In r19 the window holds eight branch buffers (``clkbuf_1_1__f``,
``clkbuf_4_2__f``, ``clkbuf_4_3__f``, ``clkbuf_4_10__f``, ``clkbuf_5_4__f``,
``clkbuf_5_5__f``, ``clkbuf_5_6__f`` and one under a lane gate) against none
in r17, and 41 buffers of the main tree stand within 4 um above the fence
against 15. The 10.8 um square above the fence's corner went from
0.19 mW to 0.51 mW, beside the 0.60 mW square below it, so two loaded squares
now share the same M6 and M7 straps.

.. list-table::
   :header-rows: 1

   * - Figure
     - r17 (commit febf681)
     - r19 (commit ff7c95f)
   * - IR drop, VDD and VSS
     - 1.75%, 1.60%
     - 2.13%, 1.98%
   * - cells in x = 50 to 66 um, y = 74 to 98 um
     - 884
     - 1,344
   * - their power on the workload
     - 1.05 mW
     - 1.49 mW
   * - clock buffers there, leaf and branch
     - 55, 0
     - 76, 8
   * - register file clock gates there, of 100
     - 80
     - 80
   * - main-tree buffers within 4 um above the fence
     - 15
     - 41
   * - leaf buffers of the main tree in the block
     - 167
     - 190
   * - power of the 10.8 um squares at x = 54 to 64.8 um, y = 75.6 to 86.4 and 86.4 to 97.2 um
     - 0.61, 0.19 mW
     - 0.60, 0.51 mW

SRAM share
----------

The SRAMs are not the cause of the peak. The macros lie 16 um or more east of
the worst point, on the macro grid of their own, and the SRAM power is the
same in both runs. The ir check's input gives each SRAM 6.01 mW, which is the
3.01 mW that its Liberty model gives on the workload plus the 3 mW of
``power.macro_mw``, so the SRAMs carry 48.1 of the 68.8 mW on each rail.
The specification takes each SRAM at 3 mW. This is recorded as read and was
not changed.

What was not checked
--------------------

An own ``analyze_power_grid`` run on the release DEF, with the grid of the
layout and the workload's instance power, did not give a usable figure. Read
as written, the solver fed VDD from near one corner and reported a worst drop of
1.35 V (193%). With ``-source_type STRAPS`` and the pins removed, it placed its
sources on the Pad layer, which holds no supply shapes, and reported the same.
These runs are not used, so the drop with the clock buffers' current removed,
with each SRAM at 3 mW, and with an added M7 strap was not measured. The share
of each cause in the 14.9 mV rests on placement and power alone.

For the next base layout
------------------------

The layout scripts were not changed. The next base layout should keep the
register file's clock gates near the flops they enable, spread along the
fence rather than at its northeast corner, and keep the tree's branch buffers
off the rows that border the fence (for example with a placement blockage of
a few rows along its north and east edges). An M7 strap at the west edge of
the SRAM halo would feed the strip between x = 51.4 and 69.4 um from both
sides. Each change needs the ir check again to show its effect.
