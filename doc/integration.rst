Integration notes
=================

The GPU top places eight copies of ``genista_tex``, one beside each shader
core. Each copy is a hard macro with its own GDS, abstract LEF, scan netlist,
SPEF, SDC by mode and Liberty views at SS and FF, which ``make views`` writes
into build/views. ``make views_readback`` reads them back as the top does and
compares them with each other and with the flat block.

Figures on this page are those of release 1.1, which is release 1.0 with the
cache invalidate added by an ECO on its routed database. They come from the
layout of release 1.1 (runs r21 and r22) and from its views read back with
``make views_readback``, unless another run is named. A figure marked r19 was
measured on release 1.0 and has not been measured again on release 1.1.
Figures that rest on the typical-only SRAM view are marked as estimates.

Outline and pins
----------------

The block is a rectangle of 196.182 x 140.130 um (1.4:1), fixed at RTL freeze,
with its origin at the lower left corner. The LEF gives it as a macro of class
BLOCK with 998 signal pins and the two supply pins.

.. list-table::
   :header-rows: 1

   * - Edge
     - Layer
     - Ports
     - Span along the edge
   * - west
     - M4
     - shader result (``sc_res_*``)
     - y = 9.468 to 70.044 um
   * - west
     - M4
     - shader request (``sc_req_*``)
     - y = 70.140 to 139.356 um
   * - north
     - M5
     - L2 tile request and fill (``l2_*``)
     - x = 74.076 to 171.612 um
   * - south
     - M5
     - APB (``apb_*``), ``apb_pclk``, ``rst_n``, ``scan_*``,
       ``test_mode``
     - x = 146.268 to 194.172 um
   * - south, at the southeast corner
     - M5
     - ``clk``
     - x = 195.180 um
   * - east
     - --
     - none
     - --

Signal pins are 0.084 x 0.024 um on M4 and 0.024 x 0.084 um on M5, and the
``clk`` pin is 0.024 x 0.400 um. The pin placer chose the position of each
pin within its span, so the bits of a bus are not in bit order. The
LEF gives the position of each pin.

The abstract obstructs the block's metal as follows. Signals of the block use
M1 to M7 only, and M8 and M9 over the block carry power only.

.. list-table::
   :header-rows: 1

   * - Layer
     - M1
     - M2
     - M3
     - M4
     - M5
     - M6
     - M7
     - M8
     - M9
   * - obstructed area
     - 91.4%
     - 92.4%
     - 74.5%
     - 75.0%
     - 64.1%
     - 63.8%
     - 52.7%
     - 17.5%
     - 19.3%

Power
-----

``VDD`` and ``VSS`` are the M9 straps of the block's M8 and M9 mesh. Each
supply has nine straps, 1.6 um wide, running the full height of the block and
ending on the north and south edges. They repeat every 21.6 um.

.. list-table::
   :header-rows: 1

   * - Pin
     - Layer
     - Strap left edges (x)
   * - ``VSS``
     - M9
     - 12.16 um + k x 21.6 um, k = 0 to 8
   * - ``VDD``
     - M9
     - 14.76 um + k x 21.6 um, k = 0 to 8

Below M9 the block has horizontal M8 strap pairs at y = 6.76 um + k x 21.6 um
(k = 0 to 5, 4.2 um high) and one M8 strap at y = 136.36 um, joined to its own
M7 to M5 straps, to the cell rails and to the SRAMs' M4 supply pins. The LEF
obstructs M9 over each VSS and VDD pair, pins and the 1.0 um between them
included, and M8 over the block's M8 straps.

The top joins each copy on M9, with its own M9 straps lying on the block's M9
pins at the same pitch and offsets. Its M8 straps may cross the copy only in
the bands that the block's M8 strap pairs leave free. A copy
that is mirrored about its vertical axis has its strap pairs at other offsets
(each pair then has VDD west of VSS), so the top's grid must follow the
orientation of each copy.

