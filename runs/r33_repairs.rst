r33: three repairs of the RTL, TRF_DEPTH 4, and the sign-off with power and IR drop
===================================================================================

Three faults of release 1.1's function were mended in rtl/, and each has a
bench run that failed before the mend and passes after it. The mends moved
the cell count, so ``TRF_DEPTH`` was set again to the depth nearest the
estimate, 4. All three layouts were built again from commit a56be79
(release 1.0 by the flow, release 1.1 by the invalidate ECO on its routed
database, the grade by its own flow), and releases 1.1 and 1.2 were signed
off side by side with seven jobs each. The locked limits now take each SRAM
at its own Liberty power, so the sign-off computed power and static IR drop
on every layout for the first time.

Faults and mends
----------------

Trilinear pass two (lane scheduler). A pass two that was loaded into the
stage in the same cycle as another quad's pass one started unbound took that
pass one for its own, because the load recognised its pass one by entry
number and one generation bit, which repeat once an entry has changed hands
twice. It loaded the other quad's results and marked their entry taken, which
freed it before its own pass two, and the unit stopped. The term is removed:
where a pass two's results lie is decided at its admission only. The
stored-results check, the forward from the lanes and the taken mark now also
compare the generation, each only while the quad holds the entry.

Victim pick (tag array). A miss could take a victim only in the two groups
that the look-up rotation gave its quadrant, and the rotation moved on every
look-up, so misses that always met an even rotation filled groups 0, 2, 4
and 6 only. A first mend took only empty candidates from the pair while any
tag was empty. The grade's trial sign-off then stopped in the bench's
invalidate traffic (watchdog, four quads in flight): entries that replay in
turn meet the rotation at one parity, and their pairs never reach the
groups of the other parity that hold the last empty tags. The mend that
stands gives the window's valid quadrants, in order, the groups with an
empty candidate, in group order, while any tag is empty, so the first valid
quadrant always finds one. The flag that some tag is empty is a register
that follows the valid bits a cycle late. With the 32-input AND in the tag
loop the invalidate ECO's functional compare ran past its 1,800 s budget on
8,019 points; registered from the next valid bits, the flag's cone missed
setup by 85.6 ps in the ECO layout, where copied cones are placed as they
come; registered from the valid bits, it has the same cone in both
netlists, and the compare took 37 s.

Hits beside waiting quads (result port). After a stall of six cycles or more
both entries that carry hits held finished passes without a result-port
credit, and the lanes idled two cycles more in each stall window than beside
no waiting quads. The result port now holds twelve quads, a head register on
the port and a queue of eleven behind it, so the lanes run through a stall of
twelve cycles. A five-quad shift queue grown to twelve cost 2,725 cells and
shifted every slot on each result; the head register and queue cost 693.

Bench runs on the RTL before and after (four-state simulator, 0.938 ns):

.. list-table::
   :header-rows: 1

   * - Run
     - Before (commit ce53ecc)
     - After (commit a56be79)
   * - ``trilinear_reuse`` (rides on ``review``)
     - 14 errors: wrong colours (pixel 0 expected 7f406538 got edf0f118)
       and two stops with no tile request outstanding
     - passes
   * - ``cache_capacity`` (rides on ``hazards``)
     - the second round requests 32 of 32 tiles again, 8 of 32 with
       quads over up to four tiles
     - passes, no tile requested in the second round
   * - ``stall_capacity``, 120 quads, stalls of 6 in 24
     - 274 cycles alone, 298 beside three waiting quads (depth 5)
     - 253 alone and beside two waiting quads (depth 4)
   * - ``stall_capacity``, 120 quads, stalls of 8 in 32
     - 285 alone, 305 beside three waiting quads
     - 253 alone and beside two waiting quads
   * - ``edges +also=invalidate_traffic`` in the compiled simulator,
       random starts 1 to 30
     - with the first victim mend: stops at starts 1, 3 and 8 (0.833 ns)
       and 3, 4 and 5 (0.938 ns)
     - passes at both periods

The stall run now rides on the sign-off's survivors run.

TRF depth
---------

Synthesis of the RTL of commit a56be79 at 938 ps, cells including the
eight SRAMs:

.. list-table::
   :header-rows: 1

   * - ``TRF_DEPTH``
     - 3
     - 4
     - 5
     - 6
   * - cells
     - 49,478
     - 52,177
     - 54,385
     - 57,463

Depth 4 is nearest the 52,000 estimate. Before the repairs depth 4 gave
51,029 and depth 5 53,332, so depth 4 was already the nearer one. At depth 4
the workload keeps 2.0 cycles a bilinear quad, 4.0 a trilinear quad and an
18-cycle hit latency. The bench's waiting-quad cases placed three waiting
quads, which at depth 4 leave one entry for hits; they now take the depth
from the ports and place ``TRF_DEPTH`` - 2, as the plan gives, and still fail
with ``TRF_DEPTH`` - 1.

Testbench faults
----------------

The two faults that the pending list gave for the grade's gate simulation
are mended in the testbench. ``off_clock_edge()`` measures the half period
between the last two clock edges and keeps a reset edge off them, so it no
longer drifts onto ``clk`` at 0.833 ns. The invalidate traffic check decides
each rewritten tile from the order of its first L2 request against the quad
and tries only the tiles left open, with no limit at which it gives up. A copy
without the tag array's clear still fails it in 40 of 40 runs.

