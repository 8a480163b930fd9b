Integration notes
=================

The GPU top places eight copies of ``genista_tex``, one beside each shader
core. Each copy is a hard macro with its own GDS, LEF, scan netlist and
Liberty views at SS and FF. This page lists what the top must provide and what
it can rely on.

Outline
-------

The block is a rectangle of 196.182 x 140.130 um (1.4:1), fixed at RTL
freeze, with its origin at the lower left corner. The abstract LEF gives its
pins and obstructions, and signals stay on M1 to M7.

Clocks and resets
-----------------

``clk`` is the LPDDR5X-8533 controller clock at 1066 MHz, which the GPU L2 also
runs on. The L2 port logic on the top's side must use the same ``clk`` and the
same ``rst_n``: a core reset abandons outstanding tile requests on both sides
at once, and no fill may cross it. ``apb_pclk`` (200 MHz) is asynchronous to
``clk`` and may come from any source; the block synchronizes everything that
crosses.

Both resets may be asserted at any time and independently. Their release is
synchronized inside the block, so the top needs no reset synchronizer of its
own for them. In scan modes ``test_mode`` must be 1, so that the tester
drives reset directly.

Pins
----

.. list-table::
   :header-rows: 1

   * - Edge
     - Pins
   * - west
     - shader request (``sc_req_*``) in the north half, shader result
       (``sc_res_*``) in the south half
   * - north
     - L2 tile request and fill (``l2_*``)
   * - south, near the southeast corner
     - APB (``apb_*``), ``apb_pclk``, resets, ``scan_*``, ``test_mode``
   * - southeast corner
     - ``clk``

Pin order along each edge follows the port's bit order, so the copies can be
abutted to the shader core on the west and reach the L2 crossbar to the north
without crossing nets.

Timing budgets
--------------

The block is closed with these port budgets, counted from the mean clock
arrival at the block's registers. The top must leave at least the rest of the
period to its own side of each path.

.. list-table::
   :header-rows: 1

   * - Ports
     - Input and output delay (max)
   * - ``sc_*``
     - 375 ps
   * - ``l2_*``
     - 470 ps
   * - ``apb_*``
     - 2.5 ns of the 5 ns ``apb_pclk`` period

The Liberty views carry the block's clock insertion delay, so a top that
balances its own tree to the block's clock pin should use the latency that the
views give. Insertion delay inside the block is at most 350 ps and skew at
most 80 ps at SS.

Power
-----

Supply pins are the M9 straps of the block's M8/M9 mesh. Signals use M1 to M7
only, so the top can route over the block on M8 and M9 only with its power
mesh. The static IR drop limit of 3% per rail is shared between the block and
the top, since their drops add; the block's own share is reported in runs/,
with each SRAM taken at 3 mW.

Scan
----

Eight chains run from ``scan_in[i]`` to ``scan_out[i]`` at 100 MHz with
``scan_en`` and ``test_mode`` high. The chain lengths differ by at most one
flop. Chain 7 starts with the ``apb_pclk`` flops, followed by a lockup latch,
so both clocks can be pulsed in phase. The ASAP7 scan flop has only an
inverted output, so the data seen at ``scan_out`` are not always the values
shifted in; the scan netlist's chain order and inversions come with the
hand-off.