The static IR drop limit is 3% per rail for the whole path from the supply to
the cells, so the drops of the block and of the levels above it add. The
block's own drop below was measured by the sign-off command in runs r21 and
r22, with each SRAM taken at 6 mW (its Liberty figure of 3.0 mW and 3 mW added
by the limits of that time), so its figures are estimates. The sign-off no
longer computes power or drop with the present limits (see the README), and
the project's own ``make power_ir`` gives release 1.1 3.39% on VDD and 3.24%
on VSS (run r27) under an activity that takes every clock gate as enabled,
which is more than the limit and more than the sign-off's figures below.

.. list-table::
   :header-rows: 1

   * - Rail
     - Limit
     - Block
     - Left for the GPU top and the levels above, at the block's M9 pins
   * - ``VDD``
     - 3%
     - 2.13%
     - 0.87%
   * - ``VSS``
     - 3%
     - 1.98%
     - 1.02%

Clocks
------

``clk`` is the LPDDR5X-8533 controller clock at 1066 MHz, which the GPU L2 also
runs on. The L2 port logic on the top's side must use the same ``clk`` and the
same ``rst_n``. ``clk`` enters at the southeast corner. ``apb_pclk``
(200 MHz) is asynchronous to ``clk`` and may come from any source, because the
block synchronizes everything that crosses.

The top balances its own tree to the ``clk`` pin of each copy with the
insertion delay of the block. The Liberty views give it from the pin, without
the OCV derate. The flat block's figures below count from the clock edge at the
BUFx2_ASAP7_75t_R that the constraints put on the pin, with the 5% OCV derate,
and use the same measure as ``scripts/clock_tree.tcl``. The clock report of
``make port_slack`` counts the same way and gave 303.0 ps of insertion and
49.7 ps of skew at SS on the same layout, 0.1 ps above the latest arrival in
the table. The SRAM clock pins are counted with the registers.

.. list-table::
   :header-rows: 1

   * - Figure
     - SS
     - FF
   * - latest arrival at a register, late
     - 302.9 ps
     - 187.5 ps
   * - earliest arrival at a register, early
     - 215.2 ps
     - 134.5 ps
   * - arrival at the reference register, early and late
     - 235.3 and 273.1 ps
     - 146.1 and 169.5 ps
   * - ``max_clock_tree_path`` of the Liberty view, 40 ps slew at the pin
     - 266.1 ps
     - 170.3 ps
   * - ``min_clock_tree_path`` of the Liberty view, 40 ps slew at the pin
     - 206.2 ps
     - 134.1 ps

The SRAM clock pins hang on the same tree. Each macro's clock buffer stands
beside its pin, on the branch level where the macro's clock comes no later
than the mean clock of the registers that write it. In run r19 the eight SRAM
clock pins arrived between 255.9 and 285.5 ps (late, SS), inside the spread
of the registers, whose earliest clock pin arrived at 253.0 ps. These arrivals
rest on the SRAM's typical-only view and are estimates.

Twelve buffers lie between the ``apb_pclk`` pin and the root of its tree.
They bring the mean arrival of the ``apb_pclk`` registers to within 17.3 ps
of that of ``clk`` in run r19 (291.1 against 273.8 ps, late at SS), because
shift mode pulses both clocks in phase. ``apb_pclk`` reaches its reference
register at 251.9 and 291.2 ps (early and late) at SS, and 143.2 and
163.6 ps at FF.

Port budgets
------------

The block was closed against these budgets in functional mode
(constraints/func.sdc and the locked limits). Minimum input and output delays
are 0. Each input is driven by a BUFx2_ASAP7_75t_R, clock uncertainty is
28 ps for setup and 10 ps for hold, and cells and nets carry a 5% OCV derate.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Input and output delay (max)
     - Output load
   * - ``sc_*``
     - ``clk``
     - 375 ps
     - 4 fF
   * - ``l2_*``
     - ``clk``
     - 470 ps
     - 8 fF
   * - ``apb_*``
     - ``apb_pclk``
     - 2.5 ns of the 5 ns period
     - 4 fF
   * - ``scan_in``, ``scan_out``
     - ``clk`` (``scan_in[7]`` on ``apb_pclk``)
     - 1 ps
     - 4 fF

In shift mode every port has 4.0 ns of the 10 ns period and a load of 4 fF.
``rst_n`` and ``apb_presetn`` are bounded to 0.938 ns from the pin, without a
hold check.

