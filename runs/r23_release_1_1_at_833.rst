r23: release 1.1 timed at 833 ps
================================

The routed database of release 1.1 (r22, commit e8fe219, DEF byte-identical
to the main checkout's) was timed with the 1200 MHz grade's functional
constraints (``constraints/func_1200.sdc``) at SS, with its extracted
parasitics and no change to the layout. ``make path_classes`` (with
``PATH_SDC=constraints/func_1200.sdc`` and the layout's DEF and SPEF) wrote the
worst path of every failing endpoint and grouped the endpoints by the units of
their start and end points. ``scripts/port_slack.tcl`` gave the port slack by
interface with the same constraints.

::

   tns max -7676.80
   wns max -35.04
   PATH CLASSES: 512 endpoints below 0 ps written to build/reports/path_classes.tsv
   PATH CLASSES: 512 endpoints in 8 classes

.. list-table::
   :header-rows: 1

   * - Class
     - Endpoints
     - WNS (ps)
     - TNS (ps)
     - Worst path
   * - filter lane stages
     - 61
     - -35.0
     - -1,124.3
     - ``g_lane[0].u_lane.fx[4]`` to ``top[22]``, 21 cells
   * - tile address to tag array
     - 18
     - -34.8
     - -210.7
     - ``ta_quad_address[113]`` to ``tag_valid[21]``, 22 cells
   * - merge to tile address
     - 86
     - -33.8
     - -1,501.7
     - ``u_merge.window_level[45]`` to ``ta_quad_address[122]``, 29 cells
   * - lanes to result port
     - 271
     - -33.4
     - -4,031.3
     - ``g_lane[1].u_lane.bilinear[28]`` to ``g_slot[1].low_value[63]``,
       19 cells
   * - address generation
     - 17
     - -33.2
     - -228.0
     - ``u_level.stage_descriptor[0]`` to ``u_window.stage_level[34]``
   * - entry control and lane scheduler
     - 26
     - -28.7
     - -387.5
     - ``replay_valid`` to ``u_level.stage_multi_tiles[6]``
   * - tag array to lane scheduler
     - 24
     - -18.3
     - -142.2
     -
   * - L2 queue count, APB registers
     - 9
     - -9.1
     - -51.6
     -

No path through an SRAM or into or out of the register file fails, and every
port budget is met:

::

   sc    in     194 west 64.9-139.4    clk              +28.1     +46.5
   sc    out    138 west 9.5-118.0     clk              +82.9     +77.9
   l2    in     521 north 74.1-136.8   clk              +21.4     +40.9
   l2    out     42 north 130.2-171.6  clk              +32.7    +101.4
   apb   in      47 south 146.3-190.6  apb_pclk       +1898.2     +35.7

(setup at SS, then the same port group's hold at SS). The worst paths carry
19 to 29 cells and 34 to 63 ps of favourable skew, so the misses are spread
over logic depth rather than one long wire. Release 1.1 has 5.9% SLVT cells.
These figures set the plan's section on the grade: no RTL change, synthesis,
placement and repair at 833 ps from the start.
