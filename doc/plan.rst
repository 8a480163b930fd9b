Genista-TEX plan
================

Genista-TEX is the texture unit of one shader core. It accepts quads of four
pixels, generates texel addresses with repeat or clamp-to-edge wrapping, merges
the sixteen texels of a bilinear quad into 3x3 windows, looks the windows up in
a 32-tile fully associative L1 texture cache with eight single-port SRAMs,
refills missing tiles from the GPU L2 without blocking hits, filters in two
lanes and returns tagged RGBA8 results. It is hardened flat as one level,
``genista_tex``, on ASAP7 at 1066 MHz, and the GPU top places eight copies.

The footprint merge and the banking follow "Design and Implementation of a
Multi-Port Non-Blocking Texture Cache" (Radio Engineering, 2018), sections 1.1
to 2.3. The ports and registers are specified in the interface page; this page
gives the structure, sizes, timing and floorplan behind them. Figures marked as
planned are estimates until a run in runs/ gives them.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1

   * - Clock
     - ``func``
     - ``shift``
     - Domain
   * - ``clk``
     - 0.938 ns
     - 10 ns
     - texture pipeline, cache, SRAMs, descriptors and counters
   * - ``apb_pclk``
     - 5.0 ns, asynchronous to ``clk``
     - 10 ns, in phase with ``clk``
     - APB3 slave and its half of the crossing

Uncertainty is 28 ps for setup and 10 ps for hold in both modes, with 5% OCV
derates on cells and nets. Timing is closed at SS (0.63 V, 100 C) for setup and
at SS and FF for hold.

In ``shift`` both clocks run at 100 MHz from the tester, ``scan_en`` and
``test_mode`` are 1, and eight chains shift. ``test_mode`` makes each reset
synchronizer pass its raw reset, so the tester controls reset.

``rst_n`` and ``apb_presetn`` are asserted asynchronously and released through
a two-flop synchronizer in their own domain (``tex_reset_sync``). Every other
flop uses the synchronized reset synchronously or has no reset, because no
ASAP7 scan flop has an asynchronous reset. The synchronized reset is ORed into
the enable of every clock gate whose registers hold resettable state, so that
reset reaches gated flops. Valid and ready outputs are ANDed with the
synchronized reset, which asserts asynchronously, so no handshake completes on
the edge that applies reset.

The APB to core crossing is a four-phase request and acknowledge through
``tex_sync`` synchronizers. Address and write data are held in the APB domain
while the request is up; read data come from a core-domain snapshot register
that is held while the acknowledge is up. The core answers every request, in
reset too, and decides in the one cycle in which it takes the request whether
it acts on it. That decision returns as the error bit of the snapshot, so the
APB side never withdraws a request and never has to guess whether the core
acted. The rules that make a core reset and
an APB reset safe on their own are listed in the interface page and were
model-checked (see the models page).

Units
-----

.. list-table::
   :header-rows: 1

   * - Unit
     - Module
     - Stages
     - Contents
   * - request queue and address generation
     - ``tex_front``
     - IN, AG1, AG2
     - three-deep request queue that keeps each request until the merge stage
       admits its last pass, with the descriptor copied at acceptance; level
       clamp, pass-two halving;
       footprints, extent, five candidate windows with in-window masks and
       positions
   * - merge and entry control
     - ``tex_control``
     - MG
     - window selection and served masks, fill bubbles, replays and their
       flush, TRF admission and entry assignment, hold vectors, lane
       scheduling
   * - cache
     - ``tex_cache``
     - TA, TG, SA, SD
     - tile addresses, 32-entry tag array with four look-ups and up to four
       allocations a cycle, L2 request queue, fill register, eight
       ``fakeram7_128x64`` behind ``tex_sram`` with capture registers
   * - datapath
     - ``tex_datapath``
     - XB, L1 to L3, OUT
     - window crossbar, texel register file (``tex_trf``), two filter lanes,
       result port
   * - configuration
     - ``tex_apb``
     - --
     - APB3 slave, crossing, descriptors, counters and status

Pipeline
--------