A budget counts from the clock arrival at the block's reference register,
which the constraints pick nearest the mean arrival of the registers. Seen
from the top, an ``sc_*`` input must therefore be stable 375 ps plus the
reference register's late arrival after the ``clk`` edge (648.1 ps at SS), and
an ``sc_*`` output is valid 375 ps minus its early arrival before the next
edge (139.7 ps at SS). The Liberty views carry the block's internal clock
arrivals in their arcs, so a top that times the copies with them sets no
clock latency for the block.

The table gives the worst port-path slacks by interface as the Liberty views
give them in a wrapper with the constraints above, and in parentheses as the
flat block gives them with its own constraints. Setup is at SS and hold at FF.

.. list-table::
   :header-rows: 1

   * - Interface
     - Input setup
     - Output setup
     - Input hold
     - Output hold
   * - ``sc_req``
     - +117.2 (+116.2) ps
     - +130.6 (+148.1) ps
     - +17.7 (+17.2) ps
     - +59.8 (+67.0) ps
   * - ``sc_res``
     - +98.6 (+97.6) ps
     - +103.1 (+120.3) ps
     - +22.4 (+21.9) ps
     - +17.7 (+24.9) ps
   * - ``l2_req``
     - +81.1 (+80.1) ps
     - +41.9 (+59.1) ps
     - +26.6 (+26.1) ps
     - +24.3 (+31.5) ps
   * - ``l2_fill``
     - +75.4 (+74.4) ps
     - +44.4 (+61.6) ps
     - +18.3 (+17.8) ps
     - +59.2 (+66.4) ps
   * - ``apb``
     - +1898.7 (+1898.3) ps
     - +2194.3 (+2229.2) ps
     - +10.4 (+10.2) ps
     - +21.5 (+39.4) ps

Inputs agree within 1.4 ps. Outputs have up to 35.3 ps less slack at SS and
17.9 ps less at FF in the views, because the block's own timing credits the
part of its tree that the reference register shares with the launching
register (clock reconvergence pessimism removal), which a top cannot see. The
``apb_*`` outputs lose the most, because their launching registers share the
whole ``apb_pclk`` delay line and root buffer with the reference register. The
``clk`` outputs lose up to 17.5 ps at SS and 7.8 ps at FF. The flat block
timed with the top's constraints agrees with the views within 1.4 ps at SS
and 0.6 ps at FF. No port path passed through an SRAM when this was checked
on release 1.0 (run r19), so none of these figures rests on the SRAM view.

Liberty views
-------------

Each Liberty view is written in a session that has loaded only its own
corner's libraries, because with both corners loaded the fast view takes the
slow corner's clock-to-output and hides hold misses at the top. The views are
written from the functional constraints without their driving cell, so the
driver of the ``clk`` pin is not counted into every arc.

The setup and hold arcs of the views carry the block's 5% OCV derate. The
model writer takes its clock-to-output arcs from delays without the derate,
so ``flow/views_liberty.tcl`` scales their delay tables by the late derate,
and those of the early groups (the groups with an ``sdf_cond``) by the early
one. A top that applies its own OCV derate must therefore leave the
``genista_tex`` cell out of it. With the scaling taken out of the final views
of release 1.0 again (run r19), they gave output slacks up to 31.8 ps better
at SS and 18.2 ps better at FF than the flat block under the same
constraints.

Resets
------

Both resets are active low and asserted asynchronously, and each is released
through a two-flop synchronizer in its own domain, so the logic leaves reset
on the second rising edge of its clock after the pin rises. The top needs no
reset synchronizer of its own. No port accepts a transfer while the logic
behind it is in reset. The interface page gives the full rules.

.. list-table::
   :header-rows: 1

   * - Reset alone
     - Effect
     - What the top must provide
   * - ``rst_n``
     - Every tag is invalidated and every quad in flight is dropped without a
       result. Descriptors and counters are cleared. ``sc_req_ready``,
       ``sc_res_valid``, ``l2_req_valid`` and ``l2_fill_ready`` are low. APB
       transfers end with ``apb_pslverr`` and have no effect.
     - ``clk`` keeps running during the reset. The L2 side is reset by the
       same ``rst_n``, because outstanding tile requests are abandoned on both
       sides. Software programs the descriptors again before new quads.
   * - ``apb_presetn``
     - Only the APB side of the crossing is reset, and a transfer in progress
       is abandoned. ``apb_pready`` and ``apb_pslverr`` are low. Descriptors,
       counters and texture traffic are untouched.
     - Nothing beyond the APB3 protocol.

