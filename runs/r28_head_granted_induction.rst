r28: third attempt at the head_granted proof
============================================

The surviving mutant ``head_granted <= 1'b0`` of ``tex_lane_scheduler`` was
shown to change no output on the RTL of r15 only. Two attempts on the current
RTL, with the same whole-design miter and a property-directed search (900 s
on rtl/ and on the patched copy, then 3,600 s on rtl/), ended undecided.

The third attempt, ``make head_granted_induction``, gives the miter fifteen
invariants of its own and proves all sixteen properties together by
k-induction at depth 4. ``head_granted`` is only ever read beside
``head_grant`` and behind a non-empty queue, so the two copies agree whenever
a held grant still meets its grant condition. The invariants say that the
other 56 registers of both schedulers are equal, that a held grant stands
beside a valid, granted stage with a non-empty queue, no credit being taken
and ``lane_ready`` high, that credits in use never exceed the result port's
depth, that every result still due holds a credit, that the complete flags
form a run from slot 0, and that active, staged and queued jobs have the
shapes that entry control makes. Each was removed once, and the induction
step then failed. The proof assumes ``scan_en`` at 0 (functional mode) and
the scheduler's own assertion ``queue_count <= TRF_DEPTH``, which a second
harness must prove on the unmutated design.

.. list-table::
   :header-rows: 1

   * - RTL
     - Induction, depth 4
     - Queue bound
     - Wall time
     - Verdict
   * - rtl/
     - passes, 36 s
     - not proved within 1,800 s
     - 1,802 s
     - undecided
   * - patched copy of release 1.1
     - passes, 31 s
     - not proved within 1,800 s
     - 1,802 s
     - undecided
   * - rtl/ with ``command_valid_reset.mutation``
     - fails at step 1 (``outputs_equal``)
     - stopped
     - 20 s
     - fails, as it must

So, in every reachable state where the queue bound holds, the mutant changes
no output, but the bound itself is checked only by the testbench's
assertion, and the mutant's equivalence is not proved. This is the third
undecided attempt, and the item stays open as missed by three attempts:

.. list-table::
   :header-rows: 1

   * - Attempt
     - Method
     - Time
     - Verdict
   * - 1
     - property-directed search on the whole-design miter
     - 900 s, rtl/ and the patched copy
     - undecided
   * - 2
     - the same
     - 3,600 s, rtl/
     - undecided
   * - 3
     - k-induction over sixteen properties, and a property-directed search
       for the queue bound it assumes
     - 36 and 31 s for the induction, 1,800 s for the bound, rtl/ and the
       patched copy
     - undecided (the bound)
