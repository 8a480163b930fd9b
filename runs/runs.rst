Runs
====

Each row is one run of the flow or of the sign-off command. Timing is at SS
(0.63 V, 100 C) with 5% OCV and 28 ps setup uncertainty; placed timing uses
ideal clocks and placement parasitics. Cell area excludes the SRAMs. A dash
means the run did not reach that stage.

.. list-table::
   :header-rows: 1

   * - Run
     - RTL
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - GR overflow
     - DRC
     - Cell area (um2)
     - Record
   * - r01
     - TRF depth 4 and 5
     - synthesis
     - -213 (estimate)
     - --
     - --
     - --
     - --
     - 7,613 / 8,122
     - r01_trial_synthesis.rst
   * - r02
     - TRF depth 4
     - detailed placement
     - 0 (+1.7)
     - 0
     - +7.2
     - 23 edges, one track each
     - --
     - 8,518 with scan
     - r02_first_placement.rst
   * - r03
     - TRF depth 5, commit f377468
     - detailed placement
     - -26.2
     - -60.7
     - +6.5
     - --
     - --
     - 9,473 placed
     - r02_first_placement.rst
   * - r04
     - commit c055acc
     - bench (lock, design, bench)
     - --
     - --
     - --
     - --
     - --
     - --
     - r04_first_bench.rst
   * - r05
     - commit 1c8c9f3
     - GDS
     - +18.9 (flow)
     - 0
     - +9.7 (flow, FF)
     - 0
     - 0
     - 10,254 placed
     - r05_first_route.rst
   * - r06
     - r05 layout
     - whole sign-off, stopped after timing
     - met in func
     - 0 in func
     - -121 in shift
     - --
     - --
     - --
     - r06_first_signoff.rst
   * - r07
     - commit c78ab54
     - GDS
     - +38.1 (flow)
     - 0
     - +7.1 (flow, FF)
     - 0
     - 0
     - 10,304 placed
     - r07_shift_hold.rst
   * - r08
     - r07 layout
     - whole sign-off, stopped after mutants
     - met
     - 0
     - -3 (shift removal)
     - --
     - 0 judged
     - 10,304 placed
     - r08_second_signoff.rst
   * - r09
     - commit 6d425c6
     - whole sign-off of the final layout
     - see record
     - see record
     - see record
     - 0
     - 0
     - see record
     - r09_final_signoff.rst
   * - r10
     - r09 layout, commit 6d1a03f
     - complete whole sign-off; fails sdc (scan ports have no functional
       limit) and faults (equivalence search out of time under load)
     - +27.4
     - 0
     - +6.5 (shift removal, FF)
     - 0
     - 0 judged
     - 10,246 placed
     - r10_whole_signoff.rst
   * - r11
     - commit 6b1fb9b (entry-reuse fix)
     - whole sign-off: OPEN, only the sdc items of signoff/pending
     - +4.8
     - 0
     - +9.0 (FF)
     - 0
     - 0 judged
     - 10,389 placed
     - r11_whole_signoff.rst
   * - r12
     - commit 0721044 (outline fixed at RTL freeze)
     - whole sign-off of the final layout: OPEN, only the sdc items of
       signoff/pending
     - +66.6
     - 0
     - +8.5 (FF)
     - 0
     - 0 judged
     - 10,363 placed
     - r12_whole_signoff.rst
   * - r13
     - commit 8c9b4d8 (each trilinear pass takes its own entry)
     - bench and detailed placement: capacity cases pass
     - +31.4 (placed)
     - 0
     - --
     - --
     - --
     - 52,802 cells synthesized
     - r13_trilinear_entries.rst
   * - r14
     - RTL of commit 8c9b4d8, tree and chain order of commit b31aa03
     - GDS, own checks, hold causes: 7,390 hold buffers before, 5,101 after
     - +67.9 (flow, after ECO)
     - 0
     - +10.0 (flow, FF)
     - 0
     - 0 (router)
     - 10,214.92 placed
     - r14_hold_causes.rst
   * - r15
     - commit 1062d0e with the new bench cases
     - function checks (lock, design, bench, coverage, mutants); the design
       check failed on 13 bench runs (at most 12)
     - --
     - --
     - --
     - --
     - --
     - --
     - r15_mutant_survivors.rst
   * - r16
     - commit e4a73b0
     - whole sign-off: FAIL, sdc only (scan port delays, two stale pending
       rows)
     - +75.0
     - 0
     - +9.4 (FF)
     - 0
     - 0 judged
     - 10,215 placed
     - r16_whole_signoff.rst
   * - r17
     - commit febf681, fresh clone
     - ``make signoff`` from a fresh clone (74 min) and the release bars:
       FAIL, the two sdc delay items of the scan ports
     - +75.0
     - 0
     - +9.4 (FF)
     - 0
     - 0 judged
     - 10,215 placed
     - r17_release.rst
   * - r18
     - commits 199c6d8 (sdc copies) and ff7c95f
     - sdc on copies of the r17 layout (scan port maximum of 1 ps passes);
       function checks and ``make stall_capacity`` on the new credit rule
     - --
     - --
     - --
     - --
     - --
     - --
     - r18_scan_ports_and_stalls.rst
   * - r19
     - commit ff7c95f, fresh clone
     - ``make signoff`` from a fresh clone (81 min): SIGNOFF PASS, 28
       passed; release bars in the main checkout: SIGNOFF PASS, 30 passed
     - +69.7
     - 0
     - +9.6 (FF)
     - 0
     - 0 judged
     - 10,271 placed
     - r19_signoff_pass.rst
   * - r20
     - commits febf681 (r17) and ff7c95f (r19), nothing rebuilt
     - IR drop traced on the sign-off's outputs of both layouts
     - --
     - --
     - --
     - --
     - --
     - --
     - r20_ir_drop.rst
   * - r21
     - commit 69fb8ad, release 1.1 (ECO)
     - the invalidate ECO to GDS in 165 s; sign-off without the function
       checks: 22 passed
     - +74.3
     - 0
     - +9.6 (FF)
     - --
     - 0 judged
     - 10,274 placed
     - r21_invalidate_eco.rst
   * - r22
     - commit e8fe219, fresh clone, release 1.1
     - ``make signoff`` from a fresh clone (82 min): release 1.0 and the ECO
       rebuilt, SIGNOFF PASS for both (29 passed each), own checks pass on
       both layouts; release bars of release 1.1 in the main checkout:
       SIGNOFF PASS, 31 passed
     - +74.3
     - 0
     - +9.6 (FF)
     - 0
     - 0 judged
     - 10,274 placed
     - r22_release_1_1.rst
   * - r23
     - commit e8fe219 layout (release 1.1), nothing rebuilt
     - timed with the 1200 MHz grade's constraints: 512 endpoints fail in
       eight classes, every port budget met
     - -35.0 (833 ps)
     - -7,676.8
     - --
     - --
     - --
     - --
     - r23_release_1_1_at_833.rst
   * - r24
     - commit a5157d2, 1200 MHz grade
     - first layout of the grade to GDS; own clock-tree check fails (skew
       80.7 ps at one SRAM clock pin)
     - +65.8 (flow)
     - 0
     - +8.8 (flow)
     - 1 track
     - 0
     - 10,421 placed
     - r24_grade_first_layout.rst
   * - r25
     - commit b3c33b4, 1200 MHz grade
     - the grade with the macro clock bound: every own check passes; built
       twice, DEFs identical
     - +60.9 (flow)
     - 0
     - +7.5 (flow)
     - 2 tracks
     - 0
     - 10,448 placed
     - r25_grade_layout.rst
   * - r26
     - commit b3c33b4 layout (r25)
     - first whole sign-off of the grade, stopped after 21 min: frozen fails
       on 977 moved pins
     - met (45 slack items)
     - --
     - --
     - --
     - --
     - --
     - r26_grade_pins.rst
   * - r27
     - commit 2d94f70, 1200 MHz grade, own clone
     - the grade with release 1.0's pins to GDS and its whole sign-off: 26
       passed, power and ir open (tool), gate simulation failing on two
       testbench faults; views read back; IR drop by ``make power_ir`` with
       each layout change left out in turn
     - +57.3
     - 0
     - +9.1 (FF)
     - 2 tracks
     - 0
     - 10,373 placed
     - r27_grade_signoff.rst
   * - r28
     - commit ca19cc6, rtl/ and the patched copy
     - third attempt at the ``head_granted`` proof, by k-induction: the
       induction passes, the queue bound it assumes is undecided in 1,800 s
     - --
     - --
     - --
     - --
     - --
     - --
     - r28_head_granted_induction.rst
   * - r29
     - commit 9054f5e, fresh clone, release 1.2
     - ``make signoff SIGNOFF_FLAGS=--record`` (157 min): the three layouts
       rebuilt byte-identically, own checks pass on all three, SIGNOFF OPEN
       for all three (27, 28 and 27 passed) on the pending rows, none failing
     - +57.3 (grade), +74.3 (1.1), +69.7 (1.0)
     - 0
     - +9.1 (grade), +9.6 (FF)
     - 2 tracks (grade), 0
     - 0
     - 10,373 placed (grade)
     - r29_release_1_2.rst
   * - r30
     - commit 9761825, fresh clone on a new machine
     - ``make release`` (192 min): the three layouts rebuilt as in r29, own
       checks pass on all three; the release bars (goals, faults, record)
       pass on all three, and each configuration fails ``--release`` on its
       pending rows only; the sign-off refused the SRAM power again
     - +57.3 (grade), +74.3 (1.1), +69.7 (1.0)
     - 0
     - +9.1 (grade), +9.6 (FF)
     - 2 tracks (grade), 0
     - 0
     - 10,373 placed (grade)
     - r30_release_bars.rst
   * - r31
     - commit 642103b, the layouts of r30
     - ``make sync_mtbf`` on all three layouts: the APB crossing's data
       synchronizers at SS, 2.8e9 years for eight copies of the grade and
       1.7e13 years at 1066 MHz; the reset release gave no fit (figures
       understated, see r32)
     - --
     - --
     - --
     - --
     - --
     - --
     - r31_sync_mtbf.rst
   * - r32
     - commit 2a50c44, the layouts of r30
     - both sides of each flop's metastable point: the side that keeps the
       old value resolves more slowly; one side cannot be fitted, so ``make
       sync_mtbf`` fails; estimates 1.3e6 years (grade) and 2.1e9 years
       (1066 MHz) for eight copies
     - --
     - --
     - --
     - --
     - --
     - --
     - r32_sync_mtbf_two_sides.rst
   * - r33
     - commit a56be79 (three RTL repairs, ``TRF_DEPTH`` 4)
     - all three layouts rebuilt; ECO sign-off FAIL on slack, equiv, rtl,
       clocks, faults and record (now pending rows); grade sign-off
       FAIL on clocks (port skew) and record; release 1.0's sign-off stopped
     - -134.0 (ECO), +35.0 (grade)
     - --
     - +6.7 (ECO, FF), +9.0 (grade, FF)
     - 0
     - 0
     - 10,228 placed (ECO)
     - r33_repairs.rst
   * - r34
     - commit 69d288e (the RTL of r33; ECO, flow and bench mends)
     - all three layouts rebuilt from nothing; ECO sign-off PASS, grade
       sign-off PASS, release 1.0 sign-off PASS; figures recorded
     - +41.7 (ECO), +26.5 (grade)
     - 0.0
     - +6.7 (ECO, FF), +8.0 (grade, FF)
     - 0
     - 0
     - 10,250 placed (ECO)
     - r34_eco_and_port_skew.rst
   * - r35
     - commit ee82ff6 (the victim pick by miss rank; ECO changed points and
       repair mended)
     - all three layouts rebuilt from nothing; grade sign-off 29 passed,
       frozen not run (ECO DEF missing at its start), frozen alone PASS;
       ECO sign-off 29 passed, equiv undecided on 800 lerp registers (tool
       row); release 1.0's second sign-off PASS
     - +66.4 (grade), +69.6 (ECO), +79.4 (base)
     - 0.0
     - +8.0 (grade, FF), +8.9 (ECO and base, FF)
     - 0
     - 0
     - 10,482 placed (grade)
     - r35_full_cache_victims.rst
   * - r36
     - commit 17fa228 (the RTL of r35; CI's fence check at global placement
       mended)
     - the r35 layouts signed off again: grade sign-off PASS; ECO sign-off
       OPEN, equiv undecided on the same 800 lerp registers (tool row);
       every layout rebuilt byte for byte; views read back on the ECO
       layout and the grade
     - +66.4 (grade), +69.6 (ECO)
     - 0.0
     - +8.0 (grade, FF), +8.9 (ECO, FF)
     - 0
     - 0
     - 10,482 placed (grade)
     - r36_signoff_again.rst