In functional mode ``test_mode`` and ``scan_en`` must be 0. In scan modes
``test_mode`` is 1, which makes each reset synchronizer pass its raw reset, so
the tester controls reset.

Synchronizer failure rate
-------------------------

Three two-flop synchronizers carry the APB crossing: the request into
``clk``, and the acknowledge and the core-in-reset flag into ``apb_pclk``;
two more release the resets. ``make sync_mtbf`` computes their failure rate
at SS from the time that each first stage has to resolve in the routed
layout and from metastability fits of the first-stage flops in ngspice,
with the request and acknowledge bounded at 100 toggles per microsecond and
resets at 1,000 per second. The check fails at present, because one side of
one flop cannot be fitted (r32), so these are estimates from the fits that
pass:

.. list-table::
   :header-rows: 1

   * - Layout
     - Request, time to resolve
     - Eight copies (estimate)
   * - releases 1.0 and 1.1, 1066 MHz
     - 808.7 ps
     - about 2.1e9 years
   * - 1200 MHz grade
     - 697.8 ps
     - about 1.3e6 years

The request synchronizer on ``clk`` sets the rate; the others, on the 5 ns
``apb_pclk`` or bounded by the reset rate, add nothing that shows at this
precision. The figures assume that the phase between the clocks is spread
evenly, as it is for clocks from separate sources. An ``apb_pclk`` derived
from ``clk`` keeps one phase for ever, and at a phase inside the window the
rate would be far higher; the testbench meets the crossing at nearly one
phase at 0.833 ns (design review G9). Take ``apb_pclk`` from a source of its
own.

Cache invalidate
----------------

Release 1.1 adds an invalidate of the whole texture cache, for a pass that
samples a texture that an earlier pass rendered into. Release 1.0 drops its
tiles only on a core reset, which also clears the descriptors.

.. list-table::
   :header-rows: 1

   * - Register
     - Bit
     - Access
     - Function
   * - ``CONTROL`` (0x040)
     - 0
     - W
     - 1 clears ``HIT_COUNT`` and ``MISS_COUNT``
   * - ``CONTROL``
     - 1
     - W
     - 1 invalidates every tile; refused with ``apb_pslverr`` while the unit
       is busy
   * - ``STATUS`` (0x044)
     - 0
     - R
     - ``busy``: a quad accepted and not returned, a tile request outstanding
       or a fill beat held

The GPU runs this sequence on each copy between the render pass and the
sampling pass, once the render pass's writes have reached the L2:

#. Stop sending quads to the copy and take every result that is still due.
#. Read ``STATUS`` until ``busy`` reads 0.
#. Write ``CONTROL`` with bit 1 set (0x2, or 0x3 to clear the counters as
   well).
#. If the write ends with ``apb_pslverr``, a quad or a fill was still in
   flight. Go back to step 2.
#. Send the sampling pass's quads. Every tile is fetched again from the L2.

The descriptors are kept, so they need not be written again. The write takes
effect in the core domain before ``apb_pready`` rises, so no further wait is
needed after it.

Scan
----

Eight chains shift at 100 MHz with ``scan_en`` and ``test_mode`` at 1. The
tester drives ``clk`` and ``apb_pclk`` in phase from one source. Chain 7 starts
with the 85 ``apb_pclk`` flops, followed by the lockup latch
``scan_lockup_latch``, so that both clocks can be pulsed together. The ASAP7
scan flop has only an inverted output, so data at ``scan_out`` are inverted
after a chain of odd length.

.. list-table::
   :header-rows: 1

   * - Chains
     - Flops each
     - Clock
     - Data at ``scan_out``
   * - 0 to 4
     - 1716
     - ``clk``
     - as shifted in
   * - 5
     - 1715
     - ``clk``
     - inverted
   * - 6
     - 1716 (with ``u_apb.u_registers.invalidate``)
     - ``clk``
     - as shifted in
   * - 7
     - 1715 (85 and 1630)
     - ``apb_pclk``, then ``clk``
     - inverted