.. list-table::
   :header-rows: 1

   * - Stage
     - Cycle of a hitting one-window quad
     - Work
   * - IN
     - 1
     - request queue, descriptor of the slot copied in the acceptance cycle
   * - AG1
     - 2
     - level clamp from the queued descriptor, pass-two halving, level geometry
       and base tile address
   * - AG2
     - 3
     - footprints (floor of u - 0.5 and v - 0.5), fractions, needed mask,
       extent, candidate windows, in-window masks and positions
   * - MG
     - 4
     - window pick and served mask update; entry assignment
   * - TA
     - 5
     - wrap of the nine window positions, up to four tile addresses, macro
       and half of each position, eight round-robin victim candidates
   * - TG
     - 6
     - four compares against 32 tags, hit, pending and miss, victims, tag write,
       hold update, L2 request queue
   * - SA
     - 7
     - word address and enable of each macro, or a fill beat's write
   * - SD
     - 8
     - SRAM read into capture registers beside the macros
   * - XB
     - 9
     - 16 sources into 9 window ports into 16 texel slots of the entry
   * - LR
     - 10
     - each lane reads its pixel's four texels (128 bits) into a register
   * - L1, L2, L3
     - 11 to 13
     - two pixels a cycle: horizontal lerps, vertical lerp, trilinear lerp
   * - OUT
     - 14 and 15
     - the second pixel pair follows the first by a cycle; the result queue
       presents the quad

The register file read and a lerp do not fit one 0.938 ns stage at SS, so the
lanes read in a stage of their own (LR). That is the one stage the latency
budget allowed: a lone hitting one-window quad returns in 15 cycles, and one
that needs four windows keeps MG three cycles longer and returns in 18, the
limit. No further stage can be added on the hit path.

Throughput on hits is set by the lanes. Two lanes take one pixel a cycle each,
so a bilinear or point quad takes two cycles and a trilinear quad four (two
passes). MG issues one window a cycle, so a one-window quad leaves MG idle
every other cycle for fill bubbles and replays.

Texel register file
-------------------

Each TRF entry holds the sixteen texels of one pass (16 x 32 bits) and four
pass-one results (4 x 32 bits). Nine write ports from the crossbar feed the
slot write multiplexers, each lane has a 32-bit result write port, and each
lane reads a pixel's four texels (128 bits) a cycle. The entry's stored
request, descriptor, fractions, served mask and 32-bit hold vector are kept by
the entry control beside it.

A hitting pass is written at XB and read in the two following cycles, so it
occupies its entry for three cycles. The merge stage gives a new pass an entry
whose last lane read is scheduled before the new pass reaches XB, so two
entries carry hits at full rate, bilinear, point or trilinear. An entry's last
lane read counts as scheduled once its job is on the lanes, is the staged job
that will start within two cycles, or is the job at the head of the queue in
the cycle in which the staged job starts. A lane read in the same cycle as an
XB write to the entry still sees the old texels. Each of these jobs holds its
own result-port credit, so a stall at the result port cannot delay it past the
new pass's crossbar write. The staged job takes its credit once the port has
room for one more quad. The queue head needs room for two, because it is
granted only beside the staged job.

The result port holds twelve quads: a head register that drives the port and
a queue of eleven behind it. A quad is assembled in the queue's tail slot and
moves to the head register when that is free, in the cycle of its second half
if nothing is ahead of it. Twelve quads let the lanes keep running through a
result-port stall of twelve cycles.

The other ``TRF_DEPTH`` - 2 entries can hold quads that wait for fills without
slowing hits. Under periodic stalls at the result port of up to twelve cycles,
the lanes never wait for a credit, so hits beside ``TRF_DEPTH`` - 2 waiting
quads come back at the rate of hits beside none. When a longer stall fills
the result port, both entries that carry hits hold finished passes without a
credit, no new pass is admitted until the port takes a quad, and the lanes
idle up to two cycles more after the stall than beside no waiting quads,
where the spare entries hold queued jobs that cover the gap.

A bilinear or point quad that waits holds one entry, and so does a trilinear
quad whose pass two waits, because pass one's job runs and frees its entry. A
trilinear quad whose pass one waits holds two entries once its pass two has
been admitted.

The two passes of a trilinear quad are admitted one after the other, and each
takes one entry when it is admitted, like a bilinear pass. No other new pass
can be admitted between them, so pass two gets the next entry that becomes
free, and it never takes its own pass one's entry. Pass one's four results are
written back by the lanes, and where they go is decided when pass one's job
starts on the lanes:

* If pass two was admitted in an earlier cycle, the results go to pass two's
  entry.
* Otherwise they go to pass one's own entry, which is then kept after its last
  texel read until pass two has loaded them. A pass two admitted in the cycle
  in which its pass one starts therefore finds the results in pass one's
  entry.

