r01: trial synthesis and the TRF depth
======================================

The full RTL was synthesized at the slow corner with LVT and SLVT cells, once
with ``TRF_DEPTH`` 4 and once with 5 (trial builds of the synthesis script).
The requirements give 52,000 placed cells as an estimate and ask for the depth,
3 to 6, that comes nearest it.

.. list-table::
   :header-rows: 1

   * - Unit
     - Cells, depth 4
     - Cells, depth 5
   * - ``u_front``
     - 6,270
     - 6,358
   * - ``u_control``
     - 5,823
     - 6,971
   * - ``u_cache``
     - 17,956
     - 18,449
   * - ``u_datapath``
     - 16,943
     - 17,935
   * - ``u_apb``
     - 1,815
     - 1,838
   * - other
     - 798
     - 879
   * - SRAMs
     - 8
     - 8
   * - total
     - 49,613
     - 52,438

Depth 5 is 438 cells from the estimate and depth 4 is 2,387 below it, so
``TRF_DEPTH`` is 5. Unit syntheses of the datapath alone gave about 1,000
cells for each entry there, and the entry control adds about 1,150 more.

Synthesis estimated a worst slack of -213 ps before any repair, with ideal
clocks and fan-out wire loads; r02 and r03 give the placed figures.