The chains were stitched by location after global placement, and the flops
under each clock gate or in each tile were ordered again by clock leaf once
the clock tree was built. The ECO of release 1.1 put the invalidate register
into chain 6, between two flops beside it, so chain 6 now has 1716 flops and
its data leave ``scan_out[6]`` as shifted in. The chain order file
(``genista_tex.scan_chains.txt``) holds that final order. It lists each
chain's flops from ``scan_in`` to ``scan_out`` with the polarity of the data at
each.

1200 MHz grade
--------------

The GPU for the LPDDR5X-9600 memory bin runs ``clk`` and its L2 at 1200 MHz
and places the 1200 MHz grade of release 1.2. The GPU for the 8533 bin keeps
release 1.1. Both have the same function, outline, pins, pin order, SRAMs and
supply straps, so the top's floorplan is the same for either, but each has its
own layout and views, and release 1.1's views do not serve the 1200 MHz top.

.. list-table::
   :header-rows: 1

   * - View
     - 1066 MHz bin (release 1.1)
     - 1200 MHz bin (grade)
   * - GDS, LEF, scan netlist, SPEF, chain order
     - ``make views``, in build/views
     - ``make GRADE=1200 views``, in build/g1200/views
   * - Liberty at SS and FF, SDC by mode
     - the same
     - the same
   * - read-back
     - ``make views_readback``
     - ``make GRADE=1200 views_readback``

The LEF pins of both are identical, while their obstructions follow their own
wiring. The grade's chains have the same ports and the ``apb_pclk`` head with
its lockup latch in chain 7, but their order is the grade's own: 1716 x 2 and
1715 x 6 flops, 13,722 scan flops in all. Figures in this section come from
the grade's layout of run r27 and its views read back with ``make GRADE=1200
views_readback``.

The grade's port budgets are the same shares of the period as release 1.1's.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Input and output delay (max)
     - Output load
   * - ``sc_*``
     - ``clk``, 833 ps
     - 333 ps
     - 4 fF
   * - ``l2_*``
     - ``clk``
     - 417 ps
     - 8 fF
   * - ``apb_*``
     - ``apb_pclk``, 5 ns
     - 2.5 ns
     - 4 fF
   * - ``scan_in``, ``scan_out``
     - ``clk`` (``scan_in[7]`` on ``apb_pclk``)
     - 1 ps
     - 4 fF

``rst_n`` and ``apb_presetn`` are bounded to 0.833 ns from the pin, without a
hold check. Seen from the top, an ``sc_*`` input must be stable 333 ps plus the
reference register's late arrival after the ``clk`` edge (592.4 ps at SS), and
an ``sc_*`` output is valid 333 ps minus its early arrival before the next
edge (112.5 ps at SS). The top's share on L2 paths is 53 ps less than at
1066 MHz and on shader-core paths 42 ps less.

.. list-table::
   :header-rows: 1

   * - Interface
     - Input setup
     - Output setup
     - Input hold
     - Output hold
   * - ``sc_req``
     - +97.7 (+96.8) ps
     - +122.4 (+122.4) ps
     - +13.4 (+13.1) ps
     - +63.1 (+62.9) ps
   * - ``sc_res``
     - +74.0 (+73.4) ps
     - +101.3 (+101.3) ps
     - +23.1 (+22.8) ps
     - +17.5 (+17.2) ps
   * - ``l2_req``
     - +73.6 (+73.0) ps
     - +103.4 (+103.3) ps
     - +19.7 (+19.5) ps
     - +28.8 (+28.5) ps
   * - ``l2_fill``
     - +56.7 (+56.1) ps
     - +97.7 (+97.7) ps
     - +18.0 (+17.8) ps
     - +36.5 (+36.3) ps
   * - ``apb``
     - +2000.3 (+2000.1) ps
     - +2270.9 (+2270.9) ps
     - +10.7 (+10.5) ps
     - +21.3 (+21.2) ps

The table gives the worst port-path slack of each interface from the Liberty
views in a wrapper with the top's constraints, and in parentheses from the
flat block under the same constraints, setup at SS and hold at FF. They agree
within 1.5 ps at SS and 0.4 ps at FF.

