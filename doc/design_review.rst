Design review
=============

The plan was reviewed before design work by reviewers who had only the
requirements and the plan. Each finding below has the failing case they
worked through, its severity, the fix now in the plan, and the test or run
that covers it. The last column says whether that test or run exists and what
it gave; see runs/ for the figures.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 28 18 12

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - R1
     - Replay deadlock: four missing bilinear quads fill all four entries,
       quad 5 waits at MG, quads 6 to 8 fill AG1, AG2 and IN, and the first
       replay needs AG1 and AG2. The no-victim rule deadlocks the same way.
     - serious
     - IN keeps each request until MG admits it; a ready replay flushes
       unadmitted passes from AG1 to MG, which are sent again later.
     - pipeline model (deadlock); bench ``test=review`` (cold texture, depth
       many missing quads, a stream behind them)
     - passes: pipeline model, bench review run
   * - R2
     - A clock gate blocks the synchronous reset: a tag allocated before a
       core reset stays pending after it, and gated control flops stay
       unknown after power-up.
     - serious
     - The synchronized reset is ORed into every gate enable that clocks
       resettable state.
     - bench ``test=resets`` (core reset with fills outstanding, then the
       same tiles); four-state simulation after reset
     - passes: bench resets run, four-state reset check on the RTL
   * - R3
     - Repeat seam: 64-wide repeat level, u from 63.3 to 63.8; wrapped
       columns 63 and 0 span 64, the pixel-anchored window never holds
       column 0 and the pass never ends.
     - serious
     - Windows are formed on unwrapped coordinates; each position is wrapped
       afterwards.
     - bench ``test=edges`` (seams and clamped edges on sizes 1, 2, 4, 16 and
       1024) and ``test=review``
     - passes: bench edges and review runs
   * - R4
     - Trilinear pass two runs ahead of pass one: pass one misses, pass two
       hits, reaches the lanes and lerps with a stale result.
     - serious
     - Both entries are given when pass one is admitted; pass two's lane
       reads wait until pass one's results are written.
     - pipeline model; bench ``test=review`` (pass one missing and pass two
       hitting, and the reverse)
     - passes: model, bench review run
   * - R5
     - Two 128-bit read ports cannot carry trilinear at one quad every four
       cycles if pass two reads its texels and pass one's results.
     - serious
     - Each lane keeps its pixels in both passes and forwards pass-one
       results through a two-deep register; only a delayed pass two reads
       the stored results, in one extra cycle.
     - bench figure ``trilinear_cycles_per_quad`` (goal at most 4)
     - met: 4.0 cycles (r09)
   * - R6
     - The one-cycle tag stage does not fit 0.938 ns: compare, miss rank and
       a round-robin search for four victims reach about 1,015 ps at SS.
     - serious
     - TA registers eight round-robin candidates. TG masks the last cycle's
       allocations and gives the window's misses, by rank, the groups that
       follow a pointer moved past every miss, so misses in any quadrant
       take all 32 tags in turn. Tags use flop enables.
     - placed timing at SS of the tag-stage paths
     - met: setup slack +27.4 ps over all paths in the whole sign-off (r09)
   * - R7
     - The latency budget was overstated: a four-window hitting quad returns
       in 17 cycles, so three added stages would reach 20.
     - serious
     - At most one stage may be added for wire.
     - bench figure ``hit_latency_cycles`` (goal at most 18)
     - met: 18 cycles (r09)
   * - R8
     - An APB write both takes effect and returns PSLVERR across a short
       core reset, and a stale acknowledge ends the next transfer early.
     - moderate
     - The core's request detector leaves reset as "already seen"; the reset
       flag is stretched to three ``apb_pclk`` periods; the APB side raises a
       request only after seeing the acknowledge low.
     - message model; bench ``test=resets``
     - passes: model, bench resets run
   * - R9
     - A descriptor rewrite reaches quads already accepted: a replay mixes
       two textures, or a quad sees a torn descriptor.
     - moderate
     - A descriptor takes effect whole on its upper word; the decoded
       descriptor travels with the pass and is stored for replays.
     - bench ``test=review`` (rewrite while a quad on that slot waits for a
       fill)
     - passes: bench review run
   * - R10
     - A tile that a waiting pass found pending is evicted before the pass's
       hold takes effect.
     - moderate
     - The tag stage writes the hold bits in the cycle of the look-up.
     - pipeline model (no held or pending tile evicted)
     - passes: model
   * - R11
     - Pass two sampled a quarter texel off with integer texel centres.
     - moderate
     - Texel centres at half-integers; pass two at u/2.
     - reference model cases with hand-computed trilinear results
     - passes: reference model unit tests
   * - R12
     - A strip of about 20 um above centred SRAM columns cannot hold the tag
       array, fill register and L2 queue.
     - moderate
     - The SRAM block sits against the south core edge, leaving about 40 um.
     - floorplan picture and placed utilization
     - picture in runs/; the strip was not measured on its own
   * - R13
     - Clock insertion to the northwest flops is about 355 ps in LVT against
       350 ps.
     - moderate
     - SLVT clock buffers and gates; insertion budgeted per segment.
     - clock tree run and the insertion and skew script
     - met: 275.9 ps insertion, 32.8 ps skew at SS (r09)
   * - R14
     - Ready stays high on the edge that applies an asynchronous reset, so a
       handshake completes in reset.
     - minor
     - Valid and ready outputs are ANDed with the synchronized reset.
     - bench ``test=resets``
     - passes: bench resets run
   * - R15
     - The TRF entry cost left out the stored request (about 1,000 bits an
       entry).
     - minor
     - Estimate corrected; counted at the first synthesis.
     - first synthesis cell count by unit
     - counted at the first synthesis (r01)