Which of the two holds the results is recorded with pass two's entry at its
admission. An entry is known to the lanes by its number and one generation
bit, which repeat once the entry has changed hands twice, so each compare of
a job's partner or stored results is made only while the quad holds that
entry: a kept pass-one entry is not given away before its pass two has loaded
the results, and pass two's entry not before its own job.

Pass two's job joins the lane queue only once pass one's job is in it, so the
lanes always see pass one first. Each lane also keeps its pass-one results in
a two-entry register, one per pixel of the lane. The trilinear lerp takes pass
one from that register when the job that entered the lanes just before pass
two was its own pass one, and pass one's results went to pass two's entry.
Such a pass two needs no stored results, so its entry is given away as early
as a bilinear one, also while it waits at the head of the queue behind its
pass one. Every other pass two, whether it was delayed by a miss, follows
another job, or finds its results in pass one's kept entry, loads the stored
results in one extra lane cycle after both halves have been written. That load
frees a kept pass-one entry.

A write-back can reach pass two's entry after that entry has been given to a
new pass, and the entry can change hands twice before it lands. A write-back
therefore sets the results-written flags only when the entry still has the
generation that pass one's job saw at its start, and only for an occupant whose
own pass one has started with this entry as its target. Its data are harmless,
because a new occupant's own results come from a pass one that starts after the
stale write's pass one, and the lanes keep their order.

``TRF_DEPTH`` is a parameter from 3 to 6 and is set to 4, the depth whose
synthesized cell count is nearest 52,000: 49,720 cells at depth 3, 52,389 at
4, 54,268 at 5 and 57,751 at 6, the eight SRAMs included (runs/r35).

Misses, holds and replays
-------------------------

A window that misses allocates victims in the tag stage, in the same cycle as
the look-up, so the next window already sees the tile as pending. A victim is
a tag that is valid or empty, not pending and held by no TRF entry. The 32
tags form eight groups of four, each with its own round-robin pointer, and TA
registers one candidate from each group. The tag stage masks the allocations
of the cycle before, the held tags and the tags that this window hits. With
every tag valid, the window's misses, in quadrant order, take one group each
from a three-bit group pointer on, and a miss whose group has no usable
candidate takes the group four further on. The group pointer then moves on by
the number of misses, so successive misses take the eight groups in turn, and
with the groups' own pointers all 32 tags, whatever the quadrant or cycle of
each miss. The one-cycle loop holds the compare, the miss rank, the pick and
the tag write. The victim IDs for the request queue are formed for each miss
rank from the candidates and the usable groups, and each quadrant's rank
selects its ID after the stage register. A miss can find no victim in its two
groups while other groups have one; it is then retried when its entry
replays.

