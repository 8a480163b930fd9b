r09: whole sign-off of the final layout
=======================================

``signoff run signoff/genista_tex.toml --record`` on the layout that
``make gds`` built from commit 6d425c6, the frozen RTL. The flow took about
eight minutes from synthesis to GDS; the sign-off run was still
in its last timing audits after 55 minutes when this record was written, so
the checks clocks, sdc, constrained, exceptions, goals, faults and record had
not reported and are not claimed here. The early run of the same commit
(placed design, ideal clocks) passed exceptions and constrained, and its sdc
check failed only on the driver item listed in signoff/pending.

::

   N/A   frozen       the configuration freezes nothing
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         2 of 2 items passed, 0 s
   N/A   antenna      the kit has no antenna rules
   PASS  size         2 of 2 items passed, 85 s
   PASS  design       14 of 14 items passed, 108 s
   PASS  structure    7 of 7 items passed, 116 s
   PASS  placement    4 of 4 items passed, 120 s
   PASS  bench        14 of 14 items passed, 487 s
   PASS  equiv        6 of 6 items passed, 496 s
   PASS  coverage     3 of 3 items passed, 512 s
   PASS  grid         7 of 7 items passed, 555 s
   PASS  electrical   13 of 13 items passed, 726 s
   PASS  parasitics   3 of 3 items passed, 730 s
   PASS  corners      11 of 11 items passed, 742 s
   PASS  slack        45 of 45 items passed, 742 s
   PASS  lvs          7 of 7 items passed, 853 s
   PASS  macros       7 of 7 items passed, 888 s
   PASS  crossings    8 of 8 items passed, 1038 s
   PASS  power        4 of 4 items passed, 1740 s
   PASS  gatesim      20 of 20 items passed, 2056 s
   PASS  routing      6 of 6 items passed, 2229 s
   PASS  ir           2 of 2 items passed, 2279 s
   PASS  drc          3 of 3 items passed, 2302 s
   PASS  mutants      2 of 2 items passed, 2478 s
   PASS  rtl          7 of 7 items passed, 2523 s

Worst slack of the first path of each timing report:

.. list-table::
   :header-rows: 1

   * - Mode
     - Corner
     - Setup (ns)
     - Hold (ns)
   * - func
     - SS
     - +0.0274
     - +0.0236
   * - func
     - TT
     - +0.2986
     - +0.0134
   * - func
     - FF
     - +0.4508
     - +0.0084
   * - shift
     - SS
     - +5.8148
     - +0.0213
   * - shift
     - TT
     - +5.8582
     - +0.0136
   * - shift
     - FF
     - +5.8807
     - +0.0065

Static IR drop from the run's own voltage files: 2.23% on VDD and 1.94% on
VSS, with each SRAM at 3 mW, against 3%. The SRAM straps of r08's fix took
the worst drop from 6.3% at the fifth macro to this.

The project's own checks on the same layout (own scripts, SS, extracted
wires): clock insertion 275.9 ps and skew 32.8 ps; TRF write slack
+159.7 ps and read slack +529.2 ps; SLVT 5.0% of cells; hold buffers 5.80%
of cell area (7,140); starting utilization 46.2% and outline 1.400:1; scan
shift through all eight chains passes.

The bench figures of the run: 2.0 cycles a bilinear quad, 4.0 a trilinear
quad, 18 cycles of worst hitting latency, 98.7% hit rate over the workload
run.