Second reading of the plan
--------------------------

A second reading of the plan against the requirements, after the RTL was
written, gave five more cases. Each held against the text of the plan, and
each was already handled by the design as built. The bench cases run on the
frozen RTL and fail on a stand-in RTL that carries the matching fault.

.. list-table::
   :header-rows: 1
   :widths: 4 30 28 22 12

   * - #
     - Failing case
     - Design as built
     - Covered by
     - Status
   * - R16
     - Trilinear quad T1 misses in pass one, T2's pass one hits, T1's
       replayed pass one reaches the lanes before T2's pass two. If any
       pass two that was not delayed by a miss took pass one from the lane
       register, T2 would blend with T1's results.
     - The lane register is used only when the pass just before in the
       lanes was the same quad's pass one, matched by entry and generation.
       Every other pass two loads its stored results from the entry that
       its admission recorded. An entry number with its one generation bit
       repeats once the entry has changed hands twice, so each such compare
       is made only while the quad holds the entry.
     - bench ``test=hazards`` case 1 (150 trials, 5 in exactly that order);
       bench ``test=review +also=trilinear_reuse`` (trilinear traffic from
       few slots with a slow L2 and a held result port, in which entries
       change hands twice while a pass two waits for a fill)
     - passes
   * - R17
     - The descriptor is read in AG1, so a quad waiting in IN, a flushed
       quad sent again, or a trilinear quad whose passes straddle a write
       samples a rewritten descriptor.
     - The request queue copies the descriptor in the cycle it accepts
       the request and hands that copy to both passes and to any pass sent
       again.
     - bench ``test=hazards`` case 2 (full queue, flushes, writes between
       passes)
     - passes
   * - R18
     - A short core reset ends before the APB side sees the reset flag. The
       core acts on the request, but the APB side withdraws it as
       unacknowledged and returns PSLVERR.
     - The APB side never withdraws a request. The core answers every
       request, in reset too, and decides in one cycle whether it acts,
       returning that decision as the error bit.
     - bench ``test=hazards`` case 3 (224 short and 27 long resets swept
       across a write)
     - passes
   * - R19
     - The plan does not say whether a core reset clears the descriptors
       and counters, so the first quad after a reset and the PSLVERR rule
       have two readings.
     - The interface page settles it: a core reset clears every descriptor,
       the staged low words and both counters, and software must program
       the descriptors again. The acknowledge has no reset.
     - bench ``test=hazards`` case 4; bench ``test=resets``
     - passes
   * - R20
     - Port budgets counted from the clock pin leave about 140 ps for an
       L2 output once the 300 ps insertion delay is added, and inputs with
       a zero minimum delay need hold repair of about the insertion delay.
     - Every port budget counts from the mean clock arrival at the
       registers, with the propagated tree. Input hold repair is inside the
       hold-buffer budget.
     - whole sign-off timing at SS and FF on the final layout; cell report
       of hold buffers on input-port paths
     - met: see runs/r12

