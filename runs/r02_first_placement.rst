r02 and r03: first placements
=============================

r02 placed the depth-4 netlist while the units were still changing; r03
placed the depth-5 netlist of commit f377468 with the same scripts. Both ran
synthesis, floorplan (with the scan flop swap, region, grid and pins),
timing- and routability-driven global placement, repair and detailed
placement, then a report at SS with ideal clocks.

.. list-table::
   :header-rows: 1

   * - Figure
     - r02 (depth 4)
     - r03 (depth 5)
   * - synthesized cells
     - 49,613
     - 52,545
   * - core
     - 187.3 x 132.6 um
     - sized by the script at 46% (46.1% measured)
   * - utilization after repair
     - about 48%
     - 47.9%
   * - WNS / TNS at SS
     - 0 / 0 ps (worst +1.7 ps)
     - -26.2 / -60.7 ps
   * - worst hold
     - +7.2 ps
     - +6.5 ps
   * - TRF write / read slack
     - +213.7 / +584.6 ps
     - +237.6 / +524.8 ps

The worst r03 paths are all inside one filter lane: a fraction bit fans out to
the 32 operand selects of a lerp and then runs through a carry-save tree of
full adders (``FAx1``, which has one drive strength) into the next stage.

::

   Startpoint: u_datapath.g_lane[0].u_lane.fx[3]
   Endpoint: u_datapath.g_lane[0].u_lane.bottom[12]
     32   25.6   76.8   40.6  111.6 v rebuffer1830/Y (BUFx3_ASAP7_75t_SL)
      1    4.7  185.0  140.5  882.6 ^ u_datapath.g_lane[0].u_lane._6701_/SN (FAx1_ASAP7_75t_L)
                             -26.2   slack (VIOLATED)

This is within 5% of the period (47 ps), which is the goal for the trial
netlist, so the lane RTL was left as it is; the lerp form is the first
candidate if the tree and routing take more than the remaining margin. The
tag-stage paths of design review R6 met with +51.6 ps in an r02 query.

Global routing of r02 found 23 edges one track over capacity, beside the SRAM
pins in the central channel. The layout picture of r03 is runs/placed.png.