While any tag is empty, the group pointer is not used and only empty tags are
taken. A group's pointer reaches its empty tags before its valid ones, so its
candidate is empty whenever the group holds an empty tag. The window's valid
quadrants, in order, are given the groups with an empty candidate, in group
order, one group each. The first valid quadrant therefore always finds an
empty tag, and a quadrant left without one is retried when its entry replays.
No tile is evicted while a tag is empty, so 32 distinct tiles fit. This
assignment is made from registers alone (the candidates, the valid bits, a
registered flag that some tag is empty, and the window's valid quadrants).

A tile that a window hits is read at SA, one cycle after the look-up, and is
not held. The tag stage keeps the tiles of the previous window out of the
victim pick for one cycle, so a tile that was just hit is not evicted by the
window behind it, as the pipeline model requires. Its data would be safe in
any case, because new contents can only be written by a fill, which needs at
least eight cycles from the allocation (L2 request, fill beat, fill
register, bubble, TA, TG, SA).

An entry moves from free to look-up when a pass is admitted, to done when
every needed texel has been served, or to miss at the end of a round with
texels still unserved; a missed entry replays, and a done entry is freed
after its last lane read. A done entry may be given to a new pass early, when
its last lane read is scheduled before the new pass reaches XB. A pass two that
must load stored results, or a pass one kept for its results, is given away
only after its last read has been issued. The entry
records the tiles it waits for in its hold vector from the look-up
on, so none of them can be evicted. When every held tile has its four beats
written, the entry replays ahead of new passes: its stored request runs
through AG1 and AG2 again and only the unserved texels are looked up. A ready
replay, or one already on its way through AG1 and AG2, that finds new passes
in AG1 to MG that cannot be admitted flushes them; the request queue still
holds them and sends them again. A trilinear request whose pass one was
admitted is sent again as its pass two only. The request queue copies the
descriptor when it takes the request, so a pass sent again never reads a
rewritten slot. While an entry has a
miss that found no victim, no new pass is admitted, so the victim it needs is
released by the entries already admitted.

Fill beats are taken into a fill register; the merge stage inserts a bubble
and the beat is written at SA into all eight macros at once.

Cache invalidate
----------------

Release 1.1 adds an invalidate of the whole cache, for a GPU that renders into
a texture and then samples it. Writing ``CONTROL`` bit 1 as 1 drops every tile,
so that every later look-up misses and refetches from the L2. It is made only
while the unit is idle, which keeps it out of every rule above: no tile is
pending, held or being read, no fill is outstanding and no tile request is
queued, so no eviction, fill or replay can meet it.

The register block already keeps the ``busy`` flag of the STATUS register, the
OR of every unit's busy signal registered once. In the cycle in which the core
acts on a ``CONTROL`` write with bit 1 set, it refuses the write if that flag is
set, that is if the unit was busy in the cycle before. The argument rests on
one invariant: every pending or held tile, queued tile request, held fill beat
and look-up belongs to a quad that has been accepted and not returned, and a
beat that no tile awaits is dropped as it is taken and never fills the fill
register. A clear flag therefore means that no tile is pending or held and no
fill or look-up is on its way. A refused write has no
effect at all, its bit 0 included, and ends with ``apb_pslverr``. An accepted
write sets a one-cycle invalidate register, and in the next cycle the tag
array clears all 32 valid bits. An allocation in that cycle would be kept,
because the clear applies to the old valid bits before the allocations of the
cycle are ORed in, but none can occur: a quad accepted in the cycle before the
write was acted on reaches the tag stage five cycles after it. The written
beat flags, addresses and round-robin pointers are left as they are, since a
tile that is not valid is neither hit nor pending, and an allocation clears
its beat flags. A fill beat that arrives for a cleared tile finds no tile
awaiting it, so it is taken and dropped, as before.

The invalidate register, the busy flag and the 32 valid bits are clocked by
the ungated ``clk``, so the clear is written in an idle unit, in which every
activity-gated stage is stopped. The equivalence proof of the ECO netlist
compares each register's clock with that of the synthesized netlist.

The one-cycle loop of the tag stage (compare, pick, tag write) gains no
stage. The clear masks the stored valid bits ahead of the OR with the new
allocations, so in the mapped netlist it widens the last gate before each
valid bit (an AO32 in place of an AO21), which cost the loop 45 ps at SS. The
refusal uses the registered busy flag, so no path from the units' busy
signals reaches the tag array in the same cycle.

The counters keep their meaning. An invalidate changes neither count, and the
look-ups after it count as misses until their tiles are filled again. A core
reset clears the invalidate register with the rest of the core domain.

The invalidate came as an ECO on the routed release 1.0. Its RTL change is a
patch that the build applies to a copy, and the cells it needs are copied into
the routed database, where the invalidate register joins the nearest ungated
leaf of the clock tree. Each copied cone starts from the net of the routed
database that is proved equal and lies fewest gates from a register or port,
so it reads the core reset near its root and not behind its buffers. A
register that the patched synthesis keeps and the release's drops is added
only where a copied cone reads it. It is stitched into one of the shorter scan chains, so
the eight chains still differ by at most one flop (see the integration notes
and runs/).

Data array
----------

Each of the eight SRAMs holds texel pairs of one column-pair parity
((x >> 1) & 1) and one row modulo four, so the macro of texel (x, y) is
2(y mod 4) + ((x >> 1) & 1), its word is {tag slot, y[2], x[2]} and its half is
x[0]. A 3x3 window covers two adjacent pairs and three rows, so it reads
exactly six macros, each at one word, whatever its origin. Clamping and
textures narrower than four texels only make positions share a word. A fill
beat (a 4x4 quarter) writes one word in each of the eight macros.

Area and outline
----------------

.. list-table::
   :header-rows: 1

   * - Item
     - Planned
   * - standard cells
     - about 52,000, 8,500 um2 with scan
   * - SRAMs
     - 8 x 16.72 x 21.6 um = 2,889 um2
   * - core at 46% starting utilization
     - (8,500 + 2,889) / 0.46 = 24,760 um2
   * - core outline at 1.4:1
     - about 186 x 133 um

The planned count is 52,000 standard cells. The sign-off limits give 104,000
cells, which is not a target but the ceiling from which the size check allows
at most 1.5 times, set at twice the estimate because synthesis settings alone
move the count by half. The design is sized to the estimate through
``TRF_DEPTH``.

The outline is fixed at RTL freeze from the synthesized area of the frozen
RTL. The figures of the current netlist are in runs/.

Floorplan
---------

Data flows west to east along the north half of the die and back west along
the south half. Address generation and the merge stage sit in the northwest
beside the request pins on the west edge. The eight SRAMs stand in two
columns of four against the south core edge in the middle of the die, 1.08 um
apart within a column, so the router reaches the pins at the bottom edge of
each upper macro. Their
pins are all on one edge, so the west column is mirrored and both columns face
a central channel, which holds the capture registers and the crossbar. The
SRAM block is about 90 um tall with its halos, which leaves a strip of about
40 um above it for the tile-address stage, the tag array, the L2 request queue
and the fill register, under the L2 pins on the north edge. The TRF is an
exclusive region west of the SRAM block, the two lanes sit west of it, and the
result pins are in the south half of the west edge. The APB slave and both
reset synchronizers sit in the southeast beside the APB pins, the scan pins
and the clock pin.

Clock tree
----------

``clk`` enters at the southeast corner. The flops farthest from it, in the
northwest, are about 290 um of wire away. The insertion budget is about
160 ps of trunk, 35 ps of root buffer, 70 ps of clock gate and 90 ps of leaf
buffers and wire, which is 355 ps in LVT against the 350 ps limit, so clock
buffers and gates are SLVT, bringing it near 300 ps. The trunk runs on M6
(south) and M7 (north) at 0.16 um width with double spacing, because these
layers allow no width between 0.032 and 0.16 um. Skew is held within
80 ps. SRAM clock pins hang on the register tree, not on a separate macro
tree. Each macro's clock buffer stands beside its pin and is fed from the
branch of the nearest ungated leaf, at the level where the macro's clock comes
no later than the mean clock of the registers that drive its inputs, so that
skew adds nothing to the padding for its 50 ps hold time. In ``shift`` both
clocks are pulsed in phase, and the ``apb_pclk`` tree is far shallower than
that of ``clk``, so a line of buffers between the ``apb_pclk`` pin and its root
brings its mean arrival to that of ``clk``.

The port budgets count from the mean clock arrival of the registers on port
paths, the last flops of the scan chains among them, and each of these must
lie within 5% of the period of that mean. Once the tree is built and the
chains are ordered by leaf, a port register whose estimated clock lies more
than 2.5% of the period from the mean is moved to the ungated leaf within
30 um whose sinks' mean clock is nearest it. The other half of the bar is
left for extraction.

Power grid
----------

M1 and M2 carry the cell rails. M5 straps cross the SRAMs to reach their M4
supply pins. An M8 and M9 mesh feeds the block, and its M9 straps are the
block's supply pins. Static IR drop is held under 3% per rail with each SRAM
taken at 3 mW. At the GPU top the drop of the top's own grid adds to the
block's, so the top's share of the 3% must be agreed at integration (see the
integration notes).

Scan and clock gating
---------------------

Every flop but those of the reset synchronizers is a scan flop. Eight chains
are stitched by location after global placement and differ in length by at
most one flop. Once the clock tree is built, the flops under each clock gate
or in each tile are ordered again by clock leaf, so that a shift seldom crosses
between leaves. The ``apb_pclk`` flops form the head of chain 7, followed by a
lockup latch. No chain ends on a synchronizer's first stage.

Clock gates (``tex_clock_gate``) enable every pipeline stage, each TRF entry
and slot group, the descriptors and the capture registers, with ``scan_en`` on
their test input. Tag addresses use flop enables, to keep the gate enable off
the tag stage's one-cycle loop.

1200 MHz grade
--------------

Release 1.2 adds a speed grade for the GPU's memory bin whose L2 runs at
1200 MHz. It has the function of release 1.1, the same outline, pins, pin
order and SRAMs, and its own base layout closed at 0.833 ns. Its scan chains
keep their number, ports and balance within one flop, and chain 7 keeps its
``apb_pclk`` head and lockup latch, but their order follows the grade's own
placement, so the grade has its own scan netlist and chain file.
Release 1.1 stays the part for the 1066 MHz bin. The grade's settings are in
``flow/grade_1200.tcl`` and its period and port budgets in
``constraints/grade_1200.tcl``, which its functional constraints read. It is
built in ``build/g1200/`` from a copy of the RTL with the invalidate patch.

Budgets at 833 ps
~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Item
     - 1066 MHz
     - 1200 MHz
   * - ``clk`` period
     - 938 ps
     - 833 ps
   * - setup and hold uncertainty, OCV
     - 28 and 10 ps, 5% on cells and nets, 10% on the SRAM's arcs
     - the same
   * - shader-core ports, in and out, from the mean clock arrival
     - 375 ps (40%)
     - 333 ps (40%), leaving 472 ps inside less uncertainty
   * - L2 ports, in and out
     - 470 ps (50%)
     - 417 ps (50%), leaving 388 ps inside less uncertainty
   * - APB ports and ``apb_pclk``
     - 2.5 of 5 ns
     - the same, 6.0 core clocks per APB clock instead of 5.3
   * - crossings and raw resets, bounded to one core period
     - 938 ps
     - 833 ps
   * - SRAM read, clock to ``rd_out`` (estimate, typical view only)
     - 218 ps typical, 240 ps with derate
     - the same, which leaves 565 ps less the capture flop's setup to the
       capture registers beside the macros
   * - SRAM input setup and hold (estimate, typical view only)
     - 50 ps, not derated, since the derate acts on delays and not on checks
     - the same
   * - clock insertion and skew
     - at most 350 ps and 80 ps
     - the same
   * - ``shift``
     - 10 ns, 4 ns port budgets
     - the same

Release 1.1 at 833 ps
~~~~~~~~~~~~~~~~~~~~~

The routed database of release 1.1 (run r22) was timed with the grade's
constraints at SS with its extracted parasitics and no change to the layout
(``scripts/path_classes.tcl``, run g0 in runs/). Setup fails by at most
35.0 ps at 512 endpoints (TNS -7,676.8 ps). Hold does not depend on the
period and is unchanged. Every port budget is met: shader-core inputs
+28.1 ps and outputs +82.9 ps, L2 inputs +21.4 ps and outputs +32.7 ps.

.. list-table::
   :header-rows: 1

   * - Path class
     - Endpoints
     - WNS (ps)
     - TNS (ps)
     - Planned fix
   * - filter lane stages (fractions into the horizontal and vertical lerps)
     - 61
     - -35.0
     - -1,124.3
     - SLVT and sizing on the lerps' adders
   * - tile address to tag array (compare and hit into the valid bits)
     - 18
     - -34.8
     - -210.7
     - SLVT on the compare tree, the tag array kept beside the tile-address stage
   * - merge to tile address (window level into the tile address)
     - 86
     - -33.8
     - -1,501.7
     - repeaters and sizing on the wires from the northwest, timing-driven
       placement at 833 ps
   * - lanes to result port (lerp results into five result slots)
     - 271
     - -33.4
     - -4,031.3
     - buffering of each lane bit's fan-out to the slots, SLVT
   * - address generation (level, window, queue)
     - 17
     - -33.2
     - -228.0
     - sizing
   * - entry control and lane scheduler
     - 26
     - -28.7
     - -387.5
     - sizing
   * - tag array to lane scheduler
     - 24
     - -18.3
     - -142.2
     - sizing
   * - L2 queue count, APB registers
     - 9
     - -9.1
     - -51.6
     - sizing

No path through the SRAMs or the register file fails. The worst miss is 4%
of the period, so no RTL change is planned: the grade is synthesized,
placed and repaired at 833 ps from the start, and the repair takes SLVT cells
where they gain slack. Release 1.1 has 5.9% SLVT cells against the limit of
32%. Each SLVT cell shortens the hold paths through it, so more hold buffers
are expected at FF, against the limit of 8% of the cell area (4.25% in
release 1.1). The clock tree keeps its structure, insertion near 300 ps and
skew well inside 80 ps. An RTL change would come only where the grade's own
reports show a path that no layout fix closes, and it would keep the 18-cycle
hit latency and the rates of 2 and 4 cycles a quad.

IR drop
~~~~~~~

Three layout changes for the drop's peak at the TRF fence's northeast corner
(run r20) are switched on in the grade and not in release 1.1, whose layout
is frozen:

* each TRF clock gate is moved to the middle of the flops that it clocks
  before legalization, which spreads the 100 gates along the fence instead of
  80 of them in its northeast corner,
* four rows along the fence's north and east edges are blocked to cells, so
  the tree's buffers are not legalized against the fence,
* an M7 supply pair stands just west of the west SRAM column's halo, where
  the core M6 straps end, so the strip beside the column is fed from both
  sides.

Each change is switched off in turn with ``GRADE_WITHOUT`` to measure what it
brings. The sign-off cannot compute the drop with the present limits, so the
project's own ``make power_ir`` measures it (run r27).
