r21: the invalidate ECO on the routed release
=============================================

Release 1.1 adds the cache invalidate (``CONTROL`` bit 1) to the routed and
filled database of release 1.0 by a scripted ECO, ``make eco_all``. The RTL
change is ``eco/invalidate_rtl.patch``, applied to a copy in build/eco and
synthesized there. Release 1.0 was rebuilt first by ``make gds`` from its
unchanged RTL and scripts, and its DEF came out byte-identical to that of r19.
This record is of the ECO stage and of the sign-off of its layout in the main
checkout, with every check that does not need the testbench of the patched
copy (``--only logic,layout,decks,timing``).

How the patch was found
-----------------------

The release's synthesized netlist and the patched one differ in structure
almost everywhere, because the flat netlist is mapped afresh. Their
registers, clock gates and outputs were therefore compared by function: both
netlists were cut at registers and ports of the same name into one
and-inverter graph, random patterns separated most points, and SAT sweeping
decided the rest, with any undecided point a failure. Of 14,896 common points,
105 changed: the 32 tag valid bits, the hit and miss counters and their
increment registers, and the snapshot error flag. One register is new
(``u_apb.u_registers.invalidate``). Synthesis also kept
``stage_in_window[52]`` where the release kept ``[48]``, two registers of one
merged pair, and the database's ``[48]`` was kept.

Copying the whole cones of the 105 points would have taken 7,491 cells. SAT
sweeping against every net of the routed netlist found 5,770 of the 7,495
cone nets already there, so 172 cells were copied and 193 cone inputs were
joined to existing nets. The 141 gates that then drove nothing were removed.

Layout
------

The new cells were placed at the centroid of what they connect to, with
every standing cell locked, and the new flop went into chain 6, one of the
three shorter chains, between two flops beside it. Its clock comes from
``clkbuf_leaf_117_clock_trunk_1``, an ungated leaf 3.4 um away. Repair was
held to the changed region, because a first run whose hold repair could reach
every net padded 82 endpoints in ``u_datapath`` and ``u_front`` that the change
never touches. Shift-mode hold ran in a session of its own, because reading
the shift constraints after the functional ones in one session mixes both. A
first database failed the slew check on 109 pins of the new flop's output
net: the release's parasitics had no entry for new nets, so repair saw no
wire. Estimating the wires from placement before reading the parasitics
mended it.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0 (r19)
     - ECO (r21)
   * - setup at SS, sign-off
     - +69.7 ps
     - +74.3 ps
   * - hold at FF, sign-off, both modes
     - +9.6 ps
     - +9.6 ps
   * - tag-stage loop setup at SS
     - +203.4 ps
     - +158.8 ps
   * - standard cells placed, area
     - 63,052, 10,270.7 um2
     - 63,089, 10,274.4 um2
   * - synthesized cells (sign-off count)
     - 53,324
     - 53,057
   * - IR drop, VDD
     - 2.13%
     - 2.13%
   * - power on the workload
     - 68.8 mW
     - 68.8 mW
   * - clock insertion and skew at SS (own check)
     - 302.9 ps, 49.9 ps
     - 303.0 ps, 49.7 ps

The patch's size, from the sign-off's frozen check and the ECO's own count:

.. list-table::
   :header-rows: 1

   * - Item
     - Count
   * - cells added
     - 178 (172 copied, the new flop, 2 buffers for slew, 3 for setup, no hold buffer)
   * - cells removed
     - 141
   * - cells resized or moved
     - 0
   * - nets rerouted
     - 571 by the sign-off (430 new or rewired and 141 removed); 16 of them
       changed by the router without being asked
   * - detailed routing
     - 3.4 s, no violation

The tag-stage loop lost 45 ps. The clear was mapped into the last gate before
each valid bit, an AO32 of 44.3 ps in place of the release's AO21 of
26.6 ps, and the loop still has 158.8 ps at SS, so nothing was done about it.

The ECO's steps took 165 s of wall time (proof of the changed points 62 s,
cones 49 s, netlist edit 2 s, placement 3 s, repair in both modes 22 s,
routing 3 s, fill and extraction 12 s, GDS 11 s), against about 11 minutes
for the release's layout from synthesis to GDS.

Sign-off of the ECO layout
--------------------------

::

   PASS  frozen       7 of 7 items passed, 295 s
   PASS  equiv        6 of 6 items passed, 330 s
   PASS  slack        45 of 45 items passed, 368 s
   PASS  rtl          7 of 7 items passed, 1432 s
   PASS  drc          3 of 3 items passed, 1923 s
   PASS  sdc          23 of 23 items passed, 2658 s
   SIGNOFF PARTIAL genista_tex-eco (not signed off): 22 passed; not applicable: antenna; not run: lock,
   design, bench, coverage, mutants, gatesim, rebuilt, levels, goals, faults, record

The frozen check, run first without exceptions, failed as it should on the
141 removed gates (placement) and the added flop (clock tree); the
configuration lists them by name. Equivalence proved the ECO netlist equal to
the patched RTL's synthesis, register clocks included. ``make final_checks``
and ``make scan_shift`` passed on the ECO layout, and ``make views_readback``
passed on the views written from it:

::

   CLOCK TREE PASS: insertion delay 303.0 ps (at most 350), skew 49.7 ps (at most 80), slow corner
   TRF TIMING PASS: worst setup slack of writes 161.0 ps, reads 468.4 ps, slow corner
   CELLS PASS: SLVT 5.9% of cells (at most 32%), hold buffers 4.25% of cell area (under 8%)
   SCAN SHIFT PASS: 8 chains, 1716+1716+1716+1716+1716+1715+1716+1715 flops, 3432 cycles
   VIEWS READBACK PASS

Not checked here: the function checks (bench, coverage, mutants, gate
simulation) and the goals and faults, which need the testbench of the patched
copy, are in the whole run that follows. The retry of detailed routing after
a pin without access point is written into the route step but was never
triggered.
