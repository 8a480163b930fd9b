r17: make signoff from a fresh clone, and the release bars
==========================================================

``make signoff`` ran in a fresh clone of commit febf681 with an empty build
folder and an empty home directory. It rebuilt synthesis, the layout to GDS
with both ECO rounds and the views, ran ``make final_checks`` and ``make
scan_shift``, and then the whole sign-off with ``--record``, in both modes at
every corner. It took 74 minutes 25 seconds of wall time with the sign-off on
seven cores, and ended:

::

   FAIL  sdc          21 of 23 items passed, 3611 s
           fail input_delay/func: scan_in[0], scan_in[1], scan_in[2] and 5 more: [0, 0] ns against the mean clock arrival at SS (max above 0)
           fail output_delay/func: scan_out[0], scan_out[1], scan_out[2] and 5 more: [0, 0] ns against the mean clock arrival at SS (max above 0)
   PASS  goals        5 of 5 items passed, 0 s
   PASS  faults       10 of 10 items passed, 293 s
   N/A   record       21 figures were written to runs/signoff.csv, not compared
   SIGNOFF FAIL genista_tex (not signed off): 27 passed; failed: sdc; not applicable: lock, frozen, antenna, rebuilt, levels, record

The lock check is not applicable in the clone only because the clone has no
shared lock beside it. ``make release`` on the same layout in the main
checkout, where the lock is compared, ended ``SIGNOFF FAIL genista_tex (not
signed off): 29 passed; failed: sdc``. The block is not signed off, and
release 1.0 is not made.

The clone's DEF and netlists are byte-identical to those of the main
checkout, its GDS compares equal, and its recorded figures equal those of
r16, so the README's figures hold for both. Its own checks passed:

::

   CLOCK TREE PASS: insertion delay 295.3 ps (at most 350), skew 55.7 ps (at most 80), slow corner
   TRF TIMING PASS: worst setup slack of writes 175.6 ps, reads 528.8 ps, slow corner
   hold buffers on input-port paths: 1596 cells, 138.98 um2, 1.36% of cell area
   CELLS PASS: SLVT 9.4% of cells (at most 32%), hold buffers 4.18% of cell area (under 8%, 5101 named hold*)
   SCAN SHIFT PASS: 8 chains, 1716+1716+1715+1715+1715+1715+1715+1715 flops, 3432 cycles

Worst paths
-----------

Setup at SS is +75.0 ps, from the lane's vertical stage
``u_datapath.g_stage[3].value[11]`` into the result port
(``g_slot[2].low_value[47]``). Hold at FF is +9.4 ps in both modes, on the
scan input of ``u_datapath.g_lane[1].u_lane.bottom[29]``, and at SS +25.0 ps
from ``l2_fill_data[330]`` into the fill register.

Against r12
-----------

.. list-table::
   :header-rows: 1

   * - Figure
     - r12 (commit 0721044)
     - r17 (commit febf681)
   * - verdict
     - OPEN, the sdc items of the old limits pending
     - FAIL, two sdc items on the scan ports
   * - setup at SS
     - +66.6 ps
     - +75.0 ps
   * - hold at FF
     - +8.5 ps
     - +9.4 ps
   * - trilinear hits beside waiting quads
     - 5.975 cycles beside two
     - 4.000 beside three
   * - mutants caught, general and control
     - 28 of 30, 18 of 20
     - 28 of 30, 19 of 20
   * - synthesized cells (sign-off count, own count)
     - 52,766
     - 52,794, 52,802
   * - placed standard cells, area
     - 64,306, 10,362.9 um2
     - 62,647, 10,214.9 um2
   * - hold buffers
     - 7,343 (5.84%)
     - 5,101 (4.18%)
   * - clock insertion and skew at SS
     - 277.2 ps, 34.0 ps
     - 295.3 ps, 55.7 ps
   * - SLVT share
     - 7.2%
     - 9.4%
   * - IR drop, VDD and VSS
     - 1.87%, 1.78%
     - 1.75%, 1.60%
   * - power on the workload
     - 68.7 mW
     - 69.0 mW
   * - wire length
     - 549,641 um
     - 538,601 um

The open items
--------------

The locked limits give the scan ports a functional window of [0, 0] ns. The
constraints count every port budget from the register nearest the mean clock
arrival (``at_mean_arrival``) and give the scan ports ``-max 0`` and ``-min
0``. The check reads them at [0, 0] ns and fails them with "(max above 0)".
Every other port, with a window of non-zero width, passes on the same
reference register.

A second form was tried on a copy of the project against this layout, with
``signoff run --only sdc``: delays counted from ``mean_clock_arrival`` with
``-network_latency_included``. The check refused the flag (``read/func``)
and read the delays at -1.412e-07 ns (inputs) and 1.412e-07 ns (outputs), and
still failed both items with "(max above 0)":

::

   fail input_delay/func: scan_in[0], scan_in[1], scan_in[2] and 4 more: [-1.412e-07, -1.412e-07] ns against the mean clock arrival at SS (max above 0); scan_in[7]: [-2.045e-07, -2.045e-07] ns against the mean clock arrival at SS (max above 0)
   fail output_delay/func: scan_out[0], scan_out[1], scan_out[2] and 5 more: [1.412e-07, 1.412e-07] ns against the mean clock arrival at SS (max above 0)

No delay tried meets the zero-width window as the check reads it, so either
the window or the check's reading of it needs a change. The two items are
the rows of signoff/pending, and the constraints keep the scan ports timed
at zero delay from the mean arrival.

``make views_readback`` passes on the views of this layout with the
constraints of commit febf681: LEF and GDS agree (1000 pins, 1052 shapes), the
scan netlist matches the chain order (13,722 scan flops), the Liberty models
lie within 3.5 ps of the flat block at SS and 1.9 ps at FF, and the netlist,
SPEF and SDC views equal the block.