Layouts
-------

Release 1.0's floorplan placed its pins with the pin placer, which moved
959 of them for the repaired netlist, so the grade's frozen check failed on
pins and pin order. Every layout now places the pins from
flow/release_pins.tcl, the file taken from release 1.0's first floorplan.
Release 1.0's tree hung an SRAM clock 82.1 ps before the latest register
clock, and the grade's bound of 40 ps on how early a macro's clock may be
hung now applies to it too.

The project's own checks on the three layouts of commit a56be79:

::

   CLOCK TREE PASS: insertion delay 319.9 ps (at most 350), skew 73.5 ps (at most 80), slow corner
   TRF TIMING PASS: worst setup slack of writes 169.8 ps, reads 566.9 ps, slow corner
   CELLS PASS: SLVT 8.5% of cells (at most 32%), hold buffers 4.78% of cell area (under 8%, 5875 named hold*)
   CLOCK TREE PASS: insertion delay 320.0 ps (at most 350), skew 73.6 ps (at most 80), slow corner
   TRF TIMING PASS: worst setup slack of writes 169.8 ps, reads 566.9 ps, slow corner
   CELLS PASS: SLVT 8.5% of cells (at most 32%), hold buffers 4.78% of cell area (under 8%, 5881 named hold*)
   CLOCK TREE PASS: insertion delay 312.4 ps (at most 350), skew 63.0 ps (at most 80), slow corner
   TRF TIMING PASS: worst setup slack of writes 152.7 ps, reads 397.1 ps, slow corner
   CELLS PASS: SLVT 15.8% of cells (at most 32%), hold buffers 4.69% of cell area (under 8%, 5752 named hold*)

(release 1.0's base layout, the ECO and the grade). The ECO copied 176 cone
cells and four flops, added 187 cells, removed 134 and rerouted 477 nets,
with no cell moved; ``make eco_frozen_check`` confirms that the sign-off's
frozen exceptions name those cells, and it failed on the list of the
previous ECO.

Sign-offs
---------

The ECO's sign-off (seven jobs) ended::

   SIGNOFF FAIL genista_tex-eco (not signed off): 25 passed; failed: equiv, rtl, slack, clocks, faults, record; not applicable: antenna, rebuilt, levels

.. list-table::
   :header-rows: 1

   * - Check
     - Item and figure
   * - slack
     - setup at SS -134.0 ps, u_core_reset.stage2 to the enable of
       u_hit_gate (51 endpoints); output -53.9 ps to sc_res_valid
   * - equiv, rtl
     - the next states of stage_in_window[19], [35] and [50], which the ECO
       added as new flops, differ from the patched synthesis and RTL
   * - clocks
     - port register sa_we[7] 52.4 ps after the mean arrival (bar 46.9 ps)
   * - faults
     - invalidate_without_clear: its patch no longer applied to the
       regenerated invalidate patch (mended since, not run again);
       equivalence_inverted_output: the command reported a difference
       without the fault too, in the sign-off's copy only
   * - record
     - the figures differ from those recorded from r29
   * - power, ir
     - pass: 44.2 mW, IR drop 1.85%

Every other check passed: bench 16 of 16, gatesim 24 of 24, mutants, DRC,
LVS, routing, frozen 7 of 7, goals 9 of 9. ``make port_slack`` on the ECO
layout agrees: output slack -52.1 ps at ``sc_res_valid`` and -5.7 ps at
``l2_fill_ready``, func mode at SS. The base layout carries the same
outputs, and its sign-off was stopped before its slack check, so whether the
output misses come from the base layout was not settled. Each failing item
stands in signoff/pending with its figure and cause.

The grade's sign-off (seven jobs, beside the ECO's) ended::

   SIGNOFF FAIL genista_tex-1200 (not signed off): 29 passed; failed: clocks, record; not applicable: antenna, rebuilt, levels

Setup +35.0 ps at SS, hold +9.0 ps at FF, power 49.6 mW with the SRAMs at
27.0 mW, IR drop 1.92% and 1.82%, bench 16 of 16, gate simulation 24 of
24 (the two testbench faults of r30 are gone), faults 13 of 13, frozen 4 of
4. The clocks check failed on port skew: 8 of 1,435 port registers over the
41.65 ps bar, the worst ``u_front.u_queue.tail[0]`` at 45.3 ps. The record
bar failed on the workload window, setup slack and the new power figure.
Both stand in signoff/pending. The timing audit at SS took 70 minutes
against 23 for the ECO layout.

A probe of the patched bench in the compiled simulator, built as the
sign-off builds it, ran ``edges +also=invalidate_traffic`` from random
starts 1 to 20 at each period on the RTL of a56be79. Start 12 at 0.833 ns
failed with one wrong colour::

   BENCH FAIL: invalidate_traffic at 24151.4 ns cycle 28959: pixel 0 expected 928e9a85 got ada6b0a0 (tag ae slot 3 filter 2 level 0 lod 84 ...)

The other 39 passed, and so did 20 starts each of the core-reset, hazards
and trilinear runs. Whether the bench's judgement of rewritten tiles or the
RTL is at fault was not settled.

What was not run
----------------

Release 1.0's own sign-off (stopped when memory ran out with four sign-offs
running at once), ``make sync_mtbf`` and its bad inputs on the new layouts,
the hand-off views' read-back, and ``--release`` on any configuration.
