r14: causes of the hold buffers, and a clock tree and chain order that remove a third
======================================================================================

The final layout of r12 carries 7,343 hold buffers (5.84% of cell area, 1,645
on input-port paths). That is inside the 8% limit, but a count of that size
needs a cause, so ``make hold_causes`` was written. It reads the final layout
with extracted wires at both corners, gives each hold buffer the stage whose
layout first holds it, and times the worst hold path through the buffer in the
mode that stage repaired. From that path it takes the early launch clock, the
late capture clock with its reconvergence credit, and the delay of the hold
buffers on it. A buffer counts as met without buffers when its path meets its
stage's hold margin with the buffers taken out, as clock skew when it would
meet that margin with the capture clock no later than the launch clock, and
as short data path otherwise. Taking the buffers out leaves their load on the
driver, so the slack without them is approximate.

Breakdown on the r12 layout
---------------------------

The r12 layout was built again from commit fd5863c and came out identical
(7,343 buffers, byte-identical GDS in a second build).

.. list-table::
   :header-rows: 1

   * - Kind of path
     - Buffers
     - Area (um2)
     - Mainly inserted
     - Mean skew
     - Slack without buffers
   * - register to SRAM input
     - 2,831
     - 233.4
     - tree stage 2,813
     - +20.5 ps
     - -28.6 ps
   * - input port to register
     - 1,699
     - 150.9
     - tree stage 1,213, global route 335
     - +20.8 ps
     - -16.7 ps
   * - register to register, data input
     - 1,608
     - 121.7
     - global route 621, ECO 483, tree stage 460
     - +14.9 ps
     - +10.0 ps
   * - register to register, scan input
     - 614
     - 46.0
     - global route 317, tree stage 173, ECO 116
     - +10.8 ps
     - +7.7 ps
   * - ``apb_pclk`` to ``clk`` in shift mode, with 23 clock-gate enables
     - 582
     - 53.3
     - shift-mode round 579
     - +132.6 ps
     - -73.0 ps
   * - ``scan_in`` to register
     - 9
     - 0.7
     - global route 6, ECO 3
     - +23.1 ps
     - -1.3 ps

By stage, the tree stage inserted 4,659, the shift-mode round 678, global
routing 1,281, the ECO round 713 and the shift-mode ECO round 12. By unit,
``u_cache`` into the SRAMs took 2,831, the ``l2_`` ports into ``u_cache`` 950,
the ``sc_`` ports into ``u_front`` 701 and ``u_apb`` into itself across the two
clocks 644.

Causes
------

SRAM inputs hold 39% of the buffers. The SRAM view asks for 50 ps of hold on
every input at both corners, and the registers that write a macro reach it
through one inverter, about 45 ps at FF. The macro clocks joined the register
tree after it was built, through a buffer beside the nearest ungated leaf, up
to 29 um from the macro's 25 fF pin, so at FF the macro clock arrived 20 ps
after its writers on average. At the tree stage the wire into the pin was
estimated at 1.5 to 2 times its extracted delay, so the inputs were padded for
more skew than the routed block has.

In shift mode both clocks are pulsed in phase, and the ``apb_pclk`` tree (58
to 61 ps at SS) was far shallower than that of ``clk`` (243 to 277 ps), so
every path from the APB slave into the core side met about 130 ps of skew at
FF. Fifteen of these buffers sat on the functional APB crossing, bounded at
938 ps, which then failed by 63.7 ps on global routes and set off the route
stage's setup repair in r12.

The chains were stitched before the tree, when a gated branch was one net and
ungated flops were grouped by tile. Of 13,668 shifts, 2,326 ran between two
leaves of one gate and 469 between gates.

Input ports have a zero minimum delay counted from the mean clock arrival, and
their capture registers see that reference against their own late clock with
no common path to credit. That is the port budget and the logic at the port,
not the tree, and was left as it is. Most register-to-register buffers meet
their stage's margin without the buffers on the final wires: the repair
rounds pad ends that meet hold narrowly. These come from the repair settings
and were left as they are too.

Fix
---

The three changes are in the tree stage (commit b31aa03):