Register-file entry rules
-------------------------

The entry rules were changed so that pass two takes its entry at its own
admission and pass one's results go where pass two's admission allows. The
changed plan was read against the requirements by a reviewer who had only
those two documents, and gave six cases. Each fix is in the plan and in the
RTL, and the bench runs below pass on it at ``TRF_DEPTH`` 3, 4, 5 and 6.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 28 18 12

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - R21
     - A pass one keeps its results because its pass two is held back by a
       no-victim miss. Pass two is admitted later and reaches the lanes
       right behind pass one, takes pass one from the lane register and
       never loads, so the kept entry is never freed.
     - serious
     - The lane register serves pass two only when pass one's results went
       to pass two's entry. A pass two whose results are in pass one's kept
       entry always loads them, and the load frees that entry.
     - pipeline model; bench ``test=review`` and ``test=random`` at depths
       3 to 6
     - passes
   * - R22
     - Pass one's job starts in the cycle in which its pass two is admitted,
       possibly into pass one's own entry. Two readings give either stale
       flags for pass two or a kept entry that is also handed out.
     - serious
     - The start reads pass two's admission from registered state, so a
       pass two admitted in that cycle finds the results in pass one's kept
       entry. Pass two never takes its own pass one's entry.
     - pipeline model (same-cycle case); bench ``test=capacity`` and
       ``test=random``
     - passes
   * - R23
     - A pass two that is done before its pass one reaches the head of the
       lane queue and waits for results whose pass one is behind it.
     - serious
     - Pass two's job joins the queue only once pass one's job is in it.
     - pipeline model; bench ``test=hazards`` case 1
     - passes
   * - R24
     - "The head of the queue in the cycle in which the staged job is sure
       to start" read as the cycle before the start lets a loading pass two
       delay the head past a new pass's XB write.
     - moderate
     - The plan names the cycle in which the staged job starts, and says
       that a read in the cycle of an XB write sees the old texels.
     - bench ``test=survivors`` and ``test=capacity``
     - passes
   * - R25
     - A trilinear quad whose pass one waits for a fill holds two entries,
       so ``TRF_DEPTH`` - 2 such quads leave one entry for hits.
     - moderate
     - The plan states the capacity in entries: a waiting trilinear quad
       whose pass one waits counts twice, any other waiting quad once.
     - bench ``test=capacity`` (a trilinear quad with a waiting pass one
       beside a bilinear one)
     - listed limit
   * - R26
     - If pass two recognised its pass one by the quad tag, a repeated tag
       would let it blend with another quad's results.
     - minor
     - Pass two recognises its pass one by entry and generation.
     - bench ``test=hazards`` case 1
     - passes

Cache invalidate
----------------