.. list-table::
   :header-rows: 1

   * - Clock figure
     - SS
     - FF
   * - latest arrival at a register, late
     - 291.4 ps
     - 181.0 ps
   * - earliest arrival at a register, early
     - 206.4 ps
     - 129.0 ps
   * - ``clk`` at the reference register, early and late
     - 220.5 and 259.4 ps
     - 141.1 and 163.8 ps
   * - ``apb_pclk`` at its reference register, early and late
     - 233.3 and 269.8 ps
     - 133.0 and 152.0 ps
   * - ``max_clock_tree_path`` and ``min_clock_tree_path`` of ``clk``, 40 ps
       slew at the pin
     - 267.7 and 209.7 ps
     - 169.3 and 133.4 ps

The sign-off computed neither power nor IR drop for the grade (see the
README). The project's own ``make power_ir`` gives, at the typical corner
with every input and data net toggling in 10% of the cycles, every clock
gate taken as enabled and each SRAM at its Liberty power (3.36 to 3.38 mW at
1200 MHz), 74.1 mW for the block, and a static drop of 2.47% on VDD and 2.46%
on VSS fed at every via under the M9 pins (run r27). These are estimates, and
the top's share of the 3% is what the block leaves, about 0.5%.

At 1200 MHz six core periods are 4.998 ns, so a 200 MHz ``apb_pclk`` moves
only 2 ps against ``clk`` in each APB period. The crossing is correct at any
phase, but ``apb_pclk`` should not be divided from the same source as ``clk``,
where it would keep one phase against it for ever. The synchronizers'
failure rate is estimated under Synchronizer failure rate (r32).

SRAM model caveat
-----------------

The ``fakeram7_128x64`` has a typical-only timing view, which both Liberty
corners use, with a 10% derate in place of the 5% on other cells. Every
figure that depends on it is an estimate: the block's internal paths into and
out of the SRAMs, and the arrivals at their clock pins. No arc of the Liberty
views of release 1.0 crossed an SRAM (run r19).

Read-back of the views
----------------------

.. list-table::
   :header-rows: 1

   * - Views
     - Compared
     - Result
   * - LEF and GDS
     - The outline, and the name, layer and rectangle of every pin shape,
       with a label on each pin. Every GDS shape on M1 to M9 must lie under a
       LEF obstruction or pin of its layer, and no obstruction outside the
       outline.
     - agree: 1000 pins with 1052 shapes, no uncovered metal
   * - LEF, scan netlist and both Liberty views
     - port names and directions
     - agree: 998 signal pins
   * - scan netlist and chain order file
     - Each chain is traced from ``scan_out`` back to ``scan_in`` through
       buffers, for its flops in order, the lockup latch, its length and the
       data polarity at every flop and at ``scan_out``. Every scan flop must be
       in a chain and every scan enable driven from ``scan_en``.
     - agree: 8 chains, 13,726 scan flops
   * - Liberty views, each at its own corner, in a wrapper with the LEF
     - worst setup and hold slack of the 20 port-path groups, against the
       flat block with the same constraints (at most 10 ps apart)
     - within 1.4 ps at SS and 0.6 ps at FF
   * - scan netlist, SPEF and functional SDC view
     - port-path slacks, worst setup and hold, insertion delay, against the
       flat block with its own constraints (at most 1 ps apart)
     - equal at SS
   * - scan netlist and SPEF, with the block's constraints
     - as above, at FF
     - equal
   * - scan netlist, SPEF and shift SDC view
     - as above, shift mode at SS, with the scan ports
     - equal

The check fails when it cannot read a view. Its self-test moves one LEF pin by
0.576 um, swaps two neighbouring entries of the chain order, names a Liberty
view that does not exist and times the SS view as the FF one, and each of
these fails.

These were not read back:

* The SDC views at FF. Their reference registers are those chosen at SS, so
  the FF readback uses the block's own constraints instead.
* Shift mode at FF.
* The via and implant layers of the GDS, and the inside of the SRAMs, for
  which the GDS holds the LEF abstract only.
* The power, transition and capacitance data of the Liberty views.
* The IR drop, which is measured on the flat block only.
