r19: SIGNOFF PASS from a fresh clone, and the release bars
==========================================================

``make signoff`` ran in a fresh clone of commit ff7c95f with an empty build
folder. It rebuilt synthesis, the layout to GDS with both ECO rounds and the
views, ran ``make final_checks`` and ``make scan_shift``, and then the whole
sign-off with ``--record``, in both modes at every corner. It took 80 minutes
57 seconds of wall time with the sign-off on eight cores, and ended:

::

   PASS  slack        45 of 45 items passed, 800 s
   PASS  mutants      2 of 2 items passed, 2432 s
   PASS  clocks       16 of 16 items passed, 3828 s
   PASS  sdc          23 of 23 items passed, 3836 s
   PASS  goals        5 of 5 items passed, 0 s
   PASS  faults       10 of 10 items passed, 373 s
   N/A   record       21 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS genista_tex: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, record

The lock check is not applicable in the clone only because the clone has no
shared lock beside it. ``make release`` in the main checkout rebuilt the
layout (its DEF and netlists byte-identical to the clone's, its GDS equal
under KLayout's layout comparison) and applied the release bars, with the
lock compared, in 76 minutes:

::

   PASS  lock         2 of 2 items passed, 0 s
   PASS  sdc          23 of 23 items passed, 3952 s
   SIGNOFF PASS genista_tex: 30 passed; not applicable: frozen, antenna, rebuilt, levels

The project's own checks passed on the same layout:

::

   CLOCK TREE PASS: insertion delay 302.9 ps (at most 350), skew 49.9 ps (at most 80), slow corner
   TRF TIMING PASS: worst setup slack of writes 161.1 ps, reads 468.4 ps, slow corner
   hold buffers on input-port paths: 1488 cells, 134.78 um2, 1.31% of cell area
   CELLS PASS: SLVT 5.8% of cells (at most 32%), hold buffers 4.25% of cell area (under 8%, 5251 named hold*)
   check_floorplan: pass, build/flow/3_place.def: utilization 46.6% at the start, outline 1.400:1
   SCAN SHIFT PASS: 8 chains, 1716+1716+1716+1716+1716+1715+1715+1715 flops, 3432 cycles

``make views_readback`` passed on the views of this layout, and doc/integration.rst
gives its figures.

Worst paths
-----------

Setup at SS is +69.7 ps, from the core reset synchronizer
(``u_core_reset.stage2``) to the output ``l2_req_valid``. Inside the block the
worst setup path is +74.3 ps, from ``u_datapath.g_lane[0].u_lane.fx[4]`` to
``top[22]`` of the same lane. Hold is +9.6 ps at FF in both modes, on the scan
input of ``u_datapath.g_lane[1].u_lane.bilinear[13]``, and +27.2 ps at SS.

Against r17 and r12
-------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - r12 (commit 0721044)
     - r17 (commit febf681)
     - r19 (commit ff7c95f)
   * - verdict
     - OPEN, the sdc items of the old limits pending
     - FAIL, two sdc items on the scan ports
     - PASS, signoff/pending empty
   * - setup at SS
     - +66.6 ps
     - +75.0 ps
     - +69.7 ps
   * - hold at FF
     - +8.5 ps
     - +9.4 ps
     - +9.6 ps
   * - trilinear hits beside waiting quads
     - 5.975 cycles beside two
     - 4.000 beside three
     - 4.000 beside three
   * - hits under stalls of 12 in 36 cycles, beside three waiting
     - --
     - 3.089 cycles (2.759 beside none)
     - 2.759 (2.646 beside none)
   * - mutants caught, general and control
     - 28 of 30, 18 of 20
     - 28 of 30, 19 of 20
     - 28 of 30, 19 of 20
   * - synthesized cells (sign-off count)
     - 52,766
     - 52,794
     - 53,324
   * - placed standard cells, area
     - 64,306, 10,362.9 um2
     - 62,647, 10,214.9 um2
     - 63,052, 10,270.7 um2
   * - hold buffers
     - 7,343 (5.84%)
     - 5,101 (4.18%)
     - 5,251 (4.25%)
   * - clock insertion and skew at SS
     - 277.2 ps, 34.0 ps
     - 295.3 ps, 55.7 ps
     - 302.9 ps, 49.9 ps
   * - SLVT share
     - 7.2%
     - 9.4%
     - 5.8%
   * - IR drop, VDD and VSS
     - 1.87%, 1.78%
     - 1.75%, 1.60%
     - 2.13%, 1.98%
   * - power on the workload
     - 68.7 mW
     - 69.0 mW
     - 68.8 mW
   * - wire length
     - 549,641 um
     - 538,601 um
     - 541,804 um

The one-flop change of the credit rule moved synthesis by 530 cells (the flat
netlist is mapped afresh), and the layout moved with it. ``TRF_DEPTH`` stays
5, which remains the depth nearest the estimate of 52,000 (depth 4 gave
49,613 in r01). The drop on VDD rose by 0.38 points, with its worst point on
a clock leaf buffer (``clkbuf_leaf_65_clock_trunk_1``). Its cause was not
traced, and 0.87 points of the 3% limit are left for the levels above.

Open
----

* ``make stall_capacity`` still fails (20 errors), a listed miss described in
  r18.
* The three mutant survivors of r15 stand, with their reasons there.
* SRAM paths, power and IR drop rest on the SRAM's typical-only view and its
  stated 3 mW, and are estimates.
