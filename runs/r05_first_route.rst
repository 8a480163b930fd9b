r05: first routed layout and GDS
================================

The depth-5 RTL of commit 1c8c9f3 went through every stage of the flow in
6 min 41 s: synthesis, floorplan, placement, scan stitching, clock tree,
routing, fill, one ECO round on the extracted database, and the GDS stream.
Figures are the flow's own, with both corners loaded (SS setup, FF hold).

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - router violations after detailed routing and after the ECO
     - 0 and 0
   * - setup WNS / TNS at SS, extracted, after the ECO
     - +18.9 / 0 ps
   * - hold at FF, extracted, after the ECO
     - +9.7 ps
   * - clock insertion and skew at SS (placement estimate)
     - 307.5 ps and 43.5 ps (limits 350 and 80)
   * - standard cells placed
     - 63,917, of which 6,682 hold buffers
   * - SLVT share, hold buffer area
     - 6.8% of cells, 5.34% of cell area
   * - scan shift through every chain
     - pass, 8 chains of 1,686 or 1,687 flops

Two floorplan changes made routing clean: the SRAMs of a column now stand
1.08 um apart (abutted, the pins at the bottom edge of each upper macro could
not be reached: six spacing errors and six shorts on M4), and ``clk`` sits on
an M5 track. The fill-id path into the fill register's clock gate, the one
endpoint that failed after the clock tree (-27 ps), was taken off the gate
enable in the RTL.