The invalidate of release 1.1 changed the architecture, so its rule and the
changed plan went to a reviewer who had only the requirements and the plan.
The findings and their fixes are below, numbered on from the first review.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 28 18 12

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - R27
     - An idle unit has its activity-gated stages stopped. If the invalidate
       register or the valid bits sat behind such a gate, an accepted write
       would end without error and clear nothing, and a later quad would hit
       a stale tile.
     - serious
     - The plan states that the invalidate register, the busy flag and the
       valid bits are clocked by the ungated ``clk``, and that the ECO joins
       the new register to an ungated leaf.
     - equivalence of the ECO netlist, which compares each register's clock;
       bench ``invalidate_idle``
     - passes: equivalence (r21), bench on the patched copy; fails on a copy without the clear
   * - R28
     - "Every later quad misses on every tile that was present" is wrong for
       a second quad on a refetched tile, which finds it pending or present.
     - moderate
     - The interface says the first look-up of each tile misses and
       refetches, and later look-ups count as usual.
     - bench ``invalidate_idle``
     - passes
   * - R29
     - An invalidate in the first APB cycle after a core reset ends while the
       APB side still sees the core in reset, so it ends at once with
       ``apb_pslverr``, not accepted as the row said.
     - moderate
     - The row now gives both phases: refused at once while the core is
       seen in reset, then judged by ``STATUS.busy``.
     - bench ``invalidate_after_reset``
     - passes
   * - R30
     - A stray fill beat held in the fill register in the cycle before would
       make the unit busy, against the row that says the write is accepted.
     - moderate
     - No fix to the rule: a beat that no tile awaits is dropped as it is
       taken and never fills the register. The interface now says so.
     - bench ``invalidate_same_cycle`` (beats with no request outstanding
       around the acting cycle)
     - passes
   * - R31
     - The cycle in which the core acts on the write is not visible at any
       port, so a quad accepted during the APB transfer has no stated
       outcome.
     - moderate
     - The interface states that the order is free for quads accepted while
       the write is in flight, and gives the busy flag's timing exactly.
     - bench ``invalidate_same_cycle`` and ``invalidate_traffic``
     - passes
   * - R32
     - Adding the register to a longer chain leaves chains two flops apart.
     - minor
     - The register is stitched into one of the shorter chains.
     - ``make scan_shift`` and the floorplan check on the ECO layout
     - passes (r21)
   * - R33
     - A write abandoned by an APB reset has an unknown effect, and the
       software sequence did not say to repeat it.
     - minor
     - The sequence repeats such a write; a repeated invalidate is
       harmless. The ID register is not changed, because the ECO keeps every
       register but the invalidate path, and the integrator knows the
       release it places.
     - bench ``invalidate_apb_reset``
     - passes
   * - R34
     - Release 1.0 ignored bit 1, so a driver that wrote 0xFFFF_FFFF to
       clear the counters now also invalidates, and is refused while busy.
     - minor
     - The interface requires bits 2 to 31 to be written as 0 and states
       the change.
     - bench ``test=registers`` on the patched copy
     - passes
   * - R35
     - The plan and the interface named the busy flag's cycle differently,
       and the safety argument's invariant was not stated.
     - minor
     - Both documents refer to the registered flag as read in the acting
       cycle, and the plan states the invariant.
     - protocol models (invalidate model, message model)
     - passes, no error found
   * - R36
     - Found by the testbench of release 1.1, not by the review: an APB
       reset 0.31 ns after the setup edge of a write, before any ``clk``
       edge, still let the core act on it, against the rule that a transfer
       the core had not acted on is never acted on. The APB slave and the
       crossing are those of release 1.0.
     - moderate
     - The interface states that the core may act once on an abandoned
       transfer and that software treats its effect as unknown. The RTL is
       unchanged.
     - bench ``invalidate_apb_reset`` (order and consistency of the
       outcomes, not the window)
     - listed weakness

1200 MHz grade
--------------