* Each macro's clock buffer stands beside the macro's clock pin and climbs the
  branch of the nearest ungated leaf until the macro's clock comes no later
  than the mean clock of the 73 registers that drive its inputs.
* Eleven buffers between the ``apb_pclk`` pin and its root bring its mean
  arrival to that of ``clk`` (266.8 ps against 269.9 ps at the tree stage).
  They are kept from repair.
* Once the tree is built, the flops under one gate or in one tile are ordered
  again by leaf. Each chain keeps its flops, its ends, its lockup latch and its
  order of gates and tiles. The order goes to ``scan_chains_cts.txt``, which
  the scan shift run and the chain view use.

With the crossing buffers gone, the route stage's setup repair no longer ran,
and setup slack fell. The route stage now repairs setup with a 50 ps margin.
Two other orders were tried on the r12 layout: macros clocked at their
writers' mean arrival left 2,424 SRAM buffers, and chains ordered purely by
leaf raised the shifts between gates from 469 to 1,092.

Before and after on the present RTL
-----------------------------------

Both columns are ``make gds scan_shift final_checks hold_causes`` with the RTL
of commit 8c9b4d8, the first with the tree of that commit and the second with
commit b31aa03. Slack figures are the flow's own after the ECO rounds, on
extracted wires.

.. list-table::
   :header-rows: 1

   * - Figure
     - Before
     - After
   * - hold buffers, share of cell area
     - 7,390, 5.98%
     - 5,101, 4.18%
   * - on input-port paths
     - 1,870 (1.60%)
     - 1,596 (1.36%)
   * - tree stage, shift-mode round
     - 5,054, 516
     - 3,506, 139
   * - global route, ECO, shift-mode ECO
     - 1,228, 386, 206
     - 1,025, 424, 7
   * - SRAM inputs (mean skew)
     - 2,693 (+21.9 ps)
     - 1,381 (+2.3 ps)
   * - crossings and gate enables in shift mode
     - 480
     - 52
   * - scan inputs
     - 597
     - 355
   * - setup slack at SS, hold slack
     - +17.8 ps, +9.8 ps
     - +67.9 ps, +10.0 ps
   * - ``clk`` insertion and skew at SS (own check, macros included)
     - 285.4 ps, 44.1 ps
     - 295.3 ps, 55.7 ps
   * - standard cells, area
     - 64,937, 10,416.35 um2
     - 62,647, 10,214.92 um2
   * - SLVT share
     - 3.8%
     - 9.4%

::

   CLOCK TREE PASS: insertion delay 295.3 ps (at most 350), skew 55.7 ps (at most 80), slow corner
   TRF TIMING PASS: worst setup slack of writes 175.6 ps, reads 528.8 ps, slow corner
   hold buffers on input-port paths: 1596 cells, 138.98 um2, 1.36% of cell area
   CELLS PASS: SLVT 9.4% of cells (at most 32%), hold buffers 4.18% of cell area (under 8%, 5101 named hold*)
   SCAN SHIFT PASS: 8 chains, 1716+1716+1715+1715+1715+1715+1715+1715 flops, 3432 cycles
   HOLD CAUSES DONE: 5101 hold buffers, 427.01 um2

The rest, by cause on the final layout: 2,452 buffers on short data paths
(1,344 of them into the SRAMs, whose 50 ps hold time exceeds the one-inverter
path, and 1,064 on input ports), 1,445 on paths that meet their margin without
them, and 1,204 on skew, mostly at input ports and between registers of one
unit.

Open and unchecked
------------------

* Skew uses 55.7 ps of the 80 ps limit, mostly from the macros, which are
  clocked up to 40 ps before their writers on purpose.
* The SLVT share rose because the route stage's setup repair now always runs.
* The ``apb_pclk`` line adds on-chip variation to the APB port paths.
* The input-port buffers and the padding of narrow hold ends are unchanged.
* A change anywhere moves the smaller classes by up to a few hundred buffers
  between layouts, so only the SRAM, crossing and chain figures are read as
  effects of the fix.
* Paths into the SRAMs rest on the typical-only SRAM view and are estimates.
