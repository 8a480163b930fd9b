r27: the grade with release 1.0's pins, its sign-off and its IR drop
====================================================================

The grade was built again (commit 2d94f70, in a clone of its own) with its
pins placed from ``flow/release_pins.tcl``. Its pins came out identical to
release 1.0's, and its whole sign-off ran in that clone with ``--record`` and
eight jobs, with release 1.1's DEF beside it for the ``[frozen]`` table.

.. list-table::
   :header-rows: 1

   * - Figure
     - r25 (pins placed afresh)
     - r27 (release 1.0's pins)
   * - setup at SS, flow (extracted)
     - +60.9 ps
     - +60.7 ps
   * - hold at FF, flow, functional and shift
     - +8.9 and +7.5 ps
     - +9.2 and +4.8 ps
   * - clock insertion and skew at SS
     - 298.2 ps, 47.1 ps
     - 291.5 ps, 53.0 ps
   * - SLVT share
     - 13.1%
     - 16.4%
   * - hold buffers
     - 4.90% of cell area
     - 4.38% of cell area, 5,442 buffers
   * - TRF write and read slack at SS
     - +139.7 and +429.8 ps
     - +150.9 and +405.9 ps
   * - cells placed, area
     - 65,061, 10,448.0 um2
     - 63,875, 10,373.2 um2
   * - global route overflow, router violations
     - 2 tracks, 0
     - 2 tracks, 0

The sign-off ran 104 minutes beside other jobs. It ended FAIL only because
the rows for the gate simulation's two testbench faults (below) were not yet
in that clone's pending list; power and IR drop were open on their tool
rows. Its ``[frozen]`` table passed (ports, pins, pin order and outline equal
to release 1.1's), setup is +57.3 ps at SS and hold +9.1 ps at FF in both
modes, the port registers lie within 26.8 ps of the mean clock arrival, and
every fault, the broken invalidate included, was caught:

::

   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   antenna      the kit has no antenna rules
   PASS  size         2 of 2 items passed, 94 s
   PASS  structure    7 of 7 items passed, 133 s
   PASS  design       14 of 14 items passed, 310 s
   PASS  frozen       4 of 4 items passed, 475 s
   PASS  placement    4 of 4 items passed, 520 s
   PASS  parasitics   3 of 3 items passed, 552 s
   PASS  electrical   13 of 13 items passed, 553 s
   PASS  slack        45 of 45 items passed, 578 s
   PASS  equiv        6 of 6 items passed, 584 s
   PASS  corners      11 of 11 items passed, 586 s
   PASS  grid         7 of 7 items passed, 592 s
   PASS  crossings    8 of 8 items passed, 708 s
   PASS  lvs          7 of 7 items passed, 782 s
   PASS  coverage     3 of 3 items passed, 872 s
   PASS  macros       7 of 7 items passed, 1482 s
   PASS  rtl          7 of 7 items passed, 1950 s
   PASS  bench        16 of 16 items passed, 2032 s
   OPEN  power        0 of 1 items passed, 2318 s
   OPEN  ir           0 of 1 items passed, 2318 s
   PASS  routing      6 of 6 items passed, 2360 s
   FAIL  gatesim      20 of 24 items passed, 2700 s
   PASS  drc          3 of 3 items passed, 2724 s
   PASS  mutants      2 of 2 items passed, 2833 s
   PASS  exceptions   3 of 3 items passed, 6219 s
   PASS  constrained  19 of 19 items passed, 6220 s
   PASS  clocks       16 of 16 items passed, 6220 s
   PASS  sdc          23 of 23 items passed, 6220 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        5 of 5 items passed, 0 s
   PASS  faults       13 of 13 items passed, 459 s
   N/A   record       20 figures were written to runs/signoff.csv, not compared
   SIGNOFF FAIL genista_tex-1200 (not signed off): 26 passed; failed: gatesim; open: power, ir; not applicable: lock, antenna, rebuilt, levels, record


The hand-off views of this layout read back with ``make GRADE=1200
views_readback``: VIEWS READBACK PASS, the Liberty views within 1.5 ps of the
flat block at SS and 0.4 ps at FF, 998 signal pins agreeing in the LEF, the
netlist and both Liberty views, 8 chains and 13,722 scan flops.

Gate simulation
---------------

Four runs of the gate simulation failed, the same two runs on the
synthesized and on the final netlist, both from the third random start:

::

   fail synth/test=edges,also=invalidate_traffic: fails from seed3: BENCH FAIL: invalidate_traffic at 23033.0 ns cycle 27618: tag ab reads 13 rewritten tiles, too many to try each mix
   fail synth/test=resets,also=invalidate_core_reset,...: fails from seed3: BENCH FAIL: invalidate_core_reset at 28203.0 ns cycle 33817: port not held low in core reset: sc_req_ready 1 sc_res_valid 0 l2_req_valid 0 l2_fill_ready 1

Both fail on the RTL alone too, with the sign-off's own bench build and the
same arguments. Over ten random starts each:

.. list-table::
   :header-rows: 1

   * - Run
     - at 0.938 ns
     - at 0.833 ns
   * - ``resets`` with the invalidate reset runs
     - no failure
     - fails from starts 3, 6 and 10
   * - ``edges`` with ``invalidate_traffic``
     - fails from start 6
     - fails from starts 3 and 5

The bench's clock toggles every ``period_ns / 2``, which at 0.833 ns rounds to
0.417 ns at its 1 ps precision (the sign-off measured ``clk`` at 0.834 ns).
``off_clock_edge()`` still takes the edges at multiples of 0.4165 ns, so by
cycle 33,817 they have drifted by 34 ns, and a core reset can fall in the
same time step as a ``clk`` edge, where the port monitor sees ``rst_n`` low
before the outputs have followed it. The invalidate traffic run gives up when
a quad may have read any mix of 13 rewritten tiles, and that happens at
both periods. The testbench and its invalidate patch are locked, so both are
listed in signoff/pending as faults of the testbench and not mended. The
gate simulation of release 1.1 draws starts 1 to 3 at 0.938 ns, where neither
run fails.

IR drop
-------

The sign-off cannot compute power or IR drop with the locked SRAM power (see
signoff/pending), so ``make power_ir`` stands in. It solves the static drop
at the typical corner (0.7 V) fed at every M8-M9 via of the M9 supply pins,
with every input and data net toggling in 10% of the cycles and every clock
gate taken as enabled, which overstates the clock's share, and each SRAM at
its Liberty power. Each layout change of the grade was measured by building
the grade to the clock tree without it (``GRADE_WITHOUT``) and solving the
drop on wires estimated from placement, against the grade with all three:

.. list-table::
   :header-rows: 1

   * - Layout
     - VDD
     - VSS
     - Worst point
   * - the grade, all three changes, after the tree
     - 2.44%
     - 2.46%
     - TRF leaf buffer at the fence's south edge, SRAM clock buffer
   * - without the spread of the TRF clock gates
     - 2.54%
     - 2.86%
     - branch buffer at (60.32, 87.21), SRAM clock buffer
   * - without the rows kept free along the fence
     - 2.46%
     - 2.26%
     - lane clock gate, leaf buffer above the fence
   * - without the M7 pair at the west SRAM column
     - 2.83%
     - 2.64%
     - TRF leaf buffer at (44.17, 87.21), leaf buffer
   * - without any of the three
     - 3.93%
     - 3.89%
     - leaf buffer at (61.24, 86.13), the fence's northeast corner
   * - the grade routed and extracted (this run)
     - 2.47%
     - 2.46%
     - TRF leaf buffer, leaf buffer at the fence's south edge
   * - releases 1.0 and 1.1, routed and extracted, at 938 ps
     - 3.39%
     - 3.24%
     - leaf buffers at (55.40, 86.13) and (60.05, 85.86)

Together the three changes take the peak of the grade's layout from 3.93% to
2.44% on VDD and from 3.89% to 2.46% on VSS, and it leaves the fence's
northeast corner. Each one left out
alone costs less than that, because the other two then carry part of the
load: the strap 0.39 points on VDD, the spread of the gates 0.40 points on
VSS. The rows kept free add nothing measurable on VDD and 0.20 points on VSS
at this activity. On the same measure releases 1.0 and 1.1 fail the 3% limit.
The sign-off gave them 2.13% and 1.98% on the simulated workload with each
SRAM at 6 mW (r22), so the stand-in's activity is the more pessimistic, and
its figures are estimates.