The grade's plan (the plan's section on the 1200 MHz grade, with its budgets
and the path classes of release 1.1 at 833 ps) was reviewed before its
layout by a reviewer who had only the requirements, the plan, the interface
page, the locked limits and the constraints. The reviewer set out to break
the grade's budgets at the ports, hold at FF, IR drop and power, the shift
mode and the APB crossing. Figures in the failing cases are the reviewer's
estimates from the kit's Liberty files unless a run is named.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 28 18 12

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - G1
     - The sign-off wants every port register within 5% of the period of
       the mean clock arrival, 41.7 ps at 833 ps against 46.9 ps at 938 ps,
       while the plan only bounds skew to 80 ps. A register 42 ps early
       would fail, and one clocked late needs more hold padding at FF on
       each of the 714 input bits, whose minimum delay is 0.
     - moderate
     - No change to the tree's structure. The tree builder's skew target
       stays at 60 ps and the macro clocks are bounded (G12). After the
       tree, a port register (the last flop of each scan chain among them)
       whose estimated clock lies more than 2.5% of the period from the
       mean moves to a nearby ungated leaf nearer it. The sign-off's clock
       check judges the port registers at every corner.
     - sign-off ``clocks`` on every layout
     - passes on all three layouts, 0 of 1,435 port registers over (r34); failed on the grade in r33 before the step
   * - G2
     - What the GPU top must meet at 833 ps is not written down. The top's
       share shrinks by 42 ps on shader-core paths and 53 ps on L2 paths,
       and includes wire that does not scale with the clock. The L2 outputs
       passed by only +32.7 ps on release 1.1's layout at 833 ps (r23), so
       about 30 fF of unbuffered wire at the top would use that up.
     - moderate
     - The integration notes give the grade's port budgets, its clock
       arrivals and the slack of each interface from the grade's own
       Liberty views, and say that release 1.1's views do not serve the
       1200 MHz bin.
     - ``make views_readback GRADE=1200``
     - passes (r27), figures in the integration notes
   * - G3
     - Nothing in the plan holds the 32% SLVT limit, and each hold buffer
       costs about 1.8 times its FF delay at SS, so hold padding on a
       shared segment behind an L2 input (+21.4 ps of setup at 833 ps on
       release 1.1) could break setup again.
     - moderate
     - The project's own cell check bounds the SLVT share and the hold
       buffers' area on the grade's routed netlist, and the flow repairs
       hold with setup timed at SS in the same session.
     - ``make final_checks GRADE=1200``; sign-off setup and hold slack
     - passes, SLVT 16.4%, hold buffers 4.38%, setup +57.3 ps, hold +9.1 ps
       (r27)
   * - G4
     - The plan gave the SRAM's input setup as 55 ps with derate, but the
       cell-delay derate does not act on setup and hold checks, so the
       analysis uses 50 ps. The SRAM rows rest on a typical-only view and
       were not marked as estimates.
     - minor
     - The plan says 50 ps, not derated, and marks the SRAM rows as
       estimates. The macros' clock rule (the mean of the writers) is kept,
       and its hold padding is counted in the hold buffers' share.
     - the plan's budget table
     - fixed in the plan
   * - G5
     - IR drop rises with the clock, at least 1.126 times release 1.1's at
       the same activity, so a block near 2.7% at 1066 MHz would break the
       3% limit at 1200 MHz, and the top's share of the 3% is still open.
     - serious
     - The grade's drop is measured by the sign-off at 833 ps with each
       SRAM at its own Liberty power, after the three layout changes for
       the drop's peak. The integration notes give the block's figure and
       what is left for the top at its M9 pins.
     - sign-off ``ir`` and ``power`` on the grade; ``make power_ir``
     - the sign-off cannot compute them with the locked SRAM power (tool
       row); the own check gives 2.47% and 2.46% (r27), an estimate
   * - G6
     - The power check wants the workload at the constraints' period within
       1%, and a bench left at 938 ps would fail it. The grade had no
       configuration yet, and CI did not read its constraints.
     - moderate
     - The grade's design description gives ``clk`` at 0.833 ns, which the
       sign-off passes to every bench run. signoff/genista_tex_1200.toml is
       the grade's configuration, and CI runs the grade's flow to global
       placement with its checks, its early sign-off and the equivalence of
       its placed netlist.
     - sign-off ``bench`` on the grade; CI
     - bench passes at 0.833 ns (r27); CI runs the grade
   * - G7
     - In shift both clocks pulse in phase, and the ``apb_pclk`` delay line
       is made of cells that speed up more at FF than the trunk wire of
       ``clk``, so ``apb_pclk`` could arrive 15 to 28 ps early at FF, and
       the request flop into its first synchronizer stage could miss hold
       by about 5 ps.
     - moderate
     - The delay line is derived from the grade's own tree when it is
       built, and hold in shift mode is repaired at FF by the flow and
       judged by the sign-off at every corner.
     - sign-off hold slack in ``shift`` at FF and SS; ``make scan_shift
       GRADE=1200``
     - passes, +9.1 ps at FF and +25.8 ps at SS in shift (r27)
   * - G8
     - "The same scan chains" cannot hold for a new placement. An
       integrator reusing release 1.1's scan netlist and chain file would
       get the wrong order.
     - minor
     - The plan says what is kept (eight chains on the same ports, balanced
       within one flop, chain 7 headed by the ``apb_pclk`` flops and the
       lockup latch) and that the grade has its own scan netlist and chain
       file.
     - ``make scan_shift GRADE=1200``; the grade's views
     - fixed in the plan
   * - G9
     - At 833 ps six core periods are 4.998 ns, so each APB edge moves only
       2 ps against the core edges, and a bench run sees the crossing at
       nearly one phase. The reset races of the crossing are then met at one
       offset only. A 200 MHz ``apb_pclk`` taken from the same source as a
       1200 MHz ``clk`` would keep one phase for ever, and no failure rate
       of the synchronizers is given at either grade.
     - moderate
     - The testbench is locked for this release and is not changed. The
       integration notes ask for an ``apb_pclk`` that is not derived from
       ``clk``, as before. The crossing's structure is checked by the
       sign-off's crossing check. ``make sync_mtbf`` computes the failure
       rate of every synchronizer from metastability fits at SS and the
       routed layout's timing. It fails: one side of one flop cannot be
       fitted (r32). Estimates from the fits that pass are about 1.3e6
       years for eight copies of the grade and 2.1e9 years at 1066 MHz;
       r31's one-sided figures understated the rate.
     - sign-off ``crossings`` on the grade; ``make sync_mtbf`` and ``make
       sync_mtbf_case`` on each layout (r31, r32)
     - open: the failure rate check fails (listed miss), and the bench's
       single phase stays a listed weakness
   * - G10
     - The grade is the first synthesis of the invalidate from RTL. Its
       ECO put an AO32 into the tag valid bits' one-cycle loop at a cost of
       45 ps, and a clock gate inferred on the valid bits or on the
       invalidate register would lose the clear in an idle unit.
     - moderate
     - Synthesis infers no clock gates, so the valid bits, the busy flag
       and the invalidate register keep the ungated clock of the RTL, and
       equivalence proves the grade's netlists equal to the patched RTL.
       The tag loop is timed as one class of the grade's paths.
     - sign-off ``equiv`` on the grade; the bench's invalidate runs on the
       patched copy
     - equivalence passes (r27); the invalidate runs meet two testbench
       faults in gate simulation (signoff/pending)
   * - G11
     - If the two memory bins took one die, it could hold one layout only,
       and the grade would have to meet the 1066 MHz limits too.
     - minor
     - The GPU for each memory bin is its own top with its own copies, so
       release 1.1 serves the 1066 MHz top and the grade the 1200 MHz top.
       The integration notes say which views serve which bin.
     - the integration notes
     - answered
   * - G12
     - Found by the grade's first layout (r24), not by the review: the
       clock buffer of one SRAM climbed two levels of its branch to come no
       later than its writers, and the extracted skew from that macro's
       clock pin to the latest register was 80.7 ps, over the 80 ps limit.
     - moderate
     - In the grade a macro's clock buffer does not climb to a level whose
       estimated clock comes more than 40 ps before the latest register's.
       The macro then stays one level higher and is clocked 1.5 ps after
       its writers' mean, which the hold repair pads.
     - ``make final_checks GRADE=1200`` (clock tree)
     - passes, skew 47.1 ps (r25)
